module lane_rx_chain_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import rtmr_pkg::*;

  // receive chain as the lane wires it

  logic        rx_clk = 1'b0;
  logic        rx_rst_n = 1'b0;
  logic        config_valid = 1'b0;
  logic [2:0]  lane_number = 3'd3;
  logic        polarity_invert = 1'b0;
  logic        polarity_auto = 1'b0;
  logic        training = 1'b0;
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

  lane_rx_polarity u_polarity (
    .rx_clk, .rx_rst_n, .config_valid, .polarity_invert, .polarity_auto, .polarity_write(1'b0),
    .training, .rx_data,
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

  // transmit model: bit-serial scrambler and expected lane words

  typedef struct {
    logic [45:0] word;
    bit          resync;
  } expected_t;

  bit          stream [$];
  expected_t   expected [$];
  bit [22:0]   lfsr;
  bit          expecting;
  bit          resync_next;
  bit          lost_next;
  int          errors;
  int          checks;
  int          header_errors;
  int          data_counter;

  function automatic bit [22:0] lfsr_step(bit [22:0] state);
    return {state[21:0], 1'b0} ^ (state[22] ? 23'h210125 : 23'h0);
  endfunction

  function automatic logic [2:0] kind_of(bit [1:0] sync, byte unsigned first);
    if (sync != SYNC_ORDERED_SET) return KIND_DATA;
    if (first == SYM_SKP) return KIND_SKP;
    if (first == SYM_EIEOS_LOW) return KIND_EIEOS;
    if (first == SYM_EIOS) return KIND_EIOS;
    if (first == SYM_TS1) return KIND_TS1;
    if (first == SYM_TS2) return KIND_TS2;
    return KIND_OTHER;
  endfunction

  // words: how many of the block's words the receiver is expected to deliver
  function automatic void send(bit [1:0] sync, byte unsigned symbols [$], bit malformed_word [$], int words);
    logic [2:0] kind;
    kind = kind_of(sync, symbols[0]);
    stream.push_back(sync[0]);
    stream.push_back(sync[1]);
    foreach (symbols[s]) begin
      for (int b = 0; b < 8; b++) begin
        bit scrambled;
        scrambled = (kind == KIND_DATA) || ((kind == KIND_TS1 || kind == KIND_TS2) && s > 0);
        stream.push_back(symbols[s][b] ^ (scrambled & lfsr[22]));
        if (kind != KIND_SKP) lfsr = lfsr_step(lfsr);
      end
    end
    if (kind == KIND_EIEOS) lfsr = SEED[lane_number];
    if (expecting) begin
      for (int w = 0; w < words; w++) begin
        expected_t entry;
        logic [3:0] error;
        error = '0;
        error[ERR_HEADER] = (sync[0] == sync[1]);
        error[ERR_LOCK] = (w == 0) ? lost_next : 1'b0;
        error[ERR_ORDERED_SET] = (w < malformed_word.size()) ? malformed_word[w] : 1'b0;
        entry.word = {error, 3'(w), kind, 1'b1, (w == 0), sync,
                      symbols[4*w+3], symbols[4*w+2], symbols[4*w+1], symbols[4*w]};
        entry.resync = (w == 0) && resync_next;
        expected.push_back(entry);
      end
      resync_next = 1'b0;
      lost_next = 1'b0;
    end
  endfunction

  function automatic void send_eieos();
    byte unsigned symbols [$];
    bit none [$];
    for (int s = 0; s < 16; s++) symbols.push_back(((s / 4) % 2 == 1) ? 8'hFF : 8'h00);
    send(SYNC_ORDERED_SET, symbols, none, 4);
  endfunction

  function automatic void send_ts(byte unsigned identifier);
    byte unsigned symbols [$];
    bit none [$];
    symbols.push_back(identifier);
    for (int s = 1; s < 16; s++) symbols.push_back(8'(s * 17 + data_counter));
    data_counter++;
    send(SYNC_ORDERED_SET, symbols, none, 4);
  endfunction

  function automatic void send_skp(int length, bit break_body);
    byte unsigned symbols [$];
    bit malformed [$];
    for (int s = 0; s < length - 4; s++) symbols.push_back(SYM_SKP);
    if (break_body) symbols[2] = 8'h55;
    symbols.push_back(SYM_SKP_END);
    symbols.push_back(8'h12);
    symbols.push_back(8'h34);
    symbols.push_back(8'h56);
    for (int w = 0; w < length / 4; w++) malformed.push_back(break_body);
    send(SYNC_ORDERED_SET, symbols, malformed, length / 4);
  endfunction

  function automatic void send_data(bit [1:0] sync, int words);
    byte unsigned symbols [$];
    bit none [$];
    for (int s = 0; s < 16; s++) symbols.push_back(8'($urandom));
    send(sync, symbols, none, words);
  endfunction

  function automatic void send_fixed(byte unsigned value);
    byte unsigned symbols [$];
    bit none [$];
    for (int s = 0; s < 16; s++) symbols.push_back(value);
    send(SYNC_ORDERED_SET, symbols, none, 4);
  endfunction

  function automatic void send_noise(int bits);
    for (int i = 0; i < bits; i++) stream.push_back(1'($urandom));
  endfunction

  function automatic void send_mix(int blocks);
    for (int i = 0; i < blocks; i++) begin
      int pick;
      pick = $urandom_range(0, 9);
      if (pick < 5) send_data(SYNC_DATA, 4);
      else if (pick < 7) send_skp(4 * $urandom_range(2, 6), 1'b0);
      else if (pick == 7) send_ts(($urandom_range(0, 1) == 1) ? SYM_TS1 : SYM_TS2);
      else if (pick == 8) send_fixed(8'h4B);
      else send_fixed(8'hE1);
    end
  endfunction

  // start of a new expectation: the EIEOS that takes lock is the first block delivered, then
  // every block is checked
  function automatic void lock_on_eieos(bit resync, bit lost);
    expecting = 1'b1;
    resync_next = resync;
    lost_next = lost;
    send_eieos();
  endfunction

  // raw port

  bit invert_line;

  task automatic drive_stream();
    while (stream.size() >= 32) begin
      logic [31:0] word;
      for (int b = 0; b < 32; b++) word[b] = stream.pop_front() ^ invert_line;
      @(posedge rx_clk);
      rx_data <= word;
    end
  endtask

  task automatic idle_cycles(int count);
    repeat (count) begin
      @(posedge rx_clk);
      rx_data <= $urandom;
    end
  endtask

  // checker

  bit resyncing;
  bit draining;

  always @(negedge rx_clk) begin
    if (config_valid && $isunknown({lane_word[W_VALID], block_lock, header_error, polarity_inverted, reseed})) begin
      errors++;
      $display("FAIL %0t unknown control output", $time);
    end
    if (header_error && !draining) header_errors++;
    if (rx_rst_n && lane_word[W_VALID] && !(draining && expected.size() == 0)) begin
      logic [45:0] mask;
      mask = '1;
      mask[W_ERROR_LSB + ERR_LOCK] = 1'b0;
      if (expected.size() == 0) begin
        errors++;
        $display("FAIL %0t unexpected word %h", $time, lane_word);
      end else begin
        if (expected[0].resync) resyncing = 1'b1;
        if (resyncing && ((lane_word & mask) != (expected[0].word & mask))) begin
          // words from a broken alignment are dropped until the stream is found again
        end else begin
          checks++;
          if (lane_word != expected[0].word) begin
            errors++;
            if (errors < 20) $display("FAIL %0t got %h expected %h", $time, lane_word, expected[0].word);
          end
          resyncing = 1'b0;
          void'(expected.pop_front());
        end
      end
    end
  end

  task automatic start(bit [2:0] lane, bit invert, bit automatic_polarity, bit in_training);
    rx_rst_n <= 1'b0;
    config_valid <= 1'b0;
    lane_number <= lane;
    polarity_invert <= invert;
    polarity_auto <= automatic_polarity;
    training <= in_training;
    idle_cycles(4);
    rx_rst_n <= 1'b1;
    idle_cycles(3);
    config_valid <= 1'b1;
    lfsr = SEED[lane];
    expecting = 1'b0;
    resyncing = 1'b0;
    draining = 1'b0;
    stream.delete();
  endtask

  // trailing blocks carry the last expected words through the pipeline
  task automatic finish_run(string name);
    expecting = 1'b0;
    send_mix(3);
    draining = 1'b1;
    drive_stream();
    if (block_lock !== 1'b1) begin
      errors++;
      $display("FAIL %s: no lock at the end", name);
    end
    idle_cycles(20);
    if (expected.size() != 0) begin
      errors++;
      $display("FAIL %s: %0d expected words never arrived", name, expected.size());
      expected.delete();
    end
    $display("run %s done, %0d checks, %0d errors so far", name, checks, errors);
  endtask

  // watchdog
  initial begin
    #200us;
    $fatal(1, "lane_rx_chain_tb watchdog at %0t", $time);
  end

  initial begin
    // every offset, both offset parities, every SKP length
    for (int phase = 0; phase < 2; phase++) begin
      start(3'(phase * 5 + 1), 1'b0, 1'b0, 1'b0);
      send_noise(37 + phase * 18);
      lock_on_eieos(1'b0, 1'b0);
      send_mix(120);
      for (int length = 8; length <= 24; length += 4) begin
        send_skp(length, 1'b0);
        send_data(SYNC_DATA, 4);
      end
      send_skp(12, 1'b1);
      send_eieos();
      send_mix(60);
      drive_stream();
      finish_run(phase == 0 ? "align_odd" : "align_even");
    end

    // invalid headers: three are flagged, the fourth drops lock, the next EIEOS relocks
    start(3'd2, 1'b0, 1'b0, 1'b0);
    send_noise(11);
    lock_on_eieos(1'b0, 1'b0);
    send_mix(20);
    header_errors = 0;
    send_data(2'b00, 4);
    send_data(SYNC_DATA, 4);
    send_data(2'b11, 4);
    for (int i = 0; i < 16; i++) send_data(SYNC_DATA, 4);
    send_data(2'b00, 4);
    send_data(2'b00, 4);
    send_data(2'b11, 4);
    send_data(SYNC_DATA, 4);
    send_data(2'b00, 1);
    expecting = 1'b0;
    send_mix(10);
    lock_on_eieos(1'b0, 1'b1);
    send_mix(30);
    drive_stream();
    finish_run("header_errors");
    if (header_errors != 6) begin
      errors++;
      $display("FAIL %0d header error pulses, expected 6", header_errors);
    end

    // bit slip mid-stream: lost after the next EIEOS at the new offset
    start(3'd7, 1'b0, 1'b0, 1'b0);
    send_noise(5);
    lock_on_eieos(1'b0, 1'b0);
    send_mix(40);
    expecting = 1'b0;
    send_mix(2);
    draining = 1'b1;
    drive_stream();
    void'(stream.pop_front());
    expecting = 1'b0;
    send_mix(30);
    lock_on_eieos(1'b1, 1'b1);
    send_mix(40);
    drive_stream();
    finish_run("bit_slip");

    // an EIOS is delivered whole and drops lock without an error; the next EIEOS locks again
    start(3'd5, 1'b0, 1'b0, 1'b0);
    send_noise(9);
    lock_on_eieos(1'b0, 1'b0);
    send_mix(20);
    send_fixed(SYM_EIOS);
    expecting = 1'b0;
    send_mix(6);
    send_noise(13);
    send_mix(6);
    lock_on_eieos(1'b0, 1'b0);
    send_mix(30);
    drive_stream();
    finish_run("eios_unlock");

    // inverted lane in training: lock on the inverted EIEOS, flip after four TS blocks
    start(3'd4, 1'b0, 1'b1, 1'b1);
    invert_line = 1'b1;
    send_noise(21);
    expecting = 1'b0;
    draining = 1'b1;
    send_eieos();
    for (int i = 0; i < 3; i++) send_ts(SYM_TS1);
    send_fixed(SYM_EIOS);
    for (int i = 0; i < 3; i++) send_ts(SYM_TS2);
    send_fixed(SYM_EIOS);
    send_fixed(SYM_EIOS);
    send_fixed(SYM_EIOS);
    drive_stream();
    if (polarity_inverted !== 1'b0) begin
      errors++;
      $display("FAIL polarity flipped after three inverted TS blocks");
    end
    draining = 1'b0;
    send_eieos();
    for (int i = 0; i < 6; i++) send_ts(SYM_TS1);
    lock_on_eieos(1'b1, 1'b0);
    for (int i = 0; i < 8; i++) send_ts(SYM_TS2);
    send_skp(20, 1'b0);
    send_mix(40);
    drive_stream();
    finish_run("polarity_flip");
    if (polarity_inverted !== 1'b1) begin
      errors++;
      $display("FAIL inverted lane was not corrected");
    end
    invert_line = 1'b0;

    // good lane in training with data only must keep its polarity
    start(3'd6, 1'b0, 1'b1, 1'b1);
    send_noise(3);
    lock_on_eieos(1'b0, 1'b0);
    for (int i = 0; i < 40; i++) begin
      send_mix(50);
      drive_stream();
    end
    finish_run("no_flip");
    if (polarity_inverted !== 1'b0) begin
      errors++;
      $display("FAIL good lane flipped");
    end

    $display("%0d passed, %0d failed", checks, errors);
    if (errors != 0) $fatal(1, "lane_rx_chain_tb failed");
    $finish;
  end

endmodule
