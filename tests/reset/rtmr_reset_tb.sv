module rtmr_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 8;
  localparam real CORE_PERIOD = 0.941;
  localparam real TX_PERIOD = 1.000;
  localparam real RING_PERIOD = 10.0;
  localparam real RX_PERIOD = 0.995;

  // the assertion has reached every flop of a domain after this many of its edges: the
  // synchronizer clears at once, then two top stages and the lane's input register
  localparam int RESET_ACT_EDGES = 8;

  // ports

  logic [LANES-1:0] rx_clk = '0;
  logic [LANES-1:0] rx_rst_n = '1;
  logic [31:0] rx_data [LANES] = '{default: '0};
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic tx_clk = 1'b0;
  logic tx_rst_n = 1'b1;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic [7:0] ring_in_data = '0;
  logic ring_in_frame = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [35:0] scan_in = '0;
  wire [35:0] scan_out;
  wire [31:0] tx_data [LANES];
  wire [LANES-1:0] tx_idle;
  wire [7:0] ring_out_data;
  wire ring_out_frame;
  wire [7:0] mgmt_link_idle;
  wire [7:0] mgmt_link_training;
  wire [23:0] mgmt_link_rate;
  wire [15:0] mgmt_eq_phase;
  wire [7:0] mgmt_lane_lock;
  wire [7:0] mgmt_skew_error;

  // a bad case can leave one reset pin undriven
  string floating = "";
  wire core_rst_pin = (floating == "core") ? 1'bz : core_rst_n;
  wire tx_rst_pin = (floating == "tx") ? 1'bz : tx_rst_n;
  wire ring_rst_pin = (floating == "ring") ? 1'bz : ring_rst_n;
  wire [LANES-1:0] rx_rst_pin;

  for (genvar n = 0; n < LANES; n++) begin : g_rx_pin
    assign rx_rst_pin[n] = (floating == $sformatf("rx%0d", n)) ? 1'bz : rx_rst_n[n];
  end

  rtmr_top dut (
    .rx_clk_0(rx_clk[0]), .rx_rst_n_0(rx_rst_pin[0]), .rx_data_0(rx_data[0]),
    .rx_clk_1(rx_clk[1]), .rx_rst_n_1(rx_rst_pin[1]), .rx_data_1(rx_data[1]),
    .rx_clk_2(rx_clk[2]), .rx_rst_n_2(rx_rst_pin[2]), .rx_data_2(rx_data[2]),
    .rx_clk_3(rx_clk[3]), .rx_rst_n_3(rx_rst_pin[3]), .rx_data_3(rx_data[3]),
    .rx_clk_4(rx_clk[4]), .rx_rst_n_4(rx_rst_pin[4]), .rx_data_4(rx_data[4]),
    .rx_clk_5(rx_clk[5]), .rx_rst_n_5(rx_rst_pin[5]), .rx_data_5(rx_data[5]),
    .rx_clk_6(rx_clk[6]), .rx_rst_n_6(rx_rst_pin[6]), .rx_data_6(rx_data[6]),
    .rx_clk_7(rx_clk[7]), .rx_rst_n_7(rx_rst_pin[7]), .rx_data_7(rx_data[7]),
    .tx_data_0(tx_data[0]), .tx_idle_0(tx_idle[0]),
    .tx_data_1(tx_data[1]), .tx_idle_1(tx_idle[1]),
    .tx_data_2(tx_data[2]), .tx_idle_2(tx_idle[2]),
    .tx_data_3(tx_data[3]), .tx_idle_3(tx_idle[3]),
    .tx_data_4(tx_data[4]), .tx_idle_4(tx_idle[4]),
    .tx_data_5(tx_data[5]), .tx_idle_5(tx_idle[5]),
    .tx_data_6(tx_data[6]), .tx_idle_6(tx_idle[6]),
    .tx_data_7(tx_data[7]), .tx_idle_7(tx_idle[7]),
    .tx_clk(tx_clk),
    .tx_rst_n(tx_rst_pin),
    .core_clk(core_clk),
    .core_rst_n(core_rst_pin),
    .mgmt_link_idle(mgmt_link_idle),
    .mgmt_link_training(mgmt_link_training),
    .mgmt_link_rate(mgmt_link_rate),
    .mgmt_eq_phase(mgmt_eq_phase),
    .mgmt_lane_lock(mgmt_lane_lock),
    .mgmt_skew_error(mgmt_skew_error),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_pin),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // lane control ports, by clock

  logic [LANES-1:0] lane_core_rx_valid;
  logic [LANES-1:0] lane_core_rx_idle;
  logic [LANES-1:0] lane_core_wake;
  logic [LANES-1:0] lane_core_tx_valid;
  logic [LANES-1:0] lane_core_link_idle;
  logic [LANES-1:0] lane_core_training;
  logic [LANES-1:0] lane_core_rst_n;
  logic [LANES-1:0][2:0] lane_skp_fill;
  logic [LANES-1:0] lane_skp_add;
  logic [LANES-1:0] lane_skp_drop;
  logic [LANES-1:0] lane_skp_start;
  logic [LANES-1:0] lane_skp_stop;
  logic [LANES-1:0] lane_skp_gate_en;
  logic [LANES-1:0] lane_tx_rst_n;
  logic [LANES-1:0] lane_ring_in_frame;
  logic [LANES-1:0] lane_ring_out_frame;
  logic [LANES-1:0] lane_ring_rst_n;

`define LANE_CONTROLS(N) \
  assign lane_core_rx_valid[N] = dut.u_lane``N.core_rx_word[35]; \
  assign lane_core_rx_idle[N] = dut.u_lane``N.core_rx_idle; \
  assign lane_core_wake[N] = dut.u_lane``N.core_wake; \
  assign lane_core_tx_valid[N] = dut.u_lane``N.core_tx_word[35]; \
  assign lane_core_link_idle[N] = dut.u_lane``N.core_link_idle; \
  assign lane_core_training[N] = dut.u_lane``N.core_training; \
  assign lane_core_rst_n[N] = dut.u_lane``N.core_rst_n; \
  assign lane_skp_fill[N] = dut.u_lane``N.skp_fill; \
  assign lane_skp_add[N] = dut.u_lane``N.skp_add; \
  assign lane_skp_drop[N] = dut.u_lane``N.skp_drop; \
  assign lane_skp_start[N] = dut.u_lane``N.skp_start; \
  assign lane_skp_stop[N] = dut.u_lane``N.skp_stop; \
  assign lane_skp_gate_en[N] = dut.u_lane``N.skp_gate_en; \
  assign lane_tx_rst_n[N] = dut.u_lane``N.tx_rst_n; \
  assign lane_ring_in_frame[N] = dut.u_lane``N.ring_in_frame; \
  assign lane_ring_out_frame[N] = dut.u_lane``N.ring_out_frame; \
  assign lane_ring_rst_n[N] = dut.u_lane``N.ring_rst_n;

  `LANE_CONTROLS(0)
  `LANE_CONTROLS(1)
  `LANE_CONTROLS(2)
  `LANE_CONTROLS(3)
  `LANE_CONTROLS(4)
  `LANE_CONTROLS(5)
  `LANE_CONTROLS(6)
  `LANE_CONTROLS(7)

  // unknown bits, first time seen

  int unknown_count = 0;
  int spurious_valid = 0;
  bit [LANES-1:0] valid_reported = '0;
  realtime first_seen [string];

  function automatic void note(string name, logic [63:0] value, int width);
    for (int b = 0; b < width; b++) begin
      if ($isunknown(value[b])) begin
        string bit_name = (width == 1) ? name : $sformatf("%s[%0d]", name, b);
        if (!first_seen.exists(bit_name)) begin
          first_seen[bit_name] = $realtime;
          unknown_count++;
          if (unknown_count <= 40) begin
            $display("%0.3f ns unknown %s", $realtime, bit_name);
          end
        end
      end
    end
  endfunction

  int core_samples = 0;
  int tx_samples = 0;
  int ring_samples = 0;
  bit core_checking = 1'b0;
  bit tx_checking = 1'b0;
  bit ring_checking = 1'b0;

  // values settle one step after the edge
  always @(posedge core_clk) begin
    #0.05;
    if (core_checking) begin
      core_samples++;
      note("mgmt_link_idle", mgmt_link_idle, 8);
      note("mgmt_link_training", mgmt_link_training, 8);
      note("mgmt_link_rate", mgmt_link_rate, 24);
      note("mgmt_eq_phase", mgmt_eq_phase, 16);
      note("mgmt_lane_lock", mgmt_lane_lock, 8);
      note("mgmt_skew_error", mgmt_skew_error, 8);
      for (int n = 0; n < LANES; n++) begin
        note($sformatf("u_lane%0d.core_rx_word[35]", n), lane_core_rx_valid[n], 1);
        note($sformatf("u_lane%0d.core_rx_idle", n), lane_core_rx_idle[n], 1);
        note($sformatf("u_lane%0d.core_wake", n), lane_core_wake[n], 1);
        note($sformatf("u_lane%0d.core_tx_word[35]", n), lane_core_tx_valid[n], 1);
        note($sformatf("u_lane%0d.core_link_idle", n), lane_core_link_idle[n], 1);
        note($sformatf("u_lane%0d.core_training", n), lane_core_training[n], 1);
        note($sformatf("u_lane%0d.core_rst_n", n), lane_core_rst_n[n], 1);

        // no lane ever receives a block here, so a valid word is a stale one (DR-07)
        if (lane_core_rx_valid[n] === 1'b1 && !valid_reported[n]) begin
          $display("%0.3f ns u_lane%0d.core_rx_word valid with no block received", $realtime, n);
          valid_reported[n] = 1'b1;
          spurious_valid++;
        end
      end
    end
  end

  always @(posedge tx_clk) begin
    #0.05;
    if (tx_checking) begin
      tx_samples++;
      note("tx_idle", tx_idle, 8);
      for (int n = 0; n < LANES; n++) begin
        note($sformatf("u_lane%0d.skp_fill", n), lane_skp_fill[n], 3);
        note($sformatf("u_lane%0d.skp_add", n), lane_skp_add[n], 1);
        note($sformatf("u_lane%0d.skp_drop", n), lane_skp_drop[n], 1);
        note($sformatf("u_lane%0d.skp_start", n), lane_skp_start[n], 1);
        note($sformatf("u_lane%0d.skp_stop", n), lane_skp_stop[n], 1);
        note($sformatf("u_lane%0d.skp_gate_en", n), lane_skp_gate_en[n], 1);
        note($sformatf("u_lane%0d.tx_idle", n), tx_idle[n], 1);
        note($sformatf("u_lane%0d.tx_rst_n", n), lane_tx_rst_n[n], 1);
      end
    end
  end

  always @(posedge ring_clk) begin
    #0.05;
    if (ring_checking) begin
      ring_samples++;
      note("ring_out_frame", ring_out_frame, 1);
      for (int n = 0; n < LANES; n++) begin
        note($sformatf("u_lane%0d.ring_in_frame", n), lane_ring_in_frame[n], 1);
        note($sformatf("u_lane%0d.ring_out_frame", n), lane_ring_out_frame[n], 1);
        note($sformatf("u_lane%0d.ring_rst_n", n), lane_ring_rst_n[n], 1);
      end
    end
  end

  // clocks; each starts at its own random phase

  bit core_running = 1'b0;
  bit tx_running = 1'b0;
  bit ring_running = 1'b0;
  bit [LANES-1:0] rx_running = '0;

  initial begin
    wait (core_running);
    #(CORE_PERIOD * $urandom_range(999, 0) / 1000.0);
    forever begin
      #(CORE_PERIOD / 2.0) core_clk = 1'b1;
      #(CORE_PERIOD / 2.0) core_clk = 1'b0;
    end
  end

  initial begin
    wait (tx_running);
    #(TX_PERIOD * $urandom_range(999, 0) / 1000.0);
    forever begin
      #(TX_PERIOD / 2.0) tx_clk = 1'b1;
      #(TX_PERIOD / 2.0) tx_clk = 1'b0;
    end
  end

  initial begin
    wait (ring_running);
    #(RING_PERIOD * $urandom_range(999, 0) / 1000.0);
    forever begin
      #(RING_PERIOD / 2.0) ring_clk = 1'b1;
      #(RING_PERIOD / 2.0) ring_clk = 1'b0;
    end
  end

  for (genvar n = 0; n < LANES; n++) begin : g_rx_clock
    initial begin
      wait (rx_running[n]);
      #(RX_PERIOD * $urandom_range(999, 0) / 1000.0);
      forever begin
        #(RX_PERIOD / 2.0) rx_clk[n] = 1'b1;
        #(RX_PERIOD / 2.0) rx_clk[n] = 1'b0;
      end
    end
  end

  // receive PHY: restart the clock with the reset low, hold it 16 cycles or more, then release
  task automatic rx_power_up(int n);
    rx_running[n] = 1'b1;
    repeat (16 + $urandom_range(8, 0)) @(posedge rx_clk[n]);
    #(RX_PERIOD * $urandom_range(900, 100) / 1000.0);
    rx_rst_n[n] = 1'b1;
  endtask

  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("floating=%s", floating));
    void'($urandom(seed));
    $display("reset simulation seed %0d%s", seed, (floating != "") ? {", ", floating, " reset left floating"} : "");

    // every reset falls once from 1, so that the synchronizers clear from their unknown state
    #1;
    core_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    rx_rst_n = '0;

    // core, transmit and ring clocks start under reset; every receive clock stays stopped
    #4;
    core_running = 1'b1;
    tx_running = 1'b1;
    ring_running = 1'b1;
    fork
      begin
        repeat (RESET_ACT_EDGES) @(posedge core_clk);
        core_checking = 1'b1;
      end
      begin
        repeat (RESET_ACT_EDGES) @(posedge tx_clk);
        tx_checking = 1'b1;
      end
      begin
        repeat (RESET_ACT_EDGES) @(posedge ring_clk);
        ring_checking = 1'b1;
      end
    join
    #50;

    // release at random phases, receive clocks still stopped
    fork
      begin
        #(CORE_PERIOD * $urandom_range(999, 0) / 1000.0);
        core_rst_n = 1'b1;
      end
      begin
        #(TX_PERIOD * $urandom_range(999, 0) / 1000.0);
        tx_rst_n = 1'b1;
      end
      begin
        #(RING_PERIOD * $urandom_range(999, 0) / 1000.0);
        ring_rst_n = 1'b1;
      end
    join
    #400;

    // receive clocks start one lane after another, as the PHYs leave electrical idle
    for (int n = 0; n < LANES; n++) begin
      fork
        automatic int lane = n;
        rx_power_up(lane);
      join_none
      #($urandom_range(40, 10));
    end
    wait fork;
    #400;

    $display("%0.1f ns: %0d core, %0d transmit and %0d ring samples", $realtime, core_samples, tx_samples, ring_samples);
    $display("unknown control outputs: %0d", unknown_count);
    $display("stale valid words: %0d", spurious_valid);
    if (unknown_count != 0 || spurious_valid != 0) begin
      $error("RESET FAIL");
    end else begin
      $display("RESET PASS");
    end
    $finish;
  end

endmodule
