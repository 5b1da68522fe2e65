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
  int        bits_sent;
  int        errors;
  int        checks;
  int        malformed_blocks;
  int        worst_latency;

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
        entry.word = {1'b0, malformed, 2'b00, 3'(w), kind, 1'b1, (w == 0), sync,
                      symbols[4*w+3], symbols[4*w+2], symbols[4*w+1], symbols[4*w]};
        entry.last_bit = (w == symbols.size() / 4 - 1) ? last_bit : -1;
        expected.push_back(entry);
      end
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

  // a wrong symbol at position bad, or none when bad is -1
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
      symbols[bad] = (bad == length - 4) ? 8'hE2 : 8'h2A;
    end
    send(SYNC_ORDERED_SET, KIND_SKP, symbols, bad >= 0);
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

  initial begin
    #400us;
    $fatal(1, "watchdog");
  end

  initial begin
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

    // every SKP length with the wrong symbol in each word in turn, between good blocks
    for (int length = 8; length <= 24; length += 4) begin
      for (int bad = -1; bad < length - 3; bad += 4) begin
        send_skp(length, bad);
        send_data();
        send_skp(length, -1);
        send_ts1();
        send_skp(length, (bad < 0) ? -1 : length - 4);
        send_skp(8, -1);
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
        // symbol 0 of a word before the last would end the SKP there, so it stays AA
        0: begin
          int length;
          int word;
          length = 4 * $urandom_range(2, 6);
          word = $urandom_range(0, length / 4 - 1);
          if ($urandom_range(0, 3) != 0) begin
            send_skp(length, -1);
          end else if (word == length / 4 - 1) begin
            send_skp(length, length - 4);
          end else begin
            send_skp(length, 4 * word + $urandom_range(1, 3));
          end
        end
        1: send_eieos(($urandom_range(0, 3) == 0) ? $urandom_range(1, 15) : -1);
        2: send_ts1();
        default: send_data();
      endcase
    end

    send_eios(-1);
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
