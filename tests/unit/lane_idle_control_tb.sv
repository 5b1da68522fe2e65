`timescale 1ps/1ps

module lane_idle_control_tb;

  logic rx_clk = 0;
  logic core_clk = 0;
  bit   rx_run = 1;
  always #500 if (rx_run) rx_clk = ~rx_clk;
  always #470 core_clk = ~core_clk;

  logic rx_rst_n = 0;
  logic rx_reset_n;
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

  // receive reset as the lane synchronizes it, asserted at once even with the clock stopped
  rtmr_reset_sync u_rx_reset (
    .clk(rx_clk),
    .rst_in_n(rx_rst_n),
    .rst_out_n(rx_reset_n)
  );

  lane_idle_control dut (
    .rx_clk, .rx_reset_n, .rx_pin_rst_n(rx_rst_n), .rx_word_valid,
    .core_clk, .core_reset_n, .link_idle, .rx_empty, .tx_word_valid, .tx_write_hold,
    .gate_enable, .read_enable, .wake, .rx_idle);

  int errors = 0;

  task automatic check(string what, logic value, logic wanted);
    if (value !== wanted) begin
      $display("ERROR: %0t %s is %b, expected %b", $time, what, value, wanted);
      errors++;
    end
  endtask

  // cycles from the last rise of wake to the rise of read_enable
  int wake_at = -1;
  int core_cycle = 0;
  int read_delay = -1;
  logic wake_last = 0;
  always @(posedge core_clk) begin
    core_cycle++;
    if (wake && !wake_last) wake_at = core_cycle;
    wake_last = wake;
    if (read_enable && read_delay < 0 && wake_at >= 0) read_delay = core_cycle - wake_at;
  end

  // rules that hold in every cycle, sampled away from the core edge
  always @(negedge core_clk) begin
    if (rx_idle && wake) begin
      $display("ERROR: %0t wake high with rx_idle", $time);
      errors++;
    end
    if (!core_reset_n && !gate_enable) begin
      $display("ERROR: %0t gate closed in core reset", $time);
      errors++;
    end
  end

  int open_cycles;
  int high_cycles;
  task automatic count_open(int cycles);
    open_cycles = 0;
    repeat (cycles) begin
      @(posedge core_clk);
      if (gate_enable) open_cycles++;
    end
  endtask

  // Words from the next rx_clk edge on, called just after one. Wake must rise within 4 core
  // cycles of the first word and the read start 4 cycles after wake. Wake is sampled at the
  // falling core edge, 470 ps after the edge that raised it.
  task automatic start_words(string what);
    time first;
    int  cycles;
    rx_word_valid <= 1;
    rx_empty = 0;
    read_delay = -1;
    @(posedge rx_clk);
    first = $time;
    cycles = 0;
    do begin
      @(negedge core_clk);
      cycles++;
    end while (wake !== 1'b1 && cycles < 20);
    if (wake !== 1'b1 || $time - 470 - first > 4 * 940) begin
      $display("ERROR: %0t %s: wake %0d ps after the first word, at most 4 core cycles", $time, what, $time - 470 - first);
      errors++;
    end
    repeat (6) @(posedge core_clk);
    check({what, ": gate"}, gate_enable, 1'b1);
    check({what, ": read enable"}, read_enable, 1'b1);
    if (read_delay != 4) begin
      $display("ERROR: %0t %s: read_enable %0d cycles after wake", $time, what, read_delay);
      errors++;
    end
  endtask

  // the last word at the next rx_clk edge; wake must fall within 8 ns of it
  task automatic stop_words(string what);
    time last;
    int  cycles;
    @(posedge rx_clk);
    rx_word_valid <= 0;
    last = $time;
    cycles = 0;
    do begin
      @(negedge core_clk);
      cycles++;
    end while (wake !== 1'b0 && cycles < 20);
    if (wake !== 1'b0 || $time - 470 - last > 8000) begin
      $display("ERROR: %0t %s: wake fell %0d ps after the last word, at most 8 ns", $time, what, $time - 470 - last);
      errors++;
    end
  endtask

  // watchdog
  initial begin
    #5000000;
    $fatal(1, "lane_idle_control_tb watchdog at %0t", $time);
  end

  initial begin
    // open in reset, closed after it with the links idle and no receive activity
    @(posedge core_clk);
    check("gate in reset", gate_enable, 1'b1);
    repeat (3) @(posedge core_clk);
    rx_rst_n = 1;
    core_reset_n = 1;
    repeat (10) @(posedge core_clk);
    check("gate after reset, links idle", gate_enable, 1'b0);
    check("wake after reset", wake, 1'b0);
    check("rx_idle after reset", rx_idle, 1'b0);

    // receive words wake the lane, reading starts 4 cycles later
    repeat (3) @(posedge rx_clk);
    start_words("first wake");

    // the link stays open while idle is not declared, even when the words stop
    link_idle = 0;
    stop_words("words stop");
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

    // Receive reset with the clock stopped and the gate closed, asserted at every twentieth of a
    // core cycle: each time the gate opens for exactly 4 cycles to clear the read side, and
    // rx_idle follows the synchronized reset.
    for (int phase = 0; phase < 20; phase++) begin
      @(posedge core_clk);
      rx_run = 0;
      #(phase * 47);
      rx_rst_n = 0;
      count_open(12);
      if (open_cycles != 4) begin $display("ERROR: gate open %0d cycles on receive reset at %0d ps after the core edge, 4 expected", open_cycles, phase * 47); errors++; end
      check("rx_idle in receive reset", rx_idle, 1'b1);
      count_open(20);
      if (open_cycles != 0) begin $display("ERROR: gate open in idle"); errors++; end
      if (phase < 19) begin
        rx_run = 1;
        repeat (4) @(posedge rx_clk);
        rx_rst_n = 1;
        repeat (8) @(posedge core_clk);
        check("rx_idle after release", rx_idle, 1'b0);
        check("gate after release", gate_enable, 1'b0);
      end
    end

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
    rx_rst_n = 1;
    repeat (8) @(posedge core_clk);
    check("rx_idle after release", rx_idle, 1'b0);
    check("no wake without words", wake, 1'b0);
    @(posedge rx_clk);
    start_words("wake after idle");

    // A core reset alone in traffic holds the gate open and clears wake and the read. With the
    // words still coming, wake rises again in the first cycle after the release.
    link_idle = 0;
    @(negedge core_clk);
    core_reset_n = 0;
    @(negedge core_clk);
    check("wake in core reset", wake, 1'b0);
    check("read enable in core reset", read_enable, 1'b0);
    repeat (8) @(negedge core_clk);
    read_delay = -1;
    core_reset_n = 1;
    @(posedge core_clk);
    #1;
    check("wake in the first cycle after core reset", wake, 1'b1);
    repeat (6) @(posedge core_clk);
    check("read enable after core reset", read_enable, 1'b1);
    if (read_delay != 4) begin $display("ERROR: read_enable %0d cycles after wake, after core reset", read_delay); errors++; end

    // A receive reset alone in traffic, clock running, ends the wake once it is seen, and the
    // link being open keeps the gate open. Words in the first cycle after it wake the lane again.
    rx_word_valid <= 0;
    rx_rst_n = 0;
    repeat (3) @(posedge core_clk);
    #1;
    check("wake in receive reset", wake, 1'b0);
    check("rx_idle in receive reset", rx_idle, 1'b1);
    check("gate in receive reset, link open", gate_enable, 1'b1);
    repeat (20) @(posedge rx_clk);
    rx_rst_n = 1;
    wait (rx_reset_n === 1'b1);
    start_words("first cycle after receive reset");

    // a receive reset with the link idle puts the lane to sleep until words come
    stop_words("words stop before receive reset");
    rx_empty = 1;
    link_idle = 1;
    rx_rst_n = 0;
    repeat (3) @(posedge core_clk);
    #1;
    check("wake in receive reset", wake, 1'b0);
    check("rx_idle in receive reset", rx_idle, 1'b1);
    repeat (20) @(posedge rx_clk);
    rx_rst_n = 1;
    repeat (8) @(posedge core_clk);
    check("wake after receive reset", wake, 1'b0);
    count_open(20);
    if (open_cycles != 0) begin $display("ERROR: gate open %0d cycles asleep after receive reset", open_cycles); errors++; end

    // A single word wakes the lane, and the tracker clears the link's idle on wake. The activity
    // is stretched to 4 rx_clk cycles, so wake holds for 3 core cycles at least.
    @(posedge rx_clk);
    rx_word_valid <= 1;
    rx_empty = 0;
    read_delay = -1;
    @(posedge rx_clk);
    rx_word_valid <= 0;
    high_cycles = 0;
    repeat (12) begin
      @(negedge core_clk);
      high_cycles += wake;
      if (wake) link_idle = 0;
      if (wake && !gate_enable) begin $display("ERROR: %0t gate closed with wake high", $time); errors++; end
    end
    if (high_cycles < 3) begin $display("ERROR: wake high %0d cycles for a single word", high_cycles); errors++; end
    check("read enable after a single word", read_enable, 1'b1);
    if (read_delay != 4) begin $display("ERROR: read_enable %0d cycles after wake, single word", read_delay); errors++; end
    rx_empty = 1;
    link_idle = 1;
    repeat (10) @(posedge core_clk);
    check("gate after a single word drained", gate_enable, 1'b0);
    check("read enable after a single word drained", read_enable, 1'b0);

    // the PHY stops the clock in traffic and then asserts the reset: the frozen activity must not
    // hold wake past the synchronized reset
    link_idle = 0;
    @(posedge rx_clk);
    start_words("words before the clock stops");
    @(posedge rx_clk);
    rx_run = 0;
    #2000;
    rx_rst_n = 0;
    repeat (3) @(posedge core_clk);
    #1;
    check("wake in receive reset, clock stopped in traffic", wake, 1'b0);
    check("rx_idle in receive reset, clock stopped in traffic", rx_idle, 1'b1);
    repeat (20) @(posedge core_clk);
    check("wake in receive reset, clock stopped in traffic", wake, 1'b0);

    // and once the links are idle the gate closes, with the clock still stopped
    link_idle = 1;
    rx_empty = 1;
    repeat (10) @(posedge core_clk);
    count_open(20);
    if (open_cycles != 0) begin $display("ERROR: gate open %0d cycles in idle after the clock stopped in traffic", open_cycles); errors++; end

    if (errors != 0) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule
