module lane_rx_malformed_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import rtmr_pkg::*;

  localparam int LATENCY_LIMIT = 10;

  logic        rx_clk = 1'b0;
  logic        rx_rst_n = 1'b0;
  logic        config_valid = 1'b0;
  logic [2:0]  lane_number = 3'd2;
  logic [31:0] rx_data = '0;

  logic [31:0] corrected_data;
  logic        polarity_inverted;
  logic        aligned_valid;
  logic [31:0] aligned_data;
  logic [1:0]  aligned_sync;
  logic        aligned_start;
  logic [2:0]  aligned_index;
  logic        aligned_lost;
  logic        check_start;
  logic        check_malformed;
  logic        reseed;
  logic        lock_block;
  logic        lock_block_lost;
  logic        block_lock;
  logic        header_error;
  logic        plain_valid;
  logic [31:0] plain_data;
  logic [1:0]  plain_sync;
  logic        plain_start;
  logic [2:0]  plain_index;
  logic [2:0]  plain_kind;
  logic        plain_lost;
  logic [45:0] lane_word;

  always #500 rx_clk = ~rx_clk;

  // receive chain as the lane wires it
  lane_rx_polarity u_polarity (
    .rx_clk, .rx_rst_n, .config_valid, .polarity_invert(1'b0), .polarity_auto(1'b0),
    .polarity_write(1'b0), .training(1'b0), .rx_data,
    .aligned_valid, .aligned_start, .aligned_sync, .aligned_symbol(aligned_data[7:0]),
    .corrected_data, .polarity_inverted
  );

  lane_rx_align u_align (
    .rx_clk, .rx_rst_n, .config_valid, .corrected_data,
    .aligned_valid, .aligned_data, .aligned_sync, .aligned_start, .aligned_index, .aligned_lost,
    .check_start, .check_malformed,
    .reseed, .lock_block, .lock_block_lost, .block_lock, .header_error
  );

  lane_rx_descramble u_descramble (
    .rx_clk, .rx_rst_n, .config_valid, .lane_number, .reseed,
    .aligned_valid, .aligned_data, .aligned_sync, .aligned_start, .aligned_index, .aligned_lost,
    .plain_valid, .plain_data, .plain_sync, .plain_start, .plain_index, .plain_kind, .plain_lost
  );

  lane_rx_parse u_parse (
    .rx_clk, .rx_rst_n, .config_valid, .check_start, .check_malformed, .aligned_valid,
    .plain_valid, .plain_data, .plain_sync, .plain_start, .plain_index, .plain_kind, .plain_lost,
    .lock_block, .lock_block_lost, .lane_word
  );

  // line model, with one expected lane word per payload word

  typedef struct {
    logic [45:0] word;
    int          last_bit;
  } expected_t;

  bit        stream [$];
  expected_t expected [$];
  bit [22:0] lfsr;
  bit        recording;
  bit        lost_next;
  int        bits_sent;
  int        errors;
  int        checks;
  int        malformed_blocks;
  int        worst_latency;
  int        lock_losses_sent;

  function automatic bit [22:0] lfsr_step(bit [22:0] state);
    return {state[21:0], 1'b0} ^ (state[22] ? 23'h210125 : 23'h0);
  endfunction

  function automatic void send(bit [1:0] sync, logic [2:0] kind, byte unsigned symbols [$], bit malformed);
    int last_bit;
    stream.push_back(sync[0]);
    stream.push_back(sync[1]);
    foreach (symbols[s]) begin
      for (int b = 0; b < 8; b++) begin
        bit scrambled;
        scrambled = (kind == KIND_DATA) || ((kind == KIND_TS1 || kind == KIND_TS2) && s > 0);
        stream.push_back(symbols[s][b] ^ (scrambled & lfsr[22]));
        if (kind != KIND_SKP) begin
          lfsr = lfsr_step(lfsr);
        end
      end
    end
    if (kind == KIND_EIEOS) begin
      lfsr = SEED[lane_number];
    end
    last_bit = bits_sent + stream.size() - 1;
    if (recording) begin
      for (int w = 0; w < symbols.size() / 4; w++) begin
        expected_t entry;
        entry.word = {1'b0, malformed, (w == 0) && lost_next, 1'b0, 3'(w), kind, 1'b1, (w == 0), sync,
                      symbols[4*w+3], symbols[4*w+2], symbols[4*w+1], symbols[4*w]};
        entry.last_bit = (w == symbols.size() / 4 - 1) ? last_bit : -1;
        expected.push_back(entry);
      end
      lost_next = 1'b0;
    end
    malformed_blocks += malformed;
  endfunction

  function automatic void send_data();
    byte unsigned symbols [$];
    for (int s = 0; s < 16; s++) begin
      symbols.push_back(8'($urandom));
    end
    send(SYNC_DATA, KIND_DATA, symbols, 1'b0);
  endfunction

  // a wrong symbol at position bad, ahead of the E1, or none when bad is -1
  function automatic void send_skp(int length, int bad);
    byte unsigned symbols [$];
    for (int s = 0; s < length - 4; s++) begin
      symbols.push_back(SYM_SKP);
    end
    symbols.push_back(SYM_SKP_END);
    for (int s = 0; s < 3; s++) begin
      symbols.push_back(8'($urandom));
    end
    if (bad >= 0) begin
      symbols[bad] = 8'h2A;
    end
    send(SYNC_ORDERED_SET, KIND_SKP, symbols, bad >= 0);
  endfunction

  // The E1 reads AA, so the aligner reads on into the next block up to a sixth word, which
  // holds no E1, and loses lock there. The data block after it is drawn again until no word in
  // that reach starts with E1. Nothing is delivered until an EIEOS takes lock again.
  function automatic void send_skp_without_e1(int length);
    byte unsigned symbols [$];
    int           next_bit;
    int           extra_words;
    bit           clean;
    bit [22:0]    lfsr_before;
    int           size_before;

    for (int s = 0; s < length - 3; s++) begin
      symbols.push_back(SYM_SKP);
    end
    for (int s = 0; s < 3; s++) begin
      symbols.push_back(8'($urandom));
    end
    send(SYNC_ORDERED_SET, KIND_SKP, symbols, 1'b1);
    lock_losses_sent++;

    next_bit = stream.size();
    extra_words = 6 - length / 4;
    if (recording && extra_words > 0) begin
      expected[$].last_bit = -1;
    end

    recording = 1'b0;
    do begin
      lfsr_before = lfsr;
      size_before = stream.size();
      send_data();
      clean = 1'b1;
      for (int w = 0; w < extra_words; w++) begin
        byte unsigned first;
        for (int b = 0; b < 8; b++) begin
          first[b] = stream[next_bit + 32 * w + b];
        end
        clean &= first != SYM_SKP_END;
      end
      if (!clean) begin
        stream = stream[0:size_before - 1];
        lfsr = lfsr_before;
      end
    end while (!clean);
    recording = 1'b1;

    for (int w = 0; w < extra_words; w++) begin
      expected_t entry;
      logic [31:0] data;
      for (int b = 0; b < 32; b++) begin
        data[b] = stream[next_bit + 32 * w + b];
      end
      entry.word = {4'b0100, 3'(length / 4 + w), KIND_SKP, 1'b1, 1'b0, SYNC_ORDERED_SET, data};
      entry.last_bit = (w == extra_words - 1) ? bits_sent + next_bit + 32 * w + 31 : -1;
      expected.push_back(entry);
    end

    recording = 1'b0;
    send_data();
    send_skp(length, -1);
    send_ts1();
    recording = 1'b1;
    lost_next = 1'b1;
    send_eieos(-1);
  endfunction

  function automatic void send_eieos(int bad);
    byte unsigned symbols [$];
    for (int s = 0; s < 16; s++) begin
      symbols.push_back(((s / 4) % 2 == 1) ? SYM_EIEOS_HIGH : SYM_EIEOS_LOW);
    end
    if (bad > 0) begin
      symbols[bad] ^= 8'h10;
    end
    send(SYNC_ORDERED_SET, KIND_EIEOS, symbols, bad > 0);
  endfunction

  // a malformed EIOS keeps block lock, a well-formed one drops it
  function automatic void send_eios(int bad);
    byte unsigned symbols [$];
    for (int s = 0; s < 16; s++) begin
      symbols.push_back(SYM_EIOS);
    end
    if (bad > 0) begin
      symbols[bad] = 8'h67;
    end
    send(SYNC_ORDERED_SET, KIND_EIOS, symbols, bad > 0);
  endfunction

  function automatic void send_ts1();
    byte unsigned symbols [$];
    symbols.push_back(SYM_TS1);
    for (int s = 1; s < 16; s++) begin
      symbols.push_back(8'($urandom));
    end
    send(SYNC_ORDERED_SET, KIND_TS1, symbols, 1'b0);
  endfunction

  // driver and checker

  int edge_count;
  int sample_edge [int];

  always @(negedge rx_clk) begin
    if (stream.size() >= 32) begin
      for (int b = 0; b < 32; b++) begin
        rx_data[b] <= stream.pop_front();
      end
      sample_edge[bits_sent / 32] = edge_count + 1;
      bits_sent += 32;
    end else begin
      rx_data <= $urandom;
    end
  end

  always @(posedge rx_clk) begin
    edge_count++;
    if (rx_rst_n && config_valid && lane_word[W_VALID]) begin
      if (expected.size() == 0) begin
        errors++;
        $display("FAIL %0t lane word %h after the final EIOS", $time, lane_word);
      end else begin
        expected_t want;
        want = expected.pop_front();
        checks++;
        if (lane_word !== want.word) begin
          errors++;
          if (errors < 20) begin
            $display("FAIL %0t lane word %h, expected %h", $time, lane_word, want.word);
          end
        end
        // the word is written into the elastic buffer at this edge
        if (want.last_bit >= 0 && edge_count - sample_edge[want.last_bit / 32] > worst_latency) begin
          worst_latency = edge_count - sample_edge[want.last_bit / 32];
        end
      end
    end
  end

  // every block sent has a valid header, so none may be counted, and lock is lost only where the
  // stream asks for it
  int  header_errors;
  int  lock_losses;
  logic lock_last;

  always @(posedge rx_clk) begin
    if (rx_rst_n && config_valid) begin
      header_errors += header_error;
      lock_losses += lock_last && !block_lock;
    end
    lock_last <= block_lock;
  end

  // A wrong symbol 0 in a middle word leaves the SKP running to its E1 word, malformed, with
  // framing and lock kept. In the last word it is an E1 that reads AA.
  function automatic void send_symbol0_case(int length, int word);
    if (word == length / 4 - 1) begin
      send_skp_without_e1(length);
    end else begin
      send_skp(length, 4 * word);
    end
    send_data();
    send_skp(length, -1);
    send_ts1();
    send_skp(8, -1);
  endfunction

  function automatic void send_every_case();
    // every SKP length with the wrong symbol in each word in turn, between good blocks
    for (int length = 8; length <= 24; length += 4) begin
      for (int bad = -1; bad < length - 3; bad += 4) begin
        send_skp(length, bad);
        send_data();
        send_skp(length, -1);
        send_ts1();
        send_skp(length, -1);
        send_skp(8, -1);
      end
    end

    // symbol 0 of every word after the first
    for (int length = 8; length <= 24; length += 4) begin
      for (int word = 1; word < length / 4; word++) begin
        send_symbol0_case(length, word);
      end
    end

    for (int bad = 1; bad < 16; bad++) begin
      send_eieos(bad);
      send_eieos(-1);
      send_data();
      send_eios(bad);
      send_data();
    end

    for (int i = 0; i < 400; i++) begin
      case ($urandom_range(0, 5))
        // any symbol ahead of the E1 but symbol 0, which names the kind
        0: begin
          int length;
          length = 4 * $urandom_range(2, 6);
          if ($urandom_range(0, 3) != 0) begin
            send_skp(length, -1);
          end else begin
            send_skp(length, $urandom_range(1, length - 5));
          end
        end
        1: send_eieos(($urandom_range(0, 3) == 0) ? $urandom_range(1, 15) : -1);
        2: send_ts1();
        default: send_data();
      endcase
    end
  endfunction

  initial begin
    #400us;
    $fatal(1, "watchdog");
  end

  initial begin
    int case_length;
    int case_word;
    lfsr = SEED[lane_number];
    repeat (4) @(posedge rx_clk);
    rx_rst_n <= 1'b1;
    repeat (3) @(posedge rx_clk);
    config_valid <= 1'b1;

    for (int b = 0; b < 45; b++) begin
      stream.push_back(1'($urandom));
    end
    for (int i = 0; i < 4; i++) begin
      send_data();
    end
    recording = 1'b1;
    send_eieos(-1);

    // one case of send_symbol0_case alone, when both are given
    if ($value$plusargs("case_length=%d", case_length) && $value$plusargs("case_word=%d", case_word)) begin
      if (case_length % 4 != 0 || case_length < 8 || case_length > 24 || case_word < 1 || case_word >= case_length / 4) begin
        $fatal(1, "no SKP of %0d symbols with word %0d", case_length, case_word);
      end
      $display("SKP of %0d symbols, symbol 0 of word %0d wrong", case_length, case_word);
      send_symbol0_case(case_length, case_word);
    end else begin
      send_every_case();
    end

    send_eios(-1);
    lock_losses_sent++;
    recording = 1'b0;
    for (int i = 0; i < 4; i++) begin
      send_data();
    end
    wait (stream.size() < 32);
    repeat (30) @(posedge rx_clk);
    if (block_lock !== 1'b0) begin
      errors++;
      $display("FAIL block lock held after the final EIOS");
    end

    if (header_errors != 0) begin
      errors++;
      $display("FAIL %0d invalid headers counted, none sent", header_errors);
    end
    if (lock_losses != lock_losses_sent) begin
      errors++;
      $display("FAIL block lock lost %0d times, expected %0d", lock_losses, lock_losses_sent);
    end
    if (expected.size() != 0) begin
      errors++;
      $display("FAIL %0d expected words never arrived", expected.size());
    end
    if (worst_latency > LATENCY_LIMIT) begin
      errors++;
      $display("FAIL last word of a block written %0d cycles after its last bit was sampled, limit %0d",
               worst_latency, LATENCY_LIMIT);
    end
    $display("%0d words checked, %0d malformed blocks sent, worst latency %0d cycles, %0d errors",
             checks, malformed_blocks, worst_latency, errors);
    if (errors == 0 && checks > 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule
