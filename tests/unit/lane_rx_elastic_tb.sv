module lane_rx_elastic_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import rtmr_pkg::*;

  parameter int DEPTH = 32;

  int rx_half = 500;
  int core_half = 470;

  logic        rx_clk = 1'b0;
  logic        core_clk = 1'b0;
  bit          rx_clock_on = 1'b1;
  logic        raw_rx_rst_n = 1'b1;
  logic        raw_core_rst_n = 1'b1;
  logic        rx_rst_n;
  logic        core_rst_n;
  logic [45:0] lane_word = '0;
  logic        read_enable = 1'b0;
  logic [45:0] core_rx_word;
  logic        peer_reset;
  logic        empty;

  always begin
    #(rx_half);
    if (rx_clock_on) rx_clk = ~rx_clk;
  end

  always begin
    #(core_half);
    core_clk = ~core_clk;
  end

  rtmr_reset_sync u_rx_reset (.clk(rx_clk), .rst_in_n(raw_rx_rst_n), .rst_out_n(rx_rst_n));
  rtmr_reset_sync u_core_reset (.clk(core_clk), .rst_in_n(raw_core_rst_n), .rst_out_n(core_rst_n));

  lane_rx_elastic #(.ELASTIC_DEPTH(DEPTH)) u_dut (
    .rx_clk, .rx_rst_n, .rx_pin_rst_n(raw_rx_rst_n), .lane_word, .core_clk, .core_rst_n, .read_enable,
    .core_rx_word, .peer_reset, .empty
  );

  // writer: the data field numbers every word offered

  int          offer_percent = 100;
  int unsigned next_sequence = 1;
  logic [45:0] sent [int unsigned];

  always @(posedge rx_clk) begin
    if (rx_rst_n && $urandom_range(1, 100) <= offer_percent) begin
      logic [45:0] word;
      word = {1'b0, 9'($urandom), 1'b1, 3'($urandom), next_sequence};
      sent[next_sequence] = word;
      next_sequence++;
      lane_word <= word;
    end else begin
      lane_word <= '0;
    end
  end

  // reader

  int read_percent = 100;

  always @(posedge core_clk) begin
    read_enable <= ($urandom_range(1, 100) <= read_percent);
  end

  // checker

  int          errors;
  int          checks;
  int          words_read;
  int          flagged;
  int unsigned last_read;
  int unsigned floor_sequence;
  bit          reset_seen;
  bit          released = 1'b1;
  int          rx_reset_age;
  int          reads_before_flag;
  int          held_words;

  always @(negedge core_clk) begin
    rx_reset_age = (rx_rst_n === 1'b0) ? rx_reset_age + 1 : 0;
    if (core_rx_word[W_VALID] === 1'b1) begin
      int unsigned number;
      number = core_rx_word[31:0];
      checks++;
      words_read++;
      reads_before_flag++;
      if (rx_reset_age > 3) begin
        errors++;
        $display("FAIL %0t word %0d shown in a receive reset", $time, number);
      end
      if (core_rx_word[45] === 1'b1 && held_words < 0) begin
        held_words = reads_before_flag - 1;
      end
      if (!sent.exists(number)) begin
        errors++;
        $display("FAIL %0t word %0d was never written", $time, number);
      end else if (core_rx_word[44:32] != sent[number][44:32]) begin
        errors++;
        $display("FAIL %0t word %0d fields %h, written %h", $time, number, core_rx_word, sent[number]);
      end
      if (number <= last_read || number < floor_sequence) begin
        errors++;
        $display("FAIL %0t stale word %0d after %0d, floor %0d", $time, number, last_read, floor_sequence);
      end else if (number != last_read + 1 && !reset_seen && core_rx_word[45] !== 1'b1) begin
        errors++;
        $display("FAIL %0t word %0d follows %0d without the overflow flag", $time, number, last_read);
      end else if (number == last_read + 1 && core_rx_word[45] === 1'b1) begin
        errors++;
        $display("FAIL %0t word %0d flagged without a drop", $time, number);
      end
      if (core_rx_word[45] === 1'b1) flagged++;
      last_read = number;
      if (released && number >= floor_sequence) reset_seen = 1'b0;
    end
  end

  // read side shows nothing while either side is in reset
  logic core_reset_taken;

  always @(posedge core_clk) begin
    core_reset_taken <= ~core_rst_n;
  end

  always @(negedge core_clk) begin
    if (core_reset_taken !== 1'b0 && core_reset_taken !== 1'b1) begin
    end else if ($isunknown({core_rx_word[W_VALID], peer_reset, empty})) begin
      errors++;
      $display("FAIL %0t unknown control output", $time);
    end
    if (core_reset_taken && core_rx_word[W_VALID] !== 1'b0) begin
      errors++;
      $display("FAIL %0t valid word in core reset", $time);
    end
    if (core_reset_taken && peer_reset !== 1'b1) begin
      errors++;
      $display("FAIL %0t peer_reset low in core reset", $time);
    end
  end

  always @(negedge rx_rst_n) begin
    #(4 * core_half);
    if (rx_rst_n === 1'b0 && peer_reset !== 1'b1) begin
      errors++;
      $display("FAIL %0t peer_reset not raised by the receive reset", $time);
    end
  end

  task automatic release_both();
    raw_rx_rst_n = 1'b1;
    raw_core_rst_n = 1'b1;
  endtask

  // a reset releases with a fresh floor: nothing offered before it may be read after it
  task automatic reset_rx(int cycles);
    @(posedge rx_clk);
    raw_rx_rst_n = 1'b0;
    reset_seen = 1'b1;
    released = 1'b0;
    repeat (cycles) @(posedge rx_clk);
    raw_rx_rst_n = 1'b1;
    @(posedge rx_clk);
    floor_sequence = next_sequence;
    released = 1'b1;
  endtask

  task automatic reset_core(int cycles);
    @(posedge core_clk);
    raw_core_rst_n = 1'b0;
    reset_seen = 1'b1;
    released = 1'b0;
    repeat (cycles) @(posedge core_clk);
    floor_sequence = next_sequence;
    raw_core_rst_n = 1'b1;
    released = 1'b1;
  endtask

  task automatic run_traffic(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic expect_reads(string name, int minimum);
    if (words_read < minimum) begin
      errors++;
      $display("FAIL %s: only %0d words read", name, words_read);
    end
    $display("step %s: %0d words read, %0d flagged, %0d errors so far", name, words_read, flagged, errors);
    words_read = 0;
    flagged = 0;
  endtask

  // watchdog
  initial begin
    #200us;
    $fatal(1, "lane_rx_elastic_tb watchdog at %0t", $time);
  end

  initial begin
    if ($value$plusargs("rx_half=%d", rx_half)) begin end
    if ($value$plusargs("core_half=%d", core_half)) begin end
    reset_seen = 1'b1;

    // the reset synchronizers clear on a falling edge, which a level held from time 0 lacks
    #1;
    raw_rx_rst_n = 1'b0;
    raw_core_rst_n = 1'b0;

    // power-up with the receive clock stopped: the read side must hold, with nothing unknown
    rx_clock_on = 1'b0;
    repeat (6) @(posedge core_clk);
    raw_core_rst_n = 1'b1;
    run_traffic(50);
    if (peer_reset !== 1'b1 || empty !== 1'b1 || core_rx_word[W_VALID] !== 1'b0) begin
      errors++;
      $display("FAIL read side not held at power-up with the receive clock stopped");
    end
    rx_clock_on = 1'b1;
    repeat (16) @(posedge rx_clk);
    release_both();

    // start, then steady traffic with every read valid-gated
    offer_percent = 98;
    read_percent = 100;
    run_traffic(100);
    expect_reads("start", 50);
    run_traffic(3000);
    if (flagged != 0) begin
      errors++;
      $display("FAIL overflow in steady traffic");
    end
    expect_reads("steady", 2000);

    // reader stopped: exactly DEPTH words held, then drops
    read_percent = 0;
    run_traffic(3 * DEPTH);
    reads_before_flag = 0;
    held_words = -1;
    read_percent = 100;
    run_traffic(200);
    if (flagged != 1 || held_words != DEPTH) begin
      errors++;
      $display("FAIL %0d overflow flags and %0d words held, expected 1 and %0d", flagged, held_words, DEPTH);
    end
    expect_reads("overflow", 100);

    // slow reader
    read_percent = 60;
    run_traffic(2000);
    expect_reads("slow_reader", 1000);
    read_percent = 100;
    run_traffic(200);

    // receive reset alone, short and long, with a word in the first cycle after it
    offer_percent = 100;
    reset_rx(2);
    run_traffic(300);
    expect_reads("rx_reset_short", 200);
    reset_rx(40);
    run_traffic(300);
    expect_reads("rx_reset_long", 200);

    // core reset alone, reads enabled in the first cycle after it
    reset_core(1);
    run_traffic(300);
    expect_reads("core_reset_short", 200);
    reset_core(30);
    run_traffic(300);
    expect_reads("core_reset_long", 200);

    // receive clock stopped in reset, restarted with reset held
    @(posedge rx_clk);
    raw_rx_rst_n = 1'b0;
    reset_seen = 1'b1;
    released = 1'b0;
    @(posedge rx_clk);
    rx_clock_on = 1'b0;
    run_traffic(100);
    if (peer_reset !== 1'b1 || core_rx_word[W_VALID] !== 1'b0) begin
      errors++;
      $display("FAIL read side not held while the receive clock is stopped");
    end
    rx_clock_on = 1'b1;
    repeat (16) @(posedge rx_clk);
    raw_rx_rst_n = 1'b1;
    @(posedge rx_clk);
    floor_sequence = next_sequence;
    released = 1'b1;
    run_traffic(300);
    expect_reads("rx_clock_stop", 200);

    // both at once
    fork
      reset_rx(10);
      reset_core(10);
    join
    run_traffic(300);
    expect_reads("both_resets", 200);

    // overlapping, the core side released first
    fork
      reset_rx(25);
      reset_core(5);
    join
    run_traffic(300);
    expect_reads("overlapping_resets", 200);

    $display("%0d passed, %0d failed", checks, errors);
    if (errors != 0) $fatal(1, "lane_rx_elastic_tb failed");
    $finish;
  end

endmodule
