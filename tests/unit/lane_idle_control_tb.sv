`timescale 1ps/1ps

module lane_idle_control_tb;

  logic rx_clk = 0;
  logic core_clk = 0;
  bit   rx_run = 1;
  always #500 if (rx_run) rx_clk = ~rx_clk;
  always #470 core_clk = ~core_clk;

  logic rx_reset_n = 0;
  logic rx_word_valid = 0;
  logic core_reset_n = 0;
  logic link_idle = 1;
  logic rx_empty = 1;
  logic tx_word_valid = 0;
  logic tx_write_hold = 0;
  logic gate_enable;
  logic read_enable;
  logic wake;
  logic rx_idle;

  lane_idle_control dut (
    .rx_clk, .rx_rst_n(rx_reset_n), .rx_reset_n, .rx_word_valid,
    .core_clk, .core_reset_n, .link_idle, .rx_empty, .tx_word_valid, .tx_write_hold,
    .gate_enable, .read_enable, .wake, .rx_idle);

  int errors = 0;

  task automatic check(string what, logic value, logic wanted);
    if (value !== wanted) begin
      $display("ERROR: %0t %s is %b, expected %b", $time, what, value, wanted);
      errors++;
    end
  endtask

  // cycles from the rise of wake to the rise of read_enable
  int wake_at = -1;
  int core_cycle = 0;
  int read_delay = -1;
  always @(posedge core_clk) begin
    core_cycle++;
    if (wake && wake_at < 0) wake_at = core_cycle;
    if (!wake) wake_at = -1;
    if (read_enable && read_delay < 0 && wake_at >= 0) read_delay = core_cycle - wake_at;
  end

  int open_cycles;
  task automatic count_open(int cycles);
    open_cycles = 0;
    repeat (cycles) begin
      @(posedge core_clk);
      if (gate_enable) open_cycles++;
    end
  endtask

  // watchdog
  initial begin
    #1000000;
    $fatal(1, "lane_idle_control_tb watchdog at %0t", $time);
  end

  initial begin
    // open in reset, closed after it with the links idle and no receive activity
    @(posedge core_clk);
    check("gate in reset", gate_enable, 1'b1);
    repeat (3) @(posedge core_clk);
    rx_reset_n = 1;
    core_reset_n = 1;
    repeat (10) @(posedge core_clk);
    check("gate after reset, links idle", gate_enable, 1'b0);
    check("wake after reset", wake, 1'b0);

    // receive words wake the lane, reading starts 4 cycles later
    repeat (3) @(posedge rx_clk);
    rx_word_valid <= 1;
    rx_empty = 0;
    repeat (6) @(posedge core_clk);
    check("wake on receive words", wake, 1'b1);
    check("gate on wake", gate_enable, 1'b1);
    repeat (6) @(posedge core_clk);
    check("read enable", read_enable, 1'b1);
    if (read_delay != 4) begin $display("ERROR: read_enable %0d cycles after wake", read_delay); errors++; end

    // the link stays open while idle is not declared, even when the words stop
    @(posedge rx_clk);
    rx_word_valid <= 0;
    link_idle = 0;
    rx_empty = 1;
    count_open(20);
    if (open_cycles != 20) begin $display("ERROR: gate closed with the link not idle"); errors++; end

    // a valid transmit word holds the gate open
    link_idle = 1;
    tx_word_valid = 1;
    count_open(20);
    if (open_cycles != 20) begin $display("ERROR: gate closed on a valid transmit word"); errors++; end
    tx_word_valid = 0;
    repeat (10) @(posedge core_clk);
    check("gate after drain", gate_enable, 1'b0);
    check("wake after drain", wake, 1'b0);
    check("read enable after drain", read_enable, 1'b0);

    // a transmit link waking alone opens the gate with no wake
    link_idle = 0;
    repeat (2) @(posedge core_clk);
    check("gate on transmit link", gate_enable, 1'b1);
    check("wake on transmit link", wake, 1'b0);
    link_idle = 1;
    repeat (10) @(posedge core_clk);
    check("gate after transmit link idle", gate_enable, 1'b0);

    // receive reset with the clock stopped: the gate opens for 4 cycles, core_rx_idle follows
    rx_run = 0;
    #3000;
    rx_reset_n = 0;
    count_open(12);
    if (open_cycles != 4) begin $display("ERROR: gate open %0d cycles on receive reset, 4 expected", open_cycles); errors++; end
    check("rx_idle", rx_idle, 1'b1);
    count_open(50);
    if (open_cycles != 0) begin $display("ERROR: gate open in idle"); errors++; end

    // the transmit write side holding its pointer keeps the gate open
    tx_write_hold = 1;
    @(posedge core_clk);
    check("gate on write hold", gate_enable, 1'b1);
    tx_write_hold = 0;
    @(posedge core_clk);
    check("gate after write hold", gate_enable, 1'b0);

    // wake after idle: reset released, words again
    rx_run = 1;
    repeat (20) @(posedge rx_clk);
    rx_reset_n = 1;
    repeat (8) @(posedge core_clk);
    check("rx_idle after release", rx_idle, 1'b0);
    check("no wake without words", wake, 1'b0);
    rx_word_valid <= 1;
    rx_empty = 0;
    repeat (8) @(posedge core_clk);
    check("wake after idle", wake, 1'b1);

    // a receive reset ends the wake at once, and the lane stays asleep after it until words come
    rx_word_valid <= 0;
    link_idle = 0;
    rx_reset_n = 0;
    repeat (3) @(posedge core_clk);
    check("wake in receive reset", wake, 1'b0);
    check("rx_idle in receive reset", rx_idle, 1'b1);
    repeat (20) @(posedge rx_clk);
    rx_reset_n = 1;
    repeat (8) @(posedge core_clk);
    check("wake after receive reset", wake, 1'b0);

    if (errors != 0) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule
