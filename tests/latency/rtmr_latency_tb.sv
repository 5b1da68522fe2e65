module rtmr_latency_tb;

  timeunit 1ns;
  timeprecision 1fs;

  import rtmr_pkg::*;
  import rtmr_model_pkg::*;

  // the specification's bound; +limit=N lowers it to see the check fail
  int limit = 14;

  logic [LANES-1:0] rx_clk = '0;
  logic [LANES-1:0] rx_rst_n = '0;
  logic [31:0] rx_data [LANES] = '{default: '0};
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic tx_clk = 1'b0;
  logic tx_rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_in_frame = 1'b0;
  wire [31:0] tx_data [LANES];
  wire [LANES-1:0] tx_idle;
  wire [7:0] ring_out_data;
  wire ring_out_frame;
  wire [35:0] scan_out;
  wire [7:0] mgmt_link_idle;
  wire [7:0] mgmt_link_training;
  wire [23:0] mgmt_link_rate;
  wire [15:0] mgmt_eq_phase;
  wire [7:0] mgmt_lane_lock;
  wire [7:0] mgmt_skew_error;

  rtmr_top dut (
    .rx_clk_0(rx_clk[0]), .rx_rst_n_0(rx_rst_n[0]), .rx_data_0(rx_data[0]),
    .rx_clk_1(rx_clk[1]), .rx_rst_n_1(rx_rst_n[1]), .rx_data_1(rx_data[1]),
    .rx_clk_2(rx_clk[2]), .rx_rst_n_2(rx_rst_n[2]), .rx_data_2(rx_data[2]),
    .rx_clk_3(rx_clk[3]), .rx_rst_n_3(rx_rst_n[3]), .rx_data_3(rx_data[3]),
    .rx_clk_4(rx_clk[4]), .rx_rst_n_4(rx_rst_n[4]), .rx_data_4(rx_data[4]),
    .rx_clk_5(rx_clk[5]), .rx_rst_n_5(rx_rst_n[5]), .rx_data_5(rx_data[5]),
    .rx_clk_6(rx_clk[6]), .rx_rst_n_6(rx_rst_n[6]), .rx_data_6(rx_data[6]),
    .rx_clk_7(rx_clk[7]), .rx_rst_n_7(rx_rst_n[7]), .rx_data_7(rx_data[7]),
    .tx_data_0(tx_data[0]), .tx_idle_0(tx_idle[0]),
    .tx_data_1(tx_data[1]), .tx_idle_1(tx_idle[1]),
    .tx_data_2(tx_data[2]), .tx_idle_2(tx_idle[2]),
    .tx_data_3(tx_data[3]), .tx_idle_3(tx_idle[3]),
    .tx_data_4(tx_data[4]), .tx_idle_4(tx_idle[4]),
    .tx_data_5(tx_data[5]), .tx_idle_5(tx_idle[5]),
    .tx_data_6(tx_data[6]), .tx_idle_6(tx_idle[6]),
    .tx_data_7(tx_data[7]), .tx_idle_7(tx_idle[7]),
    .tx_clk(tx_clk),
    .tx_rst_n(tx_rst_n),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .mgmt_link_idle(mgmt_link_idle),
    .mgmt_link_training(mgmt_link_training),
    .mgmt_link_rate(mgmt_link_rate),
    .mgmt_eq_phase(mgmt_eq_phase),
    .mgmt_lane_lock(mgmt_lane_lock),
    .mgmt_skew_error(mgmt_skew_error),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_clk(1'b0),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(36'h0),
    .scan_out(scan_out)
  );

  // lane ports inside the design: the elastic read register, the word for the transmit elastic
  // buffer, and the SKP fill flags and controls

  wire [45:0] read_word [LANES];
  wire [45:0] write_word [LANES];
  wire [2:0] fill_flags [LANES];
  wire [LANES-1:0] add_control;
  wire [LANES-1:0] drop_control;

  assign read_word[0] = dut.u_lane0.core_rx_word;
  assign read_word[1] = dut.u_lane1.core_rx_word;
  assign read_word[2] = dut.u_lane2.core_rx_word;
  assign read_word[3] = dut.u_lane3.core_rx_word;
  assign read_word[4] = dut.u_lane4.core_rx_word;
  assign read_word[5] = dut.u_lane5.core_rx_word;
  assign read_word[6] = dut.u_lane6.core_rx_word;
  assign read_word[7] = dut.u_lane7.core_rx_word;
  assign write_word[0] = dut.u_lane0.core_tx_word;
  assign write_word[1] = dut.u_lane1.core_tx_word;
  assign write_word[2] = dut.u_lane2.core_tx_word;
  assign write_word[3] = dut.u_lane3.core_tx_word;
  assign write_word[4] = dut.u_lane4.core_tx_word;
  assign write_word[5] = dut.u_lane5.core_tx_word;
  assign write_word[6] = dut.u_lane6.core_tx_word;
  assign write_word[7] = dut.u_lane7.core_tx_word;
  assign fill_flags[0] = dut.u_lane0.skp_fill;
  assign fill_flags[1] = dut.u_lane1.skp_fill;
  assign fill_flags[2] = dut.u_lane2.skp_fill;
  assign fill_flags[3] = dut.u_lane3.skp_fill;
  assign fill_flags[4] = dut.u_lane4.skp_fill;
  assign fill_flags[5] = dut.u_lane5.skp_fill;
  assign fill_flags[6] = dut.u_lane6.skp_fill;
  assign fill_flags[7] = dut.u_lane7.skp_fill;
  assign add_control = {dut.u_lane7.skp_add, dut.u_lane6.skp_add, dut.u_lane5.skp_add, dut.u_lane4.skp_add,
                        dut.u_lane3.skp_add, dut.u_lane2.skp_add, dut.u_lane1.skp_add, dut.u_lane0.skp_add};
  assign drop_control = {dut.u_lane7.skp_drop, dut.u_lane6.skp_drop, dut.u_lane5.skp_drop, dut.u_lane4.skp_drop,
                         dut.u_lane3.skp_drop, dut.u_lane2.skp_drop, dut.u_lane1.skp_drop, dut.u_lane0.skp_drop};

  // clocks: every receive lane in phase, so the lanes are aligned at the pins

  real rx_period = 0.995;
  bit running = 1'b0;

  initial begin
    wait (running);
    forever begin
      #(rx_period / 2.0) rx_clk = '1;
      #(rx_period / 2.0) rx_clk = '0;
    end
  end

  initial begin
    #0.3;
    forever begin
      #(0.941 / 2.0) core_clk = 1'b1;
      #(0.941 / 2.0) core_clk = 1'b0;
    end
  end

  initial begin
    #0.7;
    forever begin
      #(1.000 / 2.0) tx_clk = 1'b1;
      #(1.000 / 2.0) tx_clk = 1'b0;
    end
  end

  initial begin
    forever begin
      #5.0 ring_clk = 1'b1;
      #5.0 ring_clk = 1'b0;
    end
  end

  // stimulus: one x8 link whose lanes carry the same payload, so a word can be followed across lanes

  link_source link;
  lane_source source [LANES];
  bit streaming = 1'b0;

  for (genvar n = 0; n < LANES; n++) begin : g_phy
    always @(posedge rx_clk[n]) begin
      rx_data[n] <= streaming ? source[n].next_word($realtime) : 32'h0;
    end
  end

  task automatic ring_write(int station, int address, bit [7:0] value);
    bit [7:0] frame [4] = '{8'(station), {1'b1, 7'(address)}, value, 8'h00};
    for (int i = 0; i < 4; i++) begin
      @(posedge ring_clk);
      ring_in_frame <= 1'b1;
      ring_in_data <= frame[i];
    end
    @(posedge ring_clk);
    ring_in_frame <= 1'b0;
    repeat (24) @(posedge ring_clk);
  endtask

  // latency from the earliest member's elastic read to the transmit elastic write, which is two
  // core cycles after the word stands at the lane's core_tx_word port (lane input register, write)

  longint core_cycle = 0;
  longint first_read [bit [31:0]];
  longint written_at [bit [31:0]];
  int latency_count [int];
  int worst = 0;
  int measured = 0;
  int lockstep_errors = 0;
  bit measuring = 1'b0;
  bit probe = 1'b0;

  always @(posedge core_clk) begin
    automatic bit [31:0] key;
    automatic int latency;
    core_cycle <= core_cycle + 1;
    if (probe) begin
      $display("%0.1f %012h %012h %b %b %b", $realtime, read_word[0], write_word[0], fill_flags[0], add_control, drop_control);
    end
    if (measuring) begin
      for (int n = 0; n < LANES; n++) begin
        if (read_word[n][W_VALID] && read_word[n][W_KIND_LSB +: 3] == KIND_DATA && !first_read.exists(read_word[n][31:0])) begin
          first_read[read_word[n][31:0]] = core_cycle;
        end
      end
      for (int n = 0; n < LANES; n++) begin
        if (write_word[n][W_VALID] && write_word[n][W_KIND_LSB +: 3] == KIND_DATA && first_read.exists(write_word[n][31:0])) begin
          key = write_word[n][31:0];
          if (written_at.exists(key)) begin
            if (written_at[key] != core_cycle) begin
              lockstep_errors++;
            end
          end else begin
            latency = int'(core_cycle + 2 - first_read[key] + 1);
            written_at[key] = core_cycle;
            latency_count[latency]++;
            measured++;
            if (latency > worst) begin
              worst = latency;
            end
          end
        end
      end
    end
  end

  // grouped SKP loop: a member's fill flag register to every member's control input register is
  // two tx_clk cycles, so the control at the lane port follows the flags one cycle earlier

  bit [2:0] flags_before [LANES] = '{default: '0};
  int loop_checks = 0;
  int loop_errors = 0;
  int drops_seen = 0;
  bit loop_checking = 1'b0;

  always @(posedge tx_clk) begin
    automatic bit any_above;
    automatic bit any_below;
    if (loop_checking) begin
      any_above = 1'b0;
      any_below = 1'b0;
      for (int n = 0; n < LANES; n++) begin
        any_above |= flags_before[n][0];
        any_below |= flags_before[n][1];
      end
      loop_checks++;
      if (add_control != {LANES{any_below && !any_above}} || drop_control != {LANES{any_above && !any_below}}) begin
        loop_errors++;
        if (loop_errors <= 3) begin
          $display("%0.1f skp_add %02h skp_drop %02h, flags one cycle earlier above %0d below %0d",
                   $realtime, add_control, drop_control, any_above, any_below);
        end
      end
      if (drop_control != 0) begin
        drops_seen++;
      end
    end
    for (int n = 0; n < LANES; n++) begin
      flags_before[n] = fill_flags[n];
    end
  end

  initial begin
    automatic bit failed;
    $display("latency run");
    void'($value$plusargs("limit=%d", limit));
    #50;
    core_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);
    for (int n = 1; n < LANES; n++) begin
      ring_write(n + 1, 8'h00, 8'(n));
    end

    link = new(0, LANES);
    link.shared_data = 1'b1;
    link.add_wake_sequence(1'b0);
    for (int n = 0; n < LANES; n++) begin
      source[n] = new(n, n, link);
    end
    running = 1'b1;
    repeat (20) @(posedge rx_clk[0]);
    rx_rst_n = '1;
    streaming = 1'b1;
    #600;
    measuring = 1'b1;
    loop_checking = 1'b1;
    probe = $test$plusargs("probe");
    #2500;
    measuring = 1'b0;
    loop_checking = 1'b0;

    foreach (latency_count[latency]) begin
      $display("  %0d words at %0d core cycles", latency_count[latency], latency);
    end
    $display("LATENCY core_cycles %0d limit %0d over %0d words", worst, limit, measured);
    $display("SKP loop: %0d of %0d tx_clk cycles off the 2-cycle rule, drop requested in %0d", loop_errors, loop_checks, drops_seen);
    failed = measured < 1000 || worst > limit || lockstep_errors > 0 || loop_errors > 0 || drops_seen == 0;
    if (lockstep_errors > 0) begin
      $display("  %0d words written into the member lanes in different cycles", lockstep_errors);
    end
    if (failed) begin
      $display("LATENCY FAIL");
      $fatal(1, "latency or SKP loop out of bounds");
    end
    $display("LATENCY PASS");
    $finish;
  end

  initial begin
    #20000;
    $display("LATENCY FAIL watchdog");
    $fatal(1, "watchdog");
  end

endmodule
