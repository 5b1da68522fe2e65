module rtmr_lane_tb;

  timeunit 1ns;
  timeprecision 1fs;

  import rtmr_pkg::*;
  import rtmr_model_pkg::*;

  localparam int LOCKED_BLOCKS = 1200;

  // ports

  logic        rx_clk = 1'b0;
  logic        rx_rst_n = 1'b0;
  logic [31:0] rx_data = '0;
  logic [31:0] tx_data;
  logic        tx_idle;
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [45:0] core_rx_word;
  logic [3:0]  core_rx_lane;
  logic        core_rx_idle;
  logic        core_wake;
  logic        tx_clk = 1'b0;
  logic [2:0]  skp_fill;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_frame = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic [3:0]  scan_out;

  rtmr_lane dut (
    .rx_clk         (rx_clk),
    .rx_rst_n       (rx_rst_n),
    .rx_data        (rx_data),
    .tx_data        (tx_data),
    .tx_idle        (tx_idle),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .core_rx_word   (core_rx_word),
    .core_rx_lane   (core_rx_lane),
    .core_rx_idle   (core_rx_idle),
    .core_wake      (core_wake),
    .core_tx_word   ('0),
    .core_tx_lane   (4'd0),
    .core_link_idle (1'b0),
    .core_training  (1'b0),
    .tx_clk         (tx_clk),
    .tx_rst_n       (1'b0),
    .skp_fill       (skp_fill),
    .skp_add        (1'b0),
    .skp_drop       (1'b0),
    .skp_start      (1'b0),
    .skp_stop       (1'b0),
    .skp_gate_en    (1'b0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_clk       (1'b0),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  // clocks

  real core_period = 0.941;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  always #(0.995 / 2.0) rx_clk = ~rx_clk;
  always #0.5 tx_clk = ~tx_clk;
  always #5.0 ring_clk = ~ring_clk;

  initial begin
    #100us;
    bench_report::fail("watchdog", "bench did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  // receive stream and expected lane words

  bit          wire_bits [$];
  logic [45:0] expected [$];
  scrambler    lfsr;
  int          lane_number = 5;
  int          seed = 1;
  int          blocks_since_invalid = 100;
  int          invalid_headers = 0;
  int          malformed_sent = 0;
  int          kinds_seen [8];

  function automatic void send_block(bit [1:0] header, logic [2:0] kind, bit [7:0] plain [MAX_SYMBOLS],
                                     int symbols, bit malformed, bit record);
    bit [7:0] sent;
    bit [45:0] word;
    bit scramble_symbol;
    bit advance;

    wire_bits.push_back(header[0]);
    wire_bits.push_back(header[1]);
    for (int s = 0; s < symbols; s++) begin
      scramble_symbol = (kind == KIND_DATA) || ((kind == KIND_TS1 || kind == KIND_TS2) && s > 0);
      advance = (kind != KIND_SKP) && (kind != KIND_EIEOS);
      sent = plain[s];
      if (advance) begin
        bit [7:0] key = lfsr.next_key();
        if (scramble_symbol) begin
          sent = plain[s] ^ key;
        end
      end
      for (int b = 0; b < 8; b++) begin
        wire_bits.push_back(sent[b]);
      end
    end
    if (kind == KIND_EIEOS) begin
      lfsr.reseed(lane_number);
    end

    if (!record) begin
      return;
    end
    for (int j = 0; j < symbols / 4; j++) begin
      word = '0;
      word[31:0] = {plain[4*j+3], plain[4*j+2], plain[4*j+1], plain[4*j]};
      word[33:32] = header;
      word[34] = (j == 0);
      word[35] = 1'b1;
      word[38:36] = kind;
      word[41:39] = j[2:0];
      word[42] = (header != SYNC_DATA) && (header != SYNC_ORDERED_SET);
      word[44] = malformed;
      expected.push_back(word);
    end
    kinds_seen[kind]++;
  endfunction

  function automatic void random_symbols(ref bit [7:0] plain [MAX_SYMBOLS]);
    for (int s = 0; s < MAX_SYMBOLS; s++) begin
      plain[s] = 8'($urandom);
    end
  endfunction

  function automatic void send_data(bit record, bit [1:0] header = SYNC_DATA);
    bit [7:0] plain [MAX_SYMBOLS];
    random_symbols(plain);
    send_block(header, KIND_DATA, plain, 16, 1'b0, record);
  endfunction

  function automatic void send_eieos(bit record, int wrong_symbol = -1);
    bit [7:0] plain [MAX_SYMBOLS];
    for (int s = 0; s < 16; s++) begin
      plain[s] = ((s / 4) % 2 == 1) ? SYM_EIEOS_HIGH : SYM_EIEOS_LOW;
    end
    if (wrong_symbol > 0) begin
      plain[wrong_symbol] ^= 8'(1 << ($urandom % 8));
    end
    send_block(SYNC_ORDERED_SET, KIND_EIEOS, plain, 16, wrong_symbol > 0, record);
  endfunction

  function automatic void send_skp(int symbols);
    bit [7:0] plain [MAX_SYMBOLS];
    random_symbols(plain);
    for (int s = 0; s < symbols - 4; s++) begin
      plain[s] = SYM_SKP;
    end
    plain[symbols - 4] = SYM_SKP_END;
    send_block(SYNC_ORDERED_SET, KIND_SKP, plain, symbols, 1'b0, 1'b1);
  endfunction

  function automatic void send_ordered_set(logic [2:0] kind);
    bit [7:0] plain [MAX_SYMBOLS];
    random_symbols(plain);
    case (kind)
      KIND_TS1: plain[0] = SYM_TS1;
      KIND_TS2: plain[0] = SYM_TS2;
      KIND_EIOS: plain = '{default: SYM_EIOS};
      default: plain[0] = 8'h87;
    endcase
    send_block(SYNC_ORDERED_SET, kind, plain, 16, 1'b0, 1'b1);
  endfunction

  // the malformed symbol walks over every position but symbol 0, which names the kind
  function automatic void build_stream();
    int choice;
    int offset = $urandom % 32;

    lfsr = new(lane_number);
    for (int b = 0; b < offset; b++) begin
      wire_bits.push_back(1'($urandom));
    end
    for (int i = 0; i < 48; i++) begin
      send_data(1'b0);
    end

    send_eieos(1'b1);
    for (int i = 0; i < LOCKED_BLOCKS; i++) begin
      choice = $urandom % 100;
      blocks_since_invalid++;
      if (choice < 4 && blocks_since_invalid > 20) begin
        send_data(1'b1, ($urandom % 2) ? 2'b11 : 2'b00);
        blocks_since_invalid = 0;
        invalid_headers++;
      end else if (choice < 45) begin
        send_data(1'b1);
      end else if (choice < 57) begin
        send_skp(8 + 4 * ($urandom % 5));
      end else if (choice < 65) begin
        send_ordered_set(KIND_TS1);
      end else if (choice < 73) begin
        send_ordered_set(KIND_TS2);
      end else if (choice < 79) begin
        send_ordered_set(KIND_OTHER);
      end else if (choice < 86) begin
        send_eieos(1'b1);
      end else begin
        send_eieos(1'b1, 1 + malformed_sent % 15);
        malformed_sent++;
        send_eieos(1'b1);
      end
    end
    send_ordered_set(KIND_EIOS);

    // lock is dropped after the EIOS, so nothing more is delivered
    for (int i = 0; i < 16; i++) begin
      send_data(1'b0);
    end
  endfunction

  // receive driver

  bit stream_done = 1'b0;

  always @(negedge rx_clk) begin
    if (rx_rst_n) begin
      if (wire_bits.size() >= 32) begin
        for (int b = 0; b < 32; b++) begin
          rx_data[b] <= wire_bits.pop_front();
        end
      end else begin
        stream_done <= 1'b1;
      end
    end
  end

  // lane word checker

  int words_checked = 0;

  function automatic string describe(logic [45:0] word);
    return $sformatf("data %08h sync %b start %b valid %b kind %0d index %0d error %b",
                     word[31:0], word[33:32], word[34], word[35], word[38:36], word[41:39], word[45:42]);
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n && core_rx_word[35] === 1'b1) begin
      if (expected.size() == 0) begin
        bench_report::fail("lane word", {"unexpected ", describe(core_rx_word)});
      end else begin
        logic [45:0] want;
        want = expected.pop_front();
        bench_report::expect_true(core_rx_word === want, "lane word",
          $sformatf("word %0d got %s, expected %s", words_checked, describe(core_rx_word), describe(want)));
        words_checked++;
      end
    end
  end

  // register ring

  logic [7:0] ring_seen [$];

  always @(posedge ring_clk) begin
    if (ring_out_frame === 1'b1) begin
      ring_seen.push_back(ring_out_data);
    end
  end

  task automatic ring_frame(input bit [7:0] address, input bit [7:0] command, input bit [7:0] data,
                            input bit [7:0] want_data, input bit taken, input string name);
    bit [7:0] frame [4] = '{address, command, data, 8'h00};
    bit [7:0] want [4] = '{address - 8'd1, command, want_data, {7'd0, taken}};

    ring_seen.delete();
    for (int i = 0; i < 4; i++) begin
      @(negedge ring_clk);
      ring_in_frame = 1'b1;
      ring_in_data = frame[i];
    end
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    ring_in_data = '0;
    repeat (10) @(negedge ring_clk);

    bench_report::expect_true(ring_seen.size() == 4, name,
      $sformatf("%0d bytes left the lane, expected 4", ring_seen.size()));
    if (ring_seen.size() == 4) begin
      for (int i = 0; i < 4; i++) begin
        bench_report::expect_true(ring_seen[i] == want[i], name,
          $sformatf("byte %0d is %02h, expected %02h", i, ring_seen[i], want[i]));
      end
    end
  endtask

  // sequence

  initial begin
    void'($value$plusargs("lane=%d", lane_number));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    build_stream();
    $display("lane %0d seed %0d: %0d words expected, %0d invalid headers, %0d malformed EIEOS",
             lane_number, seed, expected.size(), invalid_headers, malformed_sent);

    // configuration through the ring
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (10) @(negedge ring_clk);
    ring_frame(8'h01, 8'h80, 8'h0C, 8'h0C, 1'b0, "ring pass");
    ring_frame(8'h00, 8'h80, 8'(lane_number), 8'(lane_number), 1'b1, "ring write");
    ring_frame(8'h00, 8'h00, 8'h00, 8'(lane_number), 1'b1, "ring read");
    ring_frame(8'h00, 8'h08, 8'h00, 8'h04, 1'b1, "status in reset");
    #200ns;

    // releases, core first
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (20) @(negedge core_clk);
    @(negedge rx_clk);
    rx_rst_n = 1'b1;

    // both domains take the lane number from the ring, which can take 100 ns
    #120ns;
    bench_report::expect_true(core_rx_lane == 4'(lane_number), "core lane",
      $sformatf("core_rx_lane %0d, expected %0d", core_rx_lane, lane_number));
    bench_report::expect_true(core_rx_idle == 1'b0, "core idle", "core_rx_idle high after the receive release");

    wait (stream_done);
    repeat (100) @(negedge core_clk);
    bench_report::expect_true(expected.size() == 0, "lane word",
      $sformatf("%0d expected words never arrived", expected.size()));

    // error count and status, after the EIOS dropped lock
    #200ns;
    ring_frame(8'h00, 8'h09, 8'h00, 8'(invalid_headers), 1'b1, "error count");
    ring_frame(8'h00, 8'h08, 8'h00, 8'h00, 1'b1, "status unlocked");

    $display("%0d words checked, %0d checks, %0d errors", words_checked, bench_report::checks,
             bench_report::errors);
    for (int k = 0; k < 7; k++) begin
      $display("kind %0d: %0d blocks", k, kinds_seen[k]);
    end
    if (bench_report::errors == 0 && words_checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
