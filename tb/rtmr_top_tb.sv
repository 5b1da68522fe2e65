module rtmr_top_tb;

  timeunit 1ns;
  timeprecision 1fs;

  import rtmr_pkg::*;
  import rtmr_model_pkg::*;

  // ports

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

  // In capture every functional clock pin is held high and scan_clk clocks every tree. High is
  // the level at which a root mux that still passed its functional clock would stop its tree.
  logic capture = 1'b0;
  wire [LANES-1:0] rx_clk_pin = capture ? '1 : rx_clk;
  wire core_clk_pin = capture ? 1'b1 : core_clk;
  wire tx_clk_pin = capture ? 1'b1 : tx_clk;
  wire ring_clk_pin = capture ? 1'b1 : ring_clk;

  rtmr_top dut (
    .rx_clk_0(rx_clk_pin[0]), .rx_rst_n_0(rx_rst_n[0]), .rx_data_0(rx_data[0]),
    .rx_clk_1(rx_clk_pin[1]), .rx_rst_n_1(rx_rst_n[1]), .rx_data_1(rx_data[1]),
    .rx_clk_2(rx_clk_pin[2]), .rx_rst_n_2(rx_rst_n[2]), .rx_data_2(rx_data[2]),
    .rx_clk_3(rx_clk_pin[3]), .rx_rst_n_3(rx_rst_n[3]), .rx_data_3(rx_data[3]),
    .rx_clk_4(rx_clk_pin[4]), .rx_rst_n_4(rx_rst_n[4]), .rx_data_4(rx_data[4]),
    .rx_clk_5(rx_clk_pin[5]), .rx_rst_n_5(rx_rst_n[5]), .rx_data_5(rx_data[5]),
    .rx_clk_6(rx_clk_pin[6]), .rx_rst_n_6(rx_rst_n[6]), .rx_data_6(rx_data[6]),
    .rx_clk_7(rx_clk_pin[7]), .rx_rst_n_7(rx_rst_n[7]), .rx_data_7(rx_data[7]),
    .tx_data_0(tx_data[0]), .tx_idle_0(tx_idle[0]),
    .tx_data_1(tx_data[1]), .tx_idle_1(tx_idle[1]),
    .tx_data_2(tx_data[2]), .tx_idle_2(tx_idle[2]),
    .tx_data_3(tx_data[3]), .tx_idle_3(tx_idle[3]),
    .tx_data_4(tx_data[4]), .tx_idle_4(tx_idle[4]),
    .tx_data_5(tx_data[5]), .tx_idle_5(tx_idle[5]),
    .tx_data_6(tx_data[6]), .tx_idle_6(tx_idle[6]),
    .tx_data_7(tx_data[7]), .tx_idle_7(tx_idle[7]),
    .tx_clk(tx_clk_pin),
    .tx_rst_n(tx_rst_n),
    .core_clk(core_clk_pin),
    .core_rst_n(core_rst_n),
    .mgmt_link_idle(mgmt_link_idle),
    .mgmt_link_training(mgmt_link_training),
    .mgmt_link_rate(mgmt_link_rate),
    .mgmt_eq_phase(mgmt_eq_phase),
    .mgmt_lane_lock(mgmt_lane_lock),
    .mgmt_skew_error(mgmt_skew_error),
    .ring_clk(ring_clk_pin),
    .ring_rst_n(ring_rst_n),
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

  // run settings

  string test_name = "workload";
  real period_argument = 0.0;
  real rx_period [LANES] = '{default: 0.0};
  bit rx_running [LANES] = '{default: 1'b0};
  real core_period = 0.941;
  real tx_period = 1.000;
  real ring_period = 10.0;
  bit core_running = 1'b0;
  bit tx_running = 1'b0;
  bit ring_running = 1'b0;

  // model state

  lane_map map;
  link_source links [LANES];
  lane_source source [LANES];
  transmit_checker monitor [LANES];
  lockstep_group groups [LANES];
  int lane_number [LANES] = '{default: 0};
  bit [7:0] polarity_setting [LANES] = '{default: '0};
  bit checking = 1'b0;
  bit checking_ring = 1'b0;
  bit debug_ring = 1'b0;
  bit [7:0] debug_tx = '0;
  bit [7:0] debug_rx = '0;
  longint tx_cycle = 0;

  // PHY behaviour per lane
  bit wake_request [LANES] = '{default: 1'b0};
  bit idle_pending [LANES] = '{default: 1'b0};
  bit lane_idle [LANES] = '{default: 1'b0};
  int phy_clock_hold [LANES] = '{default: 0};
  int phy_reset_late [LANES] = '{default: 0};
  int phy_reset_hold [LANES] = '{default: 0};
  int phy_wake_delay [LANES] = '{default: 0};
  int phy_skew_bits [LANES] = '{default: 0};
  int phy_late_lock [LANES] = '{default: 0};
  realtime eios_left [LANES] = '{default: 0.0};

  bit rx_phase_random = 1'b0;
  // a phase a run sets for a lane's clock at every start, from its own draws
  real rx_phase_ns [LANES] = '{default: -1.0};
  int ring_gap_cycles = 0;
  longint ring_cycle = 0;

  // clocks

  for (genvar n = 0; n < LANES; n++) begin : g_rx_clock
    initial begin
      forever begin
        if (!rx_running[n]) begin
          if (!capture) begin
            rx_clk[n] = 1'b0;
          end
          wait (rx_running[n]);
          if (rx_phase_ns[n] >= 0.0) begin
            #(rx_phase_ns[n]);
          end else if (rx_phase_random) begin
            #(rx_period[n] * $urandom_range(999, 0) / 1000.0);
          end
        end
        #(rx_period[n] / 2.0);
        if (!capture) begin
          rx_clk[n] = 1'b1;
        end
        #(rx_period[n] / 2.0);
        if (!capture) begin
          rx_clk[n] = 1'b0;
        end
      end
    end
  end

  initial begin
    wait (core_running);
    #(core_period * $urandom_range(999, 0) / 1000.0);
    forever begin
      #(core_period / 2.0);
      if (!capture) begin
        core_clk = 1'b1;
      end
      #(core_period / 2.0);
      if (!capture) begin
        core_clk = 1'b0;
      end
    end
  end

  initial begin
    wait (tx_running);
    #(tx_period * $urandom_range(999, 0) / 1000.0);
    forever begin
      #(tx_period / 2.0);
      if (!capture) begin
        tx_clk = 1'b1;
      end
      #(tx_period / 2.0);
      if (!capture) begin
        tx_clk = 1'b0;
      end
    end
  end

  initial begin
    wait (ring_running);
    #(ring_period * $urandom_range(999, 0) / 1000.0);
    forever begin
      #(ring_period / 2.0);
      if (!capture) begin
        ring_clk = 1'b1;
      end
      #(ring_period / 2.0);
      if (!capture) begin
        ring_clk = 1'b0;
      end
    end
  end

  // capture clock: the bench's own clocks follow scan_clk edge for edge, and a receive clock
  // only while its PHY runs
  real capture_period = 10.0;

  initial begin
    forever begin
      wait (capture);
      while (capture) begin
        #(capture_period / 2.0);
        scan_clk = 1'b1;
        core_clk = 1'b1;
        tx_clk = 1'b1;
        ring_clk = 1'b1;
        for (int n = 0; n < LANES; n++) begin
          rx_clk[n] = rx_running[n];
        end
        #(capture_period / 2.0);
        scan_clk = 1'b0;
        core_clk = 1'b0;
        tx_clk = 1'b0;
        ring_clk = 1'b0;
        rx_clk = '0;
      end
    end
  end

  // receive PHY

  for (genvar n = 0; n < LANES; n++) begin : g_phy
    always @(posedge rx_clk[n]) begin
      rx_data[n] <= 32'h0;
      if (source[n] != null) begin
        if (!source[n].quiet) begin
          rx_data[n] <= source[n].next_word($realtime);
          if (source[n].eios_done()) begin
            eios_left[n] = $realtime;
            source[n].enter_idle();
            idle_pending[n] = 1'b1;
          end
        end
      end
    end

    // idle entry and exit as the PHY contract states them
    initial begin
      lane_idle[n] = 1'b1;
      forever begin
        wait (wake_request[n]);
        wake_request[n] = 1'b0;
        #(phy_wake_delay[n] * rx_period[n]);
        rx_running[n] = 1'b1;
        repeat (phy_reset_hold[n]) @(posedge rx_clk[n]);
        if (source[n] != null) begin
          source[n].filler_bits += phy_skew_bits[n];
          source[n].leave_idle();
        end
        repeat (phy_late_lock[n]) @(posedge rx_clk[n]);
        #(rx_period[n] * $urandom_range(900, 50) / 1000.0);
        rx_rst_n[n] = 1'b1;
        lane_idle[n] = 1'b0;

        // the clock runs on for phy_clock_hold cycles after the edge that takes the last EIOS word
        wait (idle_pending[n]);
        idle_pending[n] = 1'b0;
        repeat (1 + phy_clock_hold[n]) @(posedge rx_clk[n]);
        repeat (phy_reset_late[n]) @(posedge rx_clk[n]);
        #(rx_period[n] * $urandom_range(400, 50) / 1000.0);
        rx_rst_n[n] = 1'b0;
        eios_left[n] = 0.0;
        @(negedge rx_clk[n]);
        rx_running[n] = 1'b0;
        lane_idle[n] = 1'b1;
      end
    end
  end

  // management outputs as they change, for debugging
  bit debug_mgmt = 1'b0;

  // lane 0 lock and idle as seen at the management outputs
  bit lock_low_seen = 1'b0;
  int locked_after_eios = 0;
  int awake_after_eios = 0;
  int cycles_after_eios = 0;

  always @(posedge core_clk) begin
    if (!mgmt_lane_lock[0]) begin
      lock_low_seen = 1'b1;
    end
    if (rx_rst_n[0] && eios_left[0] > 0.0 && $realtime > eios_left[0] + 60.0) begin
      cycles_after_eios++;
      locked_after_eios += mgmt_lane_lock[0];
      awake_after_eios += !mgmt_link_idle[0];
    end
  end

  always @(posedge core_clk) begin
    if (debug_mgmt) begin
      $strobe("%0.1f mgmt idle %02h training %02h lock %02h skew %02h", $realtime, mgmt_link_idle, mgmt_link_training,
              mgmt_lane_lock, mgmt_skew_error);
    end
  end

  // transmit monitor

  int tx_reset_cycles = 0;
  bit [7:0] unused_reported = '0;
  bit unknown_reported = 1'b0;

  // members of a link whose source lanes are all awake start on one edge and stop within the
  // 2-cycle SKP loop of each other
  bit lockstep_idle = 1'b0;
  bit [7:0] previous_idle = '1;
  // transmit lanes that left idle since the last watch_from_now, how often, and the first word
  // each sent
  bit [7:0] seen_start = '0;
  int start_count [LANES] = '{default: 0};
  bit [31:0] first_word [LANES] = '{default: '0};
  int disagree_cycles [LANES] = '{default: 0};
  bit [7:0] lockstep_reported = '0;

  function automatic void check_lockstep_idle();
    for (int n = 0; n < LANES; n++) begin
      if (map.is_formed(n) && !lockstep_reported[n]) begin
        bit [7:0] lanes = tx_lanes_of_link(n);
        bit [7:0] now_idle = tx_idle & lanes;
        bit [7:0] started = previous_idle & ~tx_idle & lanes;
        if (started != 0 && started != lanes) begin
          bench_report::fail("lockstep start", $sformatf("link of rx lane %0d: tx lanes %02h leave idle in a cycle in which tx lanes %02h do not",
                                                       n, started, lanes & ~started));
          lockstep_reported[n] = 1'b1;
        end
        disagree_cycles[n] = (now_idle != 0 && now_idle != lanes) ? disagree_cycles[n] + 1 : 0;
        if (disagree_cycles[n] > 2) begin
          bench_report::fail("lockstep stop", $sformatf("link of rx lane %0d: tx_idle %02h over its lanes %02h for 3 cycles",
                                                      n, tx_idle, lanes));
          lockstep_reported[n] = 1'b1;
        end
      end
    end
  endfunction

  // The first block after every start of a transmit lane is judged against the alignment points
  // of its receive lane: a scenario that names its rule in start_check gets a failure for a start
  // at any other block, or at a point ahead of block point_from of the link. For each lane the
  // first start since watch_from_now is kept with its cycle and block
  string start_check = "";
  int point_from [LANES] = '{default: 0};
  bit [159:0] start_bits [LANES] = '{default: '0};
  int start_words [LANES] = '{default: -1};
  longint first_start_cycle [LANES] = '{default: -1};
  int first_start_block [LANES] = '{default: -1};

  function automatic bit is_point(int r, int k);
    lane_block block = source[r].blocks[k];
    if (block.skipped) begin
      return 1'b0;
    end
    if (block.kind == KIND_SKP) begin
      return 1'b1;
    end
    return k > 0 && block.kind != KIND_EIEOS && source[r].blocks[k - 1].kind == KIND_EIEOS;
  endfunction

  function automatic void judge_start(int t);
    int r = map.rx_of_tx[t];
    int found = -1;
    int first = 0;
    if (r < 0 || source[r] == null) begin
      return;
    end
    first = point_from[map.link_first[r]];
    for (int k = (first > 0) ? first : 0; k < source[r].blocks.size() && found < 0; k++) begin
      if (is_point(r, k) && source[r].blocks[k].starts(start_bits[t], 32 * start_words[t])) begin
        found = k;
      end
    end
    if (first_start_block[t] == -2) begin
      first_start_block[t] = found;
    end
    if (found < 0) begin
      bench_report::fail(start_check, $sformatf("tx lane %0d starts with %08h %08h %08h %08h, no alignment point of rx lane %0d from block %0d on",
                                                t, start_bits[t][31:0], start_bits[t][63:32], start_bits[t][95:64], start_bits[t][127:96], r, first));
    end
  endfunction

  // every tx lane of the links in starts has started since watch_from_now, each link's members on
  // one edge and at one block, which is a point from point_from on
  function automatic void expect_common_start(bit [7:0] starts, string check);
    for (int n = 0; n < LANES; n++) begin
      if (starts[n] && map.is_formed(n)) begin
        bit [7:0] lanes = tx_lanes_of_link(n);
        int lead = -1;
        for (int t = 0; t < LANES; t++) begin
          if (lanes[t]) begin
            lead = (lead < 0) ? t : lead;
            bench_report::expect_true(first_start_cycle[t] >= 0 && first_start_block[t] >= 0, check,
              $sformatf("tx lane %0d of the link of rx lane %0d: %0s", t, n,
                        (first_start_cycle[t] < 0) ? "no start" : "its start is at no alignment point"));
            bench_report::expect_true(first_start_cycle[t] == first_start_cycle[lead] && first_start_block[t] == first_start_block[lead], check,
              $sformatf("link of rx lane %0d: tx lane %0d starts in cycle %0d at block %0d, tx lane %0d in cycle %0d at block %0d", n,
                        lead, first_start_cycle[lead], first_start_block[lead], t, first_start_cycle[t], first_start_block[t]));
          end
        end
      end
    end
  endfunction

  always @(posedge tx_clk) begin
    tx_cycle <= tx_cycle + 1;
    for (int t = 0; t < LANES; t++) begin
      if (previous_idle[t] && !tx_idle[t]) begin
        first_word[t] = (start_count[t] == 0) ? tx_data[t] : first_word[t];
        if (first_start_cycle[t] < 0) begin
          first_start_cycle[t] = tx_cycle;
          first_start_block[t] = -2;
        end
        start_count[t]++;
        start_words[t] = (start_check != "") ? 0 : -1;
      end
      if (start_words[t] >= 0 && (tx_idle[t] || start_words[t] == 5)) begin
        judge_start(t);
        start_words[t] = -1;
      end else if (start_words[t] >= 0) begin
        start_bits[t][32 * start_words[t] +: 32] = tx_data[t];
        start_words[t]++;
      end
    end
    seen_start |= previous_idle & ~tx_idle;
    previous_idle <= tx_idle;
    tx_reset_cycles <= tx_rst_n ? 0 : tx_reset_cycles + 1;
    if (checking) begin
      if (!$isunknown(tx_idle) && $isunknown({tx_data[0], tx_data[1], tx_data[2], tx_data[3],
                                                tx_data[4], tx_data[5], tx_data[6], tx_data[7]}) && !unknown_reported) begin
        bench_report::fail("unknown output", "tx_data holds X or Z bits");
        unknown_reported = 1'b1;
      end
      if ($isunknown(tx_idle) && !unknown_reported) begin
        bench_report::fail("unknown output", $sformatf("tx_idle %b after reset", tx_idle));
        unknown_reported = 1'b1;
      end
      for (int t = 0; t < LANES; t++) begin
        if (debug_tx[t]) begin
          $display("%0.1f tx %0d idle %0d data %08h", $realtime, t, tx_idle[t], tx_data[t]);
        end
        monitor[t].sample(tx_data[t], tx_idle[t], tx_cycle);
        if (monitor[t].source == null && (!tx_idle[t] || tx_data[t] != 0) && !unused_reported[t]) begin
          bench_report::fail("unused transmit lane", $sformatf("tx lane %0d, which no formed link selects, leaves idle", t));
          unused_reported[t] = 1'b1;
        end
      end
      if (lockstep_idle) begin
        check_lockstep_idle();
      end
      if (tx_reset_cycles > 4) begin
        for (int t = 0; t < LANES; t++) begin
          if (!tx_idle[t] || tx_data[t] != 0) begin
            bench_report::fail("transmit reset", $sformatf("tx lane %0d sends %08h, idle %0d, while tx_rst_n is low",
                                                         t, tx_data[t], tx_idle[t]));
          end
        end
      end
    end
  end

  // outputs in every cycle

  // Edges of each clock pin are counted from the last fall and the last rise of its reset pin. A
  // falling pin clears the synchronizer at once and passes three pipeline stages, so the logic
  // takes the reset on the 4th edge and its outputs read reset values from the 5th. The logic
  // first acts out of reset on the 6th edge after the rise, and the value sampled on that edge is
  // still the reset value.
  localparam int REACH_EDGES = 4;
  localparam int RELEASE_EDGES = 6;
  localparam int RING_DELAY = 18;

  class reset_edges;
    int since_fall = 0;
    int since_rise = 0;
    bit low = 1'b1;
    bit fell = 1'b0;

    function void edge_seen(bit pin);
      fell = low == 1'b0 && pin == 1'b0;
      if (!pin) begin
        since_fall = fell ? 1 : since_fall + 1;
        since_rise = 0;
      end else begin
        since_fall++;
        since_rise++;
      end
      low = !pin;
    endfunction

    // the output sampled on this edge must hold its reset value
    function bit holds_reset(int reach);
      return since_fall > reach && (low || since_rise <= RELEASE_EDGES);
    endfunction

    // the output sampled on this edge may still come from before the reset
    function bit reaching(int reach);
      return since_fall <= reach;
    endfunction
  endclass

  reset_edges core_edges = new();
  reset_edges tx_edges = new();
  reset_edges ring_edges = new();
  bit window_reported = 1'b0;
  bit [LANES-1:0] idle_data_reported = '0;
  bit tx_reset_acted = 1'b0;

  always @(posedge core_clk_pin) begin
    core_edges.edge_seen(core_rst_n);
    if (!scan_mode && core_edges.holds_reset(REACH_EDGES)) begin
      if ({mgmt_link_idle, mgmt_link_training, mgmt_link_rate, mgmt_eq_phase, mgmt_lane_lock, mgmt_skew_error} != '0) begin
        bench_report::fail("core reset outputs", $sformatf("mgmt_ outputs set %0d edges after core_rst_n fell, %0d after it rose: idle %02h training %02h rate %06h eq %04h lock %02h skew %02h",
                                                           core_edges.since_fall, core_edges.since_rise, mgmt_link_idle, mgmt_link_training,
                                                           mgmt_link_rate, mgmt_eq_phase, mgmt_lane_lock, mgmt_skew_error));
      end else if (!core_edges.low && core_edges.since_rise == RELEASE_EDGES) begin
        bench_report::pass_check();
      end
    end
  end

  always @(posedge tx_clk_pin) begin
    tx_edges.edge_seen(tx_rst_n);
    if (!scan_mode) begin
      if (tx_edges.holds_reset(REACH_EDGES)) begin
        if (tx_idle != '1 || {tx_data[0], tx_data[1], tx_data[2], tx_data[3], tx_data[4], tx_data[5], tx_data[6], tx_data[7]} != '0) begin
          if (!window_reported) begin
            bench_report::fail("transmit reset outputs", $sformatf("tx_idle %02h or tx_data set %0d edges after tx_rst_n fell, %0d after it rose",
                                                                   tx_idle, tx_edges.since_fall, tx_edges.since_rise));
            window_reported = 1'b1;
          end
        end else if (!tx_edges.low && tx_edges.since_rise == RELEASE_EDGES) begin
          bench_report::pass_check();
          window_reported = 1'b0;
        end
      end

      // Zero data with tx_idle high, on every lane whether a link selects it or not. A gate-level
      // run may start every register at any value, so nothing is judged before a reset has acted.
      if (tx_edges.holds_reset(REACH_EDGES)) begin
        tx_reset_acted = 1'b1;
      end
      for (int t = 0; t < LANES; t++) begin
        if (tx_reset_acted && tx_idle[t] === 1'b1 && tx_data[t] !== '0 && !idle_data_reported[t]) begin
          bench_report::fail("idle data on every lane", $sformatf("tx lane %0d sends %08h with tx_idle high", t, tx_data[t]));
          idle_data_reported[t] = 1'b1;
        end
      end
    end
  end

  // Link bits of a lane that starts no formed link read 0 in every cycle once the map written over
  // the ring and the map the checkers were built from agree. Any other write of the map clears the
  // agreement until the next configuration.
  bit map_written = 1'b0;
  bit map_resolved = 1'b0;
  bit map_settled = 1'b0;
  bit [7:0] written_map [10];
  bit [7:0] resolved_map [10];
  bit [7:0] settled_formed = '0;
  bit unformed_reported = 1'b0;

  function automatic void map_snapshot(ref bit [7:0] snapshot [10]);
    snapshot[0] = map.start | 8'h01;
    snapshot[1] = map.reverse;
    for (int n = 0; n < LANES; n++) begin
      snapshot[2 + n] = 8'(map.dest[n]);
    end
  endfunction

  function automatic void map_unknown();
    map_written = 1'b0;
    map_settled = 1'b0;
  endfunction

  function automatic void map_update();
    map_settled = map_written && map_resolved && written_map == resolved_map;
    for (int n = 0; n < LANES; n++) begin
      settled_formed[n] = map.is_formed(n);
    end
  endfunction

  always @(negedge ring_rst_n) begin
    map_unknown();
  end

  always @(posedge core_clk_pin) begin
    if (!scan_mode && map_settled && !core_edges.holds_reset(REACH_EDGES) && !core_edges.reaching(REACH_EDGES)) begin
      for (int n = 0; n < LANES; n++) begin
        if (!settled_formed[n]) begin
          if ({mgmt_link_idle[n], mgmt_link_training[n], mgmt_link_rate[3*n +: 3], mgmt_eq_phase[2*n +: 2], mgmt_skew_error[n]} != '0) begin
            if (!unformed_reported) begin
              bench_report::fail("unformed link status", $sformatf("no formed link starts at lane %0d but idle %0d training %0d rate %0d eq %0d skew %0d",
                                                                 n, mgmt_link_idle[n], mgmt_link_training[n], mgmt_link_rate[3*n +: 3],
                                                                 mgmt_eq_phase[2*n +: 2], mgmt_skew_error[n]));
              unformed_reported = 1'b1;
            end
          end
        end
      end
    end
  end

  // The exit frame marker repeats the entry marker 18 edges later for every byte that the ring
  // takes. After a release a frame is taken when its first byte is sampled on the 6th edge or
  // later after a low cycle, and a frame inside the ring when the reset is asserted is lost. Bytes
  // that leave before the reset reaches the exit register are not judged. Between frames the
  // exit data byte has no specified value and is not compared.
  int ring_expected [$];
  bit ring_entry_taken = 1'b0;
  bit ring_entry_last = 1'b0;
  bit ring_frame_reported = 1'b0;

  always @(posedge ring_clk_pin) begin
    int expected;
    ring_edges.edge_seen(ring_rst_n);
    if (ring_edges.fell) begin
      foreach (ring_expected[i]) begin
        ring_expected[i] = (i + 1 <= REACH_EDGES) ? -1 : 0;
      end
    end
    expected = (ring_expected.size() == RING_DELAY) ? ring_expected.pop_front() : -1;
    if (ring_edges.reaching(REACH_EDGES) && ring_edges.low) begin
      expected = -1;
    end
    if (ring_edges.holds_reset(REACH_EDGES)) begin
      expected = 0;
    end
    if (!scan_mode && expected >= 0) begin
      if (ring_out_frame !== expected[0]) begin
        if (!ring_frame_reported) begin
          bench_report::fail("ring exit frame", $sformatf("ring_out_frame %b where the entry %0d edges before gives %0d (%0d edges after ring_rst_n rose)",
                                                         ring_out_frame, RING_DELAY, expected, ring_edges.since_rise));
          ring_frame_reported = 1'b1;
        end
      end else if (expected == 1) begin
        bench_report::pass_check();
        ring_frame_reported = 1'b0;
      end
    end

    // entry sampled on this edge
    if (ring_edges.low || ring_edges.since_rise < RELEASE_EDGES) begin
      ring_entry_taken = 1'b0;
    end else if (ring_in_frame && !ring_entry_last) begin
      ring_entry_taken = 1'b1;
    end else if (!ring_in_frame) begin
      ring_entry_taken = 1'b0;
    end
    ring_entry_last = ring_in_frame;
    ring_expected.push_back((ring_in_frame && ring_entry_taken) ? 1 : 0);
  end

  // register ring master

  class ring_frame;
    int station = 0;
    bit write = 1'b0;
    int address = 0;
    bit [7:0] data = '0;
    bit [7:0] status = '0;
    bit [7:0] reply [4] = '{default: '0};
    bit done = 1'b0;
    bit discard = 1'b0;
    int gap_before = 0;
    longint entered = 0;
    realtime entry_time = 0.0;
    longint left = 0;
  endclass

  ring_frame ring_sending [$];
  ring_frame ring_waiting [$];
  ring_frame ring_current;
  bit [7:0] ring_bytes [4] = '{default: '0};
  int ring_byte = 0;
  int ring_gap = 0;
  bit [7:0] ring_collect [4] = '{default: '0};
  int ring_collected = 0;

  // frames follow one another with ring_gap_cycles low cycles between them
  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (ring_byte == 0 && ring_gap == 0 && ring_sending.size() > 0) begin
      if (ring_sending[0].gap_before > 0) begin
        ring_gap = ring_sending[0].gap_before;
        ring_sending[0].gap_before = 0;
      end
    end
    if (ring_byte == 0 && ring_gap == 0 && ring_sending.size() > 0) begin
      ring_current = ring_sending.pop_front();
      ring_current.entered = ring_cycle + 1;
      ring_current.entry_time = $realtime + ring_period;
      if (!ring_current.discard) begin
        ring_waiting.push_back(ring_current);
      end
      ring_bytes[0] = 8'(ring_current.station);
      ring_bytes[1] = {ring_current.write, 7'(ring_current.address)};
      ring_bytes[2] = ring_current.data;
      ring_bytes[3] = ring_current.status;
      ring_in_frame <= 1'b1;
      ring_in_data <= ring_bytes[0];
      ring_byte = 1;
    end else if (ring_byte > 0) begin
      ring_in_frame <= 1'b1;
      ring_in_data <= ring_bytes[ring_byte];
      ring_byte = (ring_byte == 3) ? 0 : ring_byte + 1;
      ring_gap = (ring_byte == 0) ? ring_gap_cycles : 0;
    end else begin
      ring_in_frame <= 1'b0;
      ring_in_data <= 8'h00;
      if (ring_gap > 0) begin
        ring_gap--;
      end
    end
  end

  always @(posedge ring_clk) begin
    if (debug_ring && (ring_out_frame || ring_in_frame)) begin
      $display("%0.1f ring in %b %02h out %b %02h", $realtime, ring_in_frame, ring_in_data, ring_out_frame, ring_out_data);
    end
    if (checking_ring) begin
      if (ring_out_frame) begin
        ring_collect[ring_collected % 4] = ring_out_data;
        ring_collected++;
        if (ring_collected % 4 == 0) begin
          ring_returned();
        end
      end else begin
        if (ring_collected % 4 != 0) begin
          bench_report::fail("ring frame", $sformatf("frame of %0d bytes at the ring exit", ring_collected % 4));
        end
        ring_collected = 0;
      end
    end
  end

  function automatic void ring_returned();
    ring_frame frame;
    bit taken = 1'b0;
    longint latency = ring_cycle - 3;
    if (ring_waiting.size() == 0) begin
      bench_report::fail("ring frame", "frame at the ring exit with none outstanding");
      return;
    end
    frame = ring_waiting.pop_front();
    frame.reply = ring_collect;
    frame.done = 1'b1;
    frame.left = ring_cycle - 3;
    taken = (frame.station < STATIONS);
    bench_report::expect_true(frame.left - frame.entered == 18, "ring latency",
      $sformatf("station %0d frame leaves %0d ring_clk cycles after it entered", frame.station, frame.left - frame.entered));
    bench_report::expect_true(ring_collect[0] == 8'(frame.station - STATIONS), "ring address",
      $sformatf("station %0d frame leaves with address byte %02h", frame.station, ring_collect[0]));
    bench_report::expect_true(ring_collect[1] == {frame.write, 7'(frame.address)}, "ring command",
      $sformatf("station %0d command byte %02h comes back as %02h", frame.station, {frame.write, 7'(frame.address)}, ring_collect[1]));
    bench_report::expect_true(ring_collect[3] == {frame.status[7:1], taken}, "ring status",
      $sformatf("station %0d register %02h: status %02h entered and %02h left", frame.station, frame.address,
                frame.status, ring_collect[3]));
    if (frame.write || !taken) begin
      bench_report::expect_true(ring_collect[2] == frame.data, "ring data",
        $sformatf("station %0d register %02h data %02h comes back as %02h", frame.station, frame.address, frame.data, ring_collect[2]));
    end
  endfunction

  function automatic ring_frame ring_post(int station, bit write, int address, bit [7:0] data);
    ring_frame frame = new();
    frame.station = station;
    frame.write = write;
    frame.address = address;
    frame.data = data;
    if (station == 0 && write && address <= 8'h09) begin
      map_unknown();
    end
    ring_sending.push_back(frame);
    return frame;
  endfunction

  task automatic ring_wait(ring_frame frame);
    realtime limit = $realtime + 3000.0;
    while (!frame.done && $realtime < limit) begin
      @(posedge ring_clk);
    end
    if (!frame.done) begin
      bench_report::fail("ring frame", $sformatf("frame to station %0d register %02h never returns", frame.station, frame.address));
      ring_sending.delete();
      ring_waiting.delete();
    end
  endtask

  task automatic ring_write(int station, int address, bit [7:0] value);
    ring_frame frame = ring_post(station, 1'b1, address, value);
    ring_wait(frame);
  endtask

  task automatic ring_read(int station, int address, output bit [7:0] value);
    ring_frame frame = ring_post(station, 1'b0, address, 8'h00);
    ring_wait(frame);
    value = frame.reply[2];
  endtask

  task automatic ring_expect(int station, int address, bit [7:0] mask, bit [7:0] value, string check);
    bit [7:0] read_value = '0;
    ring_read(station, address, read_value);
    bench_report::expect_true((read_value & mask) == (value & mask), check,
      $sformatf("station %0d register %02h reads %02h, expected %02h under mask %02h", station, address, read_value, value, mask));
  endtask

  // reads posted back to back, judged together once the last returns
  class ring_expectation;
    ring_frame frame;
    bit [7:0] mask;
    bit [7:0] value;
    string check;
  endclass

  ring_expectation expectations [$];

  function automatic void ring_check(int station, int address, bit [7:0] mask, bit [7:0] value, string check);
    ring_expectation item = new();
    item.frame = ring_post(station, 1'b0, address, 8'h00);
    item.mask = mask;
    item.value = value;
    item.check = check;
    expectations.push_back(item);
  endfunction

  task automatic ring_check_all();
    ring_drain();
    foreach (expectations[i]) begin
      ring_expectation item = expectations[i];
      bit [7:0] read_value = item.frame.reply[2];
      bench_report::expect_true(item.frame.done && (read_value & item.mask) == (item.value & item.mask), item.check,
        $sformatf("station %0d register %02h reads %02h, expected %02h under mask %02h",
                  item.frame.station, item.frame.address, read_value, item.value, item.mask));
    end
    expectations.delete();
  endtask

  task automatic ring_drain();
    ring_frame last;
    if (ring_sending.size() > 0) begin
      last = ring_sending[$];
    end else if (ring_waiting.size() > 0) begin
      last = ring_waiting[$];
    end
    if (last != null) begin
      ring_wait(last);
    end
  endtask

  // configuration through the ring

  // registers as last written, so that only changes are written again
  int written [STATIONS][16] = '{default: '{default: 0}};

  function automatic void ring_post_change(int station, int address, bit [7:0] value);
    if (written[station][address] != int'(value)) begin
      void'(ring_post(station, 1'b1, address, value));
      written[station][address] = value;
    end
  endfunction

  function automatic void forget_written();
    for (int station = 0; station < STATIONS; station++) begin
      for (int address = 0; address < 16; address++) begin
        written[station][address] = -1;
      end
    end
  endfunction

  // after a ring reset every register holds its reset value
  function automatic void reset_written();
    forget_written();
    written[0][8'h00] = 8'h01;
    written[0][8'h01] = 8'h00;
    for (int n = 0; n < LANES; n++) begin
      written[0][8'h02 + n] = n;
      written[n + 1][8'h00] = 8'h00;
      written[n + 1][8'h01] = 8'h02;
    end
    written[0][8'h0A] = 8'h01;
  endfunction

  task automatic configure(bit with_lanes);
    ring_post_change(0, 8'h00, map.start | 8'h01);
    ring_post_change(0, 8'h01, map.reverse);
    for (int n = 0; n < LANES; n++) begin
      ring_post_change(0, 8'h02 + n, 8'(map.dest[n]));
    end
    ring_post_change(0, 8'h0A, {7'h0, retimer_rules::rewrite_enable});
    if (with_lanes) begin
      for (int n = 0; n < LANES; n++) begin
        ring_post_change(n + 1, 8'h00, 8'(lane_number[n]));
        ring_post_change(n + 1, 8'h01, polarity_setting[n]);
      end
    end
    ring_drain();
    #100;
    map_snapshot(written_map);
    map_written = 1'b1;
    map_update();
  endtask

  // links, sources and checkers from the lane map; every lane starts quiet

  task automatic build_links(bit training_start);
    map.resolve();
    map_snapshot(resolved_map);
    map_resolved = 1'b1;
    map_update();
    for (int n = 0; n < LANES; n++) begin
      links[n] = null;
      groups[n] = null;
      point_from[n] = 0;
    end
    for (int n = 0; n < LANES; n++) begin
      if (map.is_start(n)) begin
        links[n] = new(n, map.link_width[n]);
        groups[n] = new();
        groups[n].name = $sformatf("link of rx lane %0d", n);
        links[n].add_wake_sequence(training_start);
      end
    end
    for (int n = 0; n < LANES; n++) begin
      source[n] = new(n, lane_number[n], links[map.link_first[n]]);
      source[n].quiet = 1'b1;
      source[n].trace = debug_rx[n];
    end
    for (int t = 0; t < LANES; t++) begin
      int r = map.rx_of_tx[t];
      if (r >= 0) begin
        monitor[t].attach(source[r], groups[map.link_first[r]]);
      end else begin
        monitor[t].attach(null, null);
      end
    end
    mark_delivery();
    unused_reported = '0;
  endtask

  // power-up: core, transmit and ring out of reset with the receive clocks stopped

  task automatic power_up();
    for (int n = 0; n < LANES; n++) begin
      rx_running[n] = 1'b0;
      rx_rst_n[n] = 1'b0;
    end
    core_running = 1'b1;
    tx_running = 1'b1;
    ring_running = 1'b1;
    #60;
    fork
      begin
        #(core_period * $urandom_range(999, 0) / 1000.0);
        core_rst_n = 1'b1;
      end
      begin
        #(tx_period * $urandom_range(999, 0) / 1000.0);
        tx_rst_n = 1'b1;
      end
      begin
        #(ring_period * $urandom_range(999, 0) / 1000.0);
        ring_rst_n = 1'b1;
      end
    join
    checking_ring = 1'b1;
    repeat (6) @(posedge ring_clk);
  endtask

  task automatic wake_lanes(bit [7:0] lanes);
    for (int n = 0; n < LANES; n++) begin
      if (lanes[n]) begin
        wake_request[n] = 1'b1;
      end
    end
  endtask

  task automatic wait_lanes_idle(bit [7:0] lanes, real limit_ns);
    realtime limit = $realtime + limit_ns;
    bit all_idle = 1'b0;
    while (!all_idle && $realtime < limit) begin
      all_idle = 1'b1;
      for (int n = 0; n < LANES; n++) begin
        if (lanes[n] && !lane_idle[n]) begin
          all_idle = 1'b0;
        end
      end
      #10;
    end
    if (!all_idle) begin
      bench_report::fail("bench", "receive lanes never reached electrical idle");
    end
  endtask

  // every mapped transmit lane has delivered blocks since the last mark
  int delivery_base [LANES] = '{default: 0};

  function automatic void mark_delivery();
    for (int t = 0; t < LANES; t++) begin
      delivery_base[t] = monitor[t].delivered;
    end
  endfunction

  task automatic wait_delivery(int blocks, real limit_ns);
    realtime limit = $realtime + limit_ns;
    bit ready = 1'b0;
    while (!ready && $realtime < limit) begin
      ready = 1'b1;
      for (int t = 0; t < LANES; t++) begin
        if (monitor[t].source != null) begin
          if (monitor[t].delivered - delivery_base[t] < blocks) begin
            ready = 1'b0;
          end
        end
      end
      #10;
    end
    for (int t = 0; t < LANES; t++) begin
      if (monitor[t].source == null) begin
        continue;
      end
      if (monitor[t].delivered - delivery_base[t] < blocks) begin
        bench_report::fail("no traffic", $sformatf("tx lane %0d delivered %0d blocks in %0.0f ns", t,
                                                 monitor[t].delivered - delivery_base[t], limit_ns));
      end
    end
  endtask

  // +period_ns names the first clock of the design, core_clk
  task automatic set_all_periods(real rx, real core, real tx);
    for (int n = 0; n < LANES; n++) begin
      rx_period[n] = rx;
    end
    core_period = (period_argument > 0.0) ? period_argument : core;
    tx_period = tx;
  endtask

  function automatic bit [7:0] tx_lanes_of_link(int first);
    bit [7:0] lanes = '0;
    for (int n = first; n < first + map.link_width[first]; n++) begin
      if (map.tx_of_rx[n] >= 0) begin
        lanes[map.tx_of_rx[n]] = 1'b1;
      end
    end
    return lanes;
  endfunction

  // a disturbance of the links that start at the marked lanes: blocks in flight and up to the
  // recovery may be lost, and the transmit output is not judged until an exact block arrives
  function automatic void disturb(bit [7:0] starts);
    for (int n = 0; n < LANES; n++) begin
      if (starts[n] && links[n] != null) begin
        links[n].start_losing(60);
        for (int t = 0; t < LANES; t++) begin
          if (tx_lanes_of_link(n)[t]) begin
            monitor[t].tolerate = 1'b1;
          end
        end
      end
    end
  endfunction

  // EIEOS after gap blocks; the last one ends the lose window. A re-form has no stated duration, so
  // runs give it two: the first may fall inside the drain, the second is exact
  function automatic void recover(bit [7:0] starts, int gap, bit last);
    for (int n = 0; n < LANES; n++) begin
      if (starts[n] && links[n] != null) begin
        if (last) begin
          links[n].add_recovery(gap);
        end else begin
          links[n].add_data(gap);
          links[n].add_kind(KIND_EIEOS);
        end
      end
    end
  endfunction

  function automatic void strict(bit [7:0] starts);
    for (int n = 0; n < LANES; n++) begin
      if (starts[n] && links[n] != null) begin
        links[n].stop_losing();
        for (int t = 0; t < LANES; t++) begin
          if (tx_lanes_of_link(n)[t]) begin
            monitor[t].tolerate = 1'b0;
          end
        end
      end
    end
  endfunction

  // every checker has seen every block that must arrive and was sent drain_ns before the end
  task automatic finish_checks(real drain_ns);
    longint sent [LANES] = '{default: 0};
    for (int n = 0; n < LANES; n++) begin
      sent[n] = (source[n] != null) ? source[n].next_bit : 0;
    end
    #(drain_ns);
    for (int t = 0; t < LANES; t++) begin
      if (monitor[t].source != null) begin
        monitor[t].check_complete(sent[monitor[t].source.lane]);
      end
    end
  endtask

  task automatic idle_links(bit [7:0] lanes);
    for (int n = 0; n < LANES; n++) begin
      if (map.is_start(n) && lanes[n]) begin
        links[n].add_eios_idle();
      end
    end
    wait_lanes_idle(lanes, 3000.0);
  endtask

  task automatic expect_lock(bit [7:0] lanes, string when);
    bench_report::expect_true((mgmt_lane_lock & lanes) == lanes, "lane lock",
      $sformatf("mgmt_lane_lock %02h %s", mgmt_lane_lock, when));
  endtask

  // training is cleared by the first data block after the SDS
  task automatic expect_link_status(string when);
    for (int n = 0; n < LANES; n++) begin
      if (map.is_formed(n)) begin
        bench_report::expect_true(mgmt_link_training[n] == 1'b0 && mgmt_link_idle[n] == 1'b0, "link status",
          $sformatf("link %0d training %0d idle %0d %s", n, mgmt_link_training[n], mgmt_link_idle[n], when));
      end else begin
        bench_report::expect_true(mgmt_link_training[n] == 1'b0 && mgmt_link_idle[n] == 1'b0 && mgmt_skew_error[n] == 1'b0,
          "link status", $sformatf("no formed link starts at lane %0d but its status bits are set %s", n, when));
      end
    end
  endtask

  task automatic report_lanes();
    for (int t = 0; t < LANES; t++) begin
      if (monitor[t].source != null) begin
        $display("  tx lane %0d from rx lane %0d: %0d blocks, %0d SKP words added, %0d dropped, %0d restarts",
                 t, monitor[t].source.lane, monitor[t].delivered, monitor[t].skp_added, monitor[t].skp_dropped, monitor[t].relocks);
      end
    end
  endtask

  task automatic bring_up(bit training_start);
    power_up();
    configure(1'b1);
    build_links(training_start);
    checking = 1'b1;
    wake_lanes(8'hFF);
  endtask

  // skew that the deskew tolerates at the pins, from the specification's derivation
  localparam int SKEW_LIMIT_NS = 28;
  localparam int SKEW_ALWAYS_NS = 37;

  // sustained x8 workload, every receive clock and tx_clk at 1.000 GHz, core at 1.0625 GHz (DR-02);
  // it also gives the switching activity for power
  task automatic run_workload();
    real window_ns = 2000.0;
    realtime from_time = 0.0;
    realtime to_time = 0.0;
    int ok = 0;
    int total = 0;
    real figure = 0.0;
    set_all_periods(1.000, 0.941, 1.000);
    map.start = 8'h01;
    bring_up(1'b0);
    links[0].skp_interval = 128;
    wait_delivery(20, 3000.0);
    lockstep_idle = 1'b1;
    expect_lock(8'hFF, "under traffic");
    expect_link_status("under traffic");
    #200;
    for (int t = 0; t < LANES; t++) begin
      monitor[t].measure_throughput = 1'b1;
    end
    from_time = $realtime;
    #(window_ns);
    to_time = $realtime;
    finish_checks(300.0);
    for (int n = 0; n < LANES; n++) begin
      int lane_total = 0;
      ok += source[n].words_ok_between(from_time, to_time, lane_total);
      total += lane_total;
    end
    figure = ok / (to_time - from_time);
    report_lanes();
    $display("  %0d of %0d received words reach the transmit ports unchanged in %0.0f ns", ok, total, to_time - from_time);
    $display("FIGURE words_per_ns %0.4f", figure);
    bench_report::expect_true(figure >= 7.99, "throughput", $sformatf("%0.4f words per ns, below 7.99", figure));
  endtask

  // every width with reversal and a non-identity x1 map, bit-exact at the transmit pins (DR-01);
  // every clock at the period of the design's constraints
  task automatic run_links();
    set_all_periods(0.995, 0.941, 1.000);
    power_up();
    for (int step = 0; step < 7; step++) begin
      case (step)
        0: begin
          map.start = 8'h01;
          map.reverse = 8'h01;
          map.dest = '{0, 1, 2, 3, 4, 5, 6, 7};
        end
        1: begin
          map.start = 8'h11;
          map.reverse = 8'h01;
          map.dest = '{4, 1, 2, 3, 0, 5, 6, 7};
        end
        2: begin
          map.start = 8'h55;
          map.reverse = 8'h11;
          map.dest = '{6, 1, 0, 3, 2, 5, 4, 7};
        end
        3: begin
          // x1 links, receive lane 2 to transmit lane 5
          map.start = 8'hFF;
          map.reverse = 8'h00;
          map.dest = '{3, 0, 5, 7, 1, 2, 4, 6};
        end
        4: begin
          map.start = 8'hD1;
          map.reverse = 8'h10;
          map.dest = '{4, 1, 2, 3, 0, 5, 3, 2};
        end
        5: begin
          // receive lane 5 claims transmit lane 0 of the x4 at lane 0, and the x2 at lane 6 an odd destination
          map.start = 8'h71;
          map.reverse = 8'h00;
          map.dest = '{0, 1, 2, 3, 4, 0, 7, 7};
        end
        default: begin
          // x3 and x5: neither is formed and every transmit lane stays idle
          map.start = 8'h09;
          map.reverse = 8'h00;
          map.dest = '{0, 1, 2, 3, 4, 5, 6, 7};
        end
      endcase
      map.resolve();
      $display("  lane map%s", map.describe());
      configure(step == 0);
      build_links(step == 3);
      checking = 1'b1;
      wake_lanes(8'hFF);
      if (step < 6) begin
        wait_delivery(20, 3000.0);
        #100;
      end else begin
        #500;
      end
      expect_lock(8'hFF, "under traffic");
      expect_link_status("under traffic");
      idle_links(8'hFF);
      // the x1 links trained with TS that offer every rate but ask for no change
      #100;
      bench_report::expect_true(mgmt_link_rate == '0, "rate", $sformatf("mgmt_link_rate %06h after EIOS without a speed change", mgmt_link_rate));
      finish_checks(150.0);
      report_lanes();
    end
  endtask

  // receive clocks 5,000 ppm fast on one link and 5,000 ppm slow on the other, SKP add and drop
  // on every member in the same cycle (DR-05); the 2-cycle SKP loop itself (DR-18) is inside the
  // design and is measured by the project's latency bench
  task automatic run_sris();
    int added [2] = '{default: 0};
    int dropped [2] = '{default: 0};
    set_all_periods(1.000, 0.941, 1.000);
    for (int n = 0; n < 4; n++) begin
      rx_period[n] = 0.995;
      rx_period[n + 4] = 1.005;
    end
    map.start = 8'h11;
    map.dest = '{4, 1, 2, 3, 0, 5, 6, 7};
    power_up();
    configure(1'b1);
    build_links(1'b0);
    links[0].skp_interval = 24;
    links[4].skp_interval = 24;
    checking = 1'b1;
    wake_lanes(8'hFF);
    wait_delivery(20, 3000.0);
    lockstep_idle = 1'b1;
    #2400;
    finish_checks(200.0);
    report_lanes();
    for (int side = 0; side < 2; side++) begin
      for (int n = 4 * side; n < 4 * side + 4; n++) begin
        added[side] += monitor[map.tx_of_rx[n]].skp_added;
        dropped[side] += monitor[map.tx_of_rx[n]].skp_dropped;
      end
    end
    // 2,500 ns at 5,000 ppm is 12 words on every lane, and the first 4 stay within the marks
    bench_report::expect_true(dropped[0] >= 4 * 6 && added[0] <= 4 * 2, "SKP drop",
      $sformatf("fast link: %0d words dropped and %0d added over its four lanes", dropped[0], added[0]));
    bench_report::expect_true(added[1] >= 4 * 6 && dropped[1] <= 4 * 2, "SKP add",
      $sformatf("slow link: %0d words added and %0d dropped over its four lanes", added[1], dropped[1]));
  endtask

  // lane-to-lane skew: 5 to 20 words through a TS1 to TS2 change (DR-10), then the tolerated
  // 28 ns and 37 ns, from which the error is always raised (DR-04)
  task automatic run_skew();
    training_fields fields = new();
    bit [7:0] status = '0;
    set_all_periods(0.995, 0.941, 1.000);
    map.start = 8'h01;
    for (int n = 0; n < LANES; n++) begin
      phy_skew_bits[n] = 32 * $urandom_range(20, 5) + $urandom_range(31, 0);
    end
    power_up();
    configure(1'b1);
    build_links(1'b1);

    // the last lane rejoins up to 15 words after the first, and its re-form must end before the
    // block after the second EIEOS
    links[0].wake_gap = 36;
    links[0].script.delete();
    links[0].add_wake_sequence(1'b1);
    links[0].add_training(KIND_TS1, 16, fields);
    links[0].add_training(KIND_TS2, 16, fields);
    links[0].add_kind(KIND_OTHER);
    checking = 1'b1;
    wake_lanes(8'hFF);
    wait_delivery(40, 3000.0);
    #150;
    bench_report::expect_true(mgmt_skew_error[0] == 1'b0, "skew flag", "raised at 5 to 20 words of skew");
    idle_links(8'hFF);
    finish_checks(150.0);
    report_lanes();

    // every receive clock in phase, so the skew is exactly the words that lane 7 sends late
    rx_phase_random = 1'b0;
    for (int n = 0; n < LANES; n++) begin
      phy_skew_bits[n] = 0;
      phy_wake_delay[n] = 0;
      phy_late_lock[n] = 0;
      phy_reset_hold[n] = 16;
    end
    phy_skew_bits[7] = int'(32.0 * SKEW_LIMIT_NS / rx_period[7]);
    links[0].wake_gap = 24 + SKEW_LIMIT_NS / 4 + 4;
    links[0].add_wake_sequence(1'b0);
    mark_delivery();
    wake_lanes(8'hFF);
    wait_delivery(40, 3000.0);
    #150;
    $display("  lane 7 late by %0d words: mgmt_skew_error %02h", phy_skew_bits[7] / 32, mgmt_skew_error);
    bench_report::expect_true(mgmt_skew_error[0] == 1'b0, "skew flag", $sformatf("raised at %0d ns of skew", SKEW_LIMIT_NS));
    idle_links(8'hFF);
    finish_checks(150.0);

    // beyond: the flag must rise and stay up while the link cannot align; the output is not judged.
    // The PHY adds the skew afresh at every wake
    phy_skew_bits[7] = int'(32.0 * (SKEW_ALWAYS_NS + 1) / rx_period[7]);
    links[0].add_wake_sequence(1'b0);
    disturb(8'h01);
    links[0].losing = 1'b1;
    wake_lanes(8'hFF);
    #600;
    $display("  lane 7 late by %0d words: mgmt_skew_error %02h", SKEW_ALWAYS_NS + 1, mgmt_skew_error);
    bench_report::expect_true(mgmt_skew_error[0] == 1'b1, "skew flag", $sformatf("not raised at %0d ns of skew", SKEW_ALWAYS_NS + 1));
    ring_read(0, 8'h10, status);
    bench_report::expect_true(status[7] == 1'b1, "skew status", $sformatf("LINK_STATUS_0 reads %02h", status));
  endtask

  // each domain's reset alone in mid-traffic, released at a random phase, with an access in the
  // first cycle after it ends (DR-05, DR-07, DR-09)
  task automatic run_resets();
    ring_frame frame;
    ring_frame discarded;
    bit [7:0] value = '0;
    set_all_periods(0.995, 0.941, 1.000);
    map.start = 8'h11;
    map.dest = '{4, 1, 2, 3, 0, 5, 6, 7};
    power_up();
    configure(1'b1);
    build_links(1'b0);
    checking = 1'b1;
    wake_lanes(8'hFF);
    wait_delivery(20, 3000.0);
    #200;

    // receive reset of lane 2 alone: its link re-forms without it and again when it rejoins, and
    // the link of lanes 4 to 7 runs on untouched; the word in the first cycle after the release is
    // taken into the block search
    $display("  rx_rst_n_2 alone at %0.0f ns", $realtime);
    disturb(8'h01);
    @(posedge rx_clk[2]);
    #(rx_period[2] * $urandom_range(900, 100) / 1000.0);
    rx_rst_n[2] = 1'b0;
    repeat (20) @(posedge rx_clk[2]);
    #(rx_period[2] * $urandom_range(900, 100) / 1000.0);
    rx_rst_n[2] = 1'b1;
    recover(8'h01, 30, 1'b0);
    recover(8'h01, 30, 1'b1);
    #600;
    strict(8'h01);
    #150;
    expect_lock(8'hFF, "after the receive reset");

    // core reset alone: mgmt_ reads 0 and LINK_STATUS reads its reset value while it is held
    $display("  core_rst_n alone at %0.0f ns", $realtime);
    disturb(8'h11);
    @(posedge core_clk);
    #(core_period * $urandom_range(900, 100) / 1000.0);
    core_rst_n = 1'b0;
    frame = ring_post(0, 1'b0, 8'h10, 8'h00);
    repeat (40) @(posedge core_clk);
    bench_report::expect_true({mgmt_link_idle, mgmt_link_training, mgmt_link_rate, mgmt_eq_phase, mgmt_lane_lock, mgmt_skew_error} == '0,
      "core reset", "a mgmt_ output is set while core_rst_n is low");
    ring_wait(frame);
    bench_report::expect_true(frame.reply[2] == 8'h00, "core reset", $sformatf("LINK_STATUS_0 reads %02h in core reset", frame.reply[2]));
    #(core_period * $urandom_range(900, 100) / 1000.0);
    core_rst_n = 1'b1;
    @(posedge core_clk);
    bench_report::expect_true(mgmt_lane_lock == '0, "core reset", "mgmt_lane_lock set in the first cycle after core reset");
    recover(8'h11, 30, 1'b0);
    recover(8'h11, 30, 1'b1);
    #600;
    strict(8'h11);
    #150;
    expect_lock(8'hFF, "after the core reset");

    // transmit reset alone: idle and zero data while held and in the first cycles after the release
    $display("  tx_rst_n alone at %0.0f ns", $realtime);
    disturb(8'h11);
    @(posedge tx_clk);
    #(tx_period * $urandom_range(900, 100) / 1000.0);
    tx_rst_n = 1'b0;
    repeat (24) @(posedge tx_clk);
    #(tx_period * $urandom_range(900, 100) / 1000.0);
    tx_rst_n = 1'b1;
    repeat (5) begin
      @(posedge tx_clk);
      bench_report::expect_true(tx_idle == 8'hFF, "transmit reset", $sformatf("tx_idle %02h right after tx_rst_n rises", tx_idle));
    end
    recover(8'h11, 30, 1'b0);
    recover(8'h11, 30, 1'b1);
    #600;
    strict(8'h11);
    #150;

    // ring reset alone: the other domains run on with the values they took, and the traffic with
    // them. A stream of frames without gaps is cut by the reset, and the frames that go on after the
    // release without a low cycle are neither acted on nor forwarded. Each writes lane 4's own
    // LANE_NUMBER, so an early write changes nothing and a late one reads back
    $display("  ring_rst_n alone at %0.0f ns", $realtime);
    ring_drain();
    ring_gap_cycles = 0;
    for (int i = 0; i < 10; i++) begin
      discarded = ring_post(5, 1'b1, 8'h00, 8'(lane_number[4]));
      discarded.discard = 1'b1;
    end
    repeat (6) @(posedge ring_clk);
    #(ring_period * $urandom_range(900, 100) / 1000.0);
    ring_rst_n = 1'b0;
    repeat (6) @(posedge ring_clk);
    #(ring_period * $urandom_range(900, 100) / 1000.0);
    ring_rst_n = 1'b1;
    frame = ring_post(5, 1'b0, 8'h00, 8'h00);
    frame.gap_before = 1;
    ring_wait(frame);
    bench_report::expect_true(frame.reply[2] == 8'h00, "ring reset",
      $sformatf("LANE_NUMBER of lane 4 reads %02h after a cut stream of writes of %02h", frame.reply[2], lane_number[4]));

    // a frame in the first cycle after the release is discarded, and one from the 6th edge on is taken
    @(posedge ring_clk);
    #(ring_period * $urandom_range(900, 100) / 1000.0);
    ring_rst_n = 1'b0;
    repeat (6) @(posedge ring_clk);
    ring_gap_cycles = 1;
    #(ring_period * 0.2);
    discarded = ring_post(1, 1'b1, 8'h00, 8'h05);
    discarded.discard = 1'b1;
    frame = ring_post(1, 1'b0, 8'h00, 8'h00);
    @(posedge ring_clk);
    #(ring_period * $urandom_range(900, 100) / 1000.0);
    ring_rst_n = 1'b1;
    ring_wait(frame);
    ring_gap_cycles = 0;
    bench_report::expect_true(frame.reply[2] == 8'h00, "ring reset", $sformatf("LANE_NUMBER of lane 0 reads %02h after ring reset", frame.reply[2]));
    ring_expect(0, 8'h00, 8'hFF, 8'h01, "ring reset");
    ring_expect(4, 8'h00, 8'hFF, 8'h00, "ring reset");
    reset_written();
    #200;

    // the same numbers written again change nothing, and a map write re-forms every link
    for (int n = 0; n < LANES; n++) begin
      void'(ring_post(n + 1, 1'b1, 8'h00, 8'(lane_number[n])));
    end
    ring_drain();
    #300;
    disturb(8'h11);
    configure(1'b0);
    recover(8'h11, 30, 1'b0);
    recover(8'h11, 30, 1'b1);
    #600;
    strict(8'h11);
    #150;
    for (int odd = 4; odd < 8; odd++) begin
      short_skp(4, odd);
    end
    expect_lock(8'hFF, "at the end");
    finish_checks(200.0);
    report_lanes();
  endtask

  // Two x4 links in data after TS1 of equalization phase 3 on link 0, so that LINK_STATUS_0 reads
  // 0x60. The core reset alone is held 700 to 1,500 ns, and LINK_STATUS_0 read 420 to 520 ns after
  // it fell must give the core domain's reset value 0x00. After the release the links re-form
  task automatic run_core_reset_status();
    training_fields fields = new();
    ring_frame frame;
    bit [7:0] status = '0;
    realtime asserted = 0.0;
    real hold_ns = 0.0;
    set_all_periods(0.995, 0.941, 1.000);
    map.start = 8'h11;
    map.dest = '{4, 1, 2, 3, 0, 5, 6, 7};
    bring_up(1'b1);
    wait_delivery(20, 3000.0);
    fields.equalization[0] = 8'h03;
    links[0].add_training(KIND_TS1, 8, fields);
    fields.equalization[0] = 8'h00;
    links[0].add_training(KIND_TS2, 8, fields);
    links[0].add_kind(KIND_OTHER);
    links[0].add_data(4);
    #400;
    ring_read(0, 8'h10, status);
    bench_report::expect_true(status == 8'h60, "bench", $sformatf("LINK_STATUS_0 reads %02h before the core reset, 60 expected", status));

    disturb(8'h11);
    hold_ns = 700.0 + 100.0 * $urandom_range(8, 0);
    @(posedge core_clk);
    #(core_period * $urandom_range(900, 100) / 1000.0);
    core_rst_n = 1'b0;
    asserted = $realtime;
    #(420.0 + $urandom_range(100, 0));
    frame = ring_post(0, 1'b0, 8'h10, 8'h00);
    $display("  core_rst_n low for %0.0f ns, LINK_STATUS_0 read posted %0.0f ns after it fell", hold_ns, $realtime - asserted);
    ring_wait(frame);
    bench_report::expect_true(frame.reply[2] == 8'h00, "status reads in core reset",
      $sformatf("LINK_STATUS_0 reads %02h more than 400 ns into the core reset, its reset value 00 expected", frame.reply[2]));
    while ($realtime < asserted + hold_ns) begin
      @(posedge core_clk);
    end
    #(core_period * $urandom_range(900, 100) / 1000.0);
    core_rst_n = 1'b1;
    recover(8'h11, 30, 1'b0);
    recover(8'h11, 30, 1'b1);
    #600;
    strict(8'h11);
    #150;
    expect_lock(8'hFF, "after the core reset");
    finish_checks(200.0);
    report_lanes();
  endtask

  // The transmit reset alone, 50 to 1,500 ns long, on running links. After the release every link
  // must re-form: each member starts at an alignment point of its receive lane from the block that
  // the PHY sent at the release, all members of a link on one edge and at one block, and the bits
  // are exact from there. In data the next point is the block after an EIEOS 20 blocks after the
  // release, and in training a TS1 after one of the EIEOS that come every 32 TS1
  task automatic transmit_reset_round(bit [7:0] starts, bit training, string check);
    real hold_ns = 50.0 + 10.0 * $urandom_range(145, 0);
    bench_report::shown = 0;
    watch_from_now();
    disturb(starts);
    @(posedge tx_clk);
    #(tx_period * $urandom_range(900, 100) / 1000.0);
    tx_rst_n = 1'b0;
    #(hold_ns);
    tx_rst_n = 1'b1;
    $display("  tx_rst_n low for %0.0f ns, released at %0.1f ns", hold_ns, $realtime);
    for (int n = 0; n < LANES; n++) begin
      if (starts[n] && map.is_formed(n)) begin
        point_from[n] = links[n].schedule.size();
        if (training) begin
          int eieos = 0;
          foreach (links[n].script[i]) begin
            if (links[n].script[i].kind == KIND_EIEOS && eieos < 2) begin
              eieos++;
              links[n].script[i].ends_losing = (eieos == 2);
            end
          end
        end else begin
          recover(8'(1) << n, 20, 1'b1);
        end
      end
    end
    #800;
    strict(starts);
    expect_common_start(starts, check);
  endtask

  task automatic run_transmit_reset();
    training_fields fields = new();
    string check = "re-form after a transmit reset";
    set_all_periods(1.000, 0.941, 1.000);
    rx_phase_random = 1'b0;
    map.start = 8'h01;
    bring_up(1'b0);
    links[0].skp_interval = 1 << 20;
    wait_delivery(20, 3000.0);
    lockstep_idle = 1'b1;
    start_check = check;
    #200;
    for (int round = 0; round < 3; round++) begin
      transmit_reset_round(8'h01, 1'b0, check);
    end
    idle_links(8'hFF);
    finish_checks(150.0);

    // four x2 links in training, with no SDS
    map.start = 8'h55;
    map.resolve();
    $display("  lane map%s", map.describe());
    configure(1'b0);
    build_links(1'b0);
    for (int n = 0; n < LANES; n += 2) begin
      links[n].script.delete();
      links[n].losing = 1'b1;
      links[n].add_training(KIND_TS1, 28, fields);
      links[n].add_kind(KIND_EIEOS);
      links[n].add_training(KIND_TS1, 24, fields);
      links[n].add_kind(KIND_EIEOS);
      links[n].losing = 1'b0;
      for (int round = 0; round < 40; round++) begin
        links[n].add_training(KIND_TS1, 32, fields);
        links[n].add_kind(KIND_EIEOS);
      end
    end
    mark_delivery();
    wake_lanes(8'hFF);
    wait_delivery(20, 3000.0);
    #200;
    for (int round = 0; round < 2; round++) begin
      transmit_reset_round(8'h55, 1'b1, check);
    end
    bench_report::expect_true(mgmt_link_training == 8'h55, "bench", $sformatf("mgmt_link_training %02h, four links in training expected", mgmt_link_training));
    finish_checks(200.0);
    report_lanes();
  endtask

  // With x1 links, link 0 goes idle and its transmit gate closes while the others run on. Then
  // receive lane 3 loses lock, and only transmit lane 3 stops and starts again
  task automatic x1_neighbours();
    int restarts [LANES] = '{default: 0};
    int earlier [LANES] = '{default: 0};
    int next = 0;
    bit woke = 1'b0;
    for (int t = 0; t < LANES; t++) begin
      restarts[t] = monitor[t].relocks;
      earlier[t] = monitor[t].delivered;
    end

    // lane 3 loses lock and re-forms while its x1 neighbours run: every other link runs on
    disturb(8'h08);
    next = links[3].schedule.size() + links[3].script.size();
    links[3].add_data(4);
    for (int i = 0; i < 4; i++) begin
      source[3].header_errors[next + i] = 2'b11;
    end
    recover(8'h08, 30, 1'b0);
    recover(8'h08, 30, 1'b1);
    repeat (1050) @(posedge tx_clk);
    strict(8'h08);
    bench_report::expect_true(monitor[3].relocks > restarts[3], "x1 neighbours", "tx lane 3 never restarted after its receive lane lost lock");
    for (int t = 0; t < LANES; t++) begin
      if (t != 3) begin
        bench_report::expect_true(monitor[t].delivered > earlier[t] + 200 && monitor[t].relocks == restarts[t], "x1 neighbours",
          $sformatf("tx lane %0d sent %0d blocks and restarted %0d times while lane 3 was out of lock",
                    t, monitor[t].delivered - earlier[t], monitor[t].relocks - restarts[t]));
      end
    end
    #200;
    for (int t = 0; t < LANES; t++) begin
      restarts[t] = monitor[t].relocks;
    end

    // the same with link 0 idle
    links[0].add_eios_idle();
    wait_lanes_idle(8'h01, 3000.0);
    #300;
    for (int t = 0; t < LANES; t++) begin
      earlier[t] = monitor[t].delivered;
    end
    disturb(8'h08);
    next = links[3].schedule.size() + links[3].script.size();
    links[3].add_data(4);
    for (int i = 0; i < 4; i++) begin
      source[3].header_errors[next + i] = 2'b11;
    end
    recover(8'h08, 30, 1'b0);
    recover(8'h08, 30, 1'b1);
    repeat (1050) begin
      @(posedge tx_clk);
      woke |= !tx_idle[0];
    end
    strict(8'h08);
    bench_report::expect_true(monitor[3].relocks > restarts[3], "x1 neighbours", "tx lane 3 never restarted after its receive lane lost lock");
    for (int t = 1; t < LANES; t++) begin
      if (t != 3) begin
        bench_report::expect_true(monitor[t].delivered > earlier[t] + 200 && monitor[t].relocks == restarts[t], "x1 neighbours",
          $sformatf("tx lane %0d sent %0d blocks and restarted %0d times while link 0 was idle and lane 3 out of lock",
                    t, monitor[t].delivered - earlier[t], monitor[t].relocks - restarts[t]));
      end
    end
    bench_report::expect_true(!woke, "x1 neighbours", "tx lane 0 left idle while link 0 was idle");
  endtask

  // electrical idle entry and exit on every width at the PHY contract's minimum, and a PHY that
  // asserts its reset long after the link went idle (DR-08, DR-09, DR-11)
  // A core reset whose first edge finds every lane asleep with its gate closed, just after the
  // receive reset of each lane was released and before any word was written. The lanes lock while
  // it is held, so that their words meet the first cycles after the release. Words during the reset
  // are dropped and every link re-forms, so the blocks are exact again from the EIEOS of the
  // recovery, and an SDS then ends training.
  task automatic core_reset_at_wake();
    bit [7:0] idle_seen = '1;
    realtime limit = $realtime + 200.0;
    disturb(8'hFF);
    mark_delivery();
    wake_lanes(8'hFF);
    while (idle_seen != '0 && $realtime < limit) begin
      @(posedge core_clk);
      for (int n = 0; n < LANES; n++) begin
        idle_seen[n] = lane_idle[n];
      end
    end
    bench_report::expect_true(idle_seen == '0, "core reset at wake", $sformatf("receive resets %02h still low 200 ns after the wake", idle_seen));
    #(core_period * $urandom_range(900, 100) / 1000.0);
    core_rst_n = 1'b0;
    #400;
    #(core_period * $urandom_range(900, 100) / 1000.0);
    core_rst_n = 1'b1;
    recover(8'hFF, 30, 1'b0);
    recover(8'hFF, 30, 1'b1);
    #600;
    strict(8'hFF);
    expect_lock(8'hFF, "after a core reset held through the wake");
    for (int n = 0; n < LANES; n++) begin
      if (map.is_start(n)) begin
        links[n].add_kind(KIND_OTHER);
      end
    end
    mark_delivery();
    wait_delivery(20, 3000.0);
    #50;
    bench_report::expect_true((mgmt_link_idle & settled_formed) == '0, "core reset at wake",
      $sformatf("mgmt_link_idle %02h after the links re-formed", mgmt_link_idle));
  endtask

  task automatic run_idle();
    set_all_periods(0.995, 0.941, 1.000);
    power_up();
    for (int step = 0; step < 4; step++) begin
      case (step)
        0: begin
          map.start = 8'h01;
          map.dest = '{0, 1, 2, 3, 4, 5, 6, 7};
        end
        1: begin
          map.start = 8'h11;
          map.dest = '{4, 1, 2, 3, 0, 5, 6, 7};
        end
        2: begin
          map.start = 8'h55;
          map.dest = '{0, 1, 2, 3, 4, 5, 6, 7};
        end
        default: begin
          map.start = 8'hFF;
          map.dest = '{0, 1, 2, 3, 4, 5, 6, 7};
        end
      endcase
      map.reverse = 8'h00;
      for (int n = 0; n < LANES; n++) begin
        phy_clock_hold[n] = 16;
        phy_reset_hold[n] = 16;
        phy_reset_late[n] = 0;
      end
      // the PHY asserts the receive reset long after the gates closed. Lane 0 drops lock after its
      // EIOS and takes nothing from the zeros that follow, so its link stays idle and no header
      // error is counted
      phy_reset_late[0] = (step == 0) ? 200 : 0;
      phy_reset_late[3] = (step == 0) ? 200 : 0;
      phy_reset_late[6] = (step == 2) ? 200 : 0;
      map.resolve();
      $display("  lane map%s", map.describe());
      configure(step == 0);
      build_links(1'b0);
      checking = 1'b1;
      wake_lanes(8'hFF);
      wait_delivery(20, 3000.0);
      #50;
      cycles_after_eios = 0;
      locked_after_eios = 0;
      awake_after_eios = 0;
      if (step == 3) begin
        x1_neighbours();
      end
      idle_links((step == 3) ? 8'hFE : 8'hFF);
      #100;
      if (step == 0) begin
        bench_report::expect_true(cycles_after_eios > 100 && locked_after_eios == 0, "lock after EIOS",
          $sformatf("mgmt_lane_lock bit 0 set in %0d of %0d core cycles between lane 0's EIOS and its receive reset",
                    locked_after_eios, cycles_after_eios));
        bench_report::expect_true(awake_after_eios == 0, "idle after EIOS",
          $sformatf("mgmt_link_idle bit 0 clear in %0d core cycles between lane 0's EIOS and its receive reset", awake_after_eios));
        ring_expect(1, 8'h09, 8'hFF, 8'h00, "error count after EIOS");
      end
      for (int n = 0; n < LANES; n++) begin
        if (map.is_start(n)) begin
          bench_report::expect_true(mgmt_link_idle[n] == 1'b1, "link idle",
            $sformatf("mgmt_link_idle %02h with every lane in electrical idle", mgmt_link_idle));
        end
      end
      bench_report::expect_true(tx_idle == 8'hFF, "transmit idle", $sformatf("tx_idle %02h with every link idle", tx_idle));
      ring_expect(4, 8'h08, 8'h05, 8'h04, "receive idle status");

      // a core reset while every gate is closed: each transmit read side must clear, or the
      // link restarts on stale pointers after the wake
      if (step == 3) begin
        @(posedge core_clk);
        #(core_period * $urandom_range(900, 100) / 1000.0);
        core_rst_n = 1'b0;
        repeat (20) @(posedge core_clk);
        #(core_period * $urandom_range(900, 100) / 1000.0);
        core_rst_n = 1'b1;
        #150;
      end

      // wake: every block after the lock EIEOS must arrive, bit-exact with the lanes' own seeds
      for (int n = 0; n < LANES; n++) begin
        if (map.is_start(n)) begin
          links[n].add_wake_sequence(1'b0);
        end
      end
      if (step == 3) begin
        core_reset_at_wake();
      end else begin
        mark_delivery();
        wake_lanes(8'hFF);
        wait_delivery(20, 3000.0);
        #50;
      end
      expect_link_status("after wake");
      idle_links(8'hFF);
      finish_checks(150.0);
      report_lanes();
    end
  endtask

  // equalization phases, speed change and the retimer field rewrite
  task automatic run_training();
    training_fields fields = new();
    bit [7:0] status = '0;
    set_all_periods(0.995, 0.941, 1.000);
    map.start = 8'h11;
    map.dest = '{4, 1, 2, 3, 0, 5, 6, 7};

    // the tracker follows the link's first lane, here with logical number 1, and the lane with
    // logical number 0 reports another equalization phase
    lane_number[0] = 1;
    lane_number[1] = 0;
    bring_up(1'b1);
    source[1].phase_override = 0;
    wait_delivery(20, 3000.0);
    #200;
    expect_link_status("after training");

    // equalization phases 1 to 3 on the link of lanes 0 to 3, Retimer Present already set in phase 2
    for (int phase = 1; phase <= 3; phase++) begin
      fields.equalization[0] = 8'(phase);
      fields.control = (phase == 2) ? 8'h10 : 8'h00;
      links[0].add_training(KIND_TS1, 12, fields);
      #100;
      $display("  equalization phase %0d: mgmt_eq_phase %04h, training %02h", phase, mgmt_eq_phase, mgmt_link_training);
      bench_report::expect_true(mgmt_link_training[0] == 1'b1, "training status", "link 0 not training during TS1");
      bench_report::expect_true(mgmt_eq_phase[1:0] == 2'(phase), "equalization phase",
        $sformatf("mgmt_eq_phase %04h during phase %0d", mgmt_eq_phase, phase));
    end
    // TS2 carries another phase, which only a TS1 may set
    fields.equalization[0] = 8'h00;
    fields.control = 8'h00;
    links[0].add_training(KIND_TS2, 8, fields);
    links[0].add_kind(KIND_OTHER);
    #400;
    bench_report::expect_true(mgmt_link_training[0] == 1'b0, "training status", "link 0 still training after SDS and data");
    bench_report::expect_true(mgmt_eq_phase[1:0] == 2'd3, "equalization phase",
      $sformatf("mgmt_eq_phase %04h after TS2 with phase 0 followed TS1 of phase 3", mgmt_eq_phase));

    // TS2 alone sets training again
    fields.equalization[0] = 8'h01;
    links[0].add_training(KIND_TS2, 8, fields);
    #100;
    bench_report::expect_true(mgmt_link_training[0] == 1'b1, "training status", "link 0 not training during TS2");
    bench_report::expect_true(mgmt_eq_phase[1:0] == 2'd3, "equalization phase",
      $sformatf("mgmt_eq_phase %04h during TS2 of phase 1", mgmt_eq_phase));
    fields.equalization[0] = 8'h00;
    links[0].add_kind(KIND_OTHER);
    #300;
    bench_report::expect_true(mgmt_link_training[0] == 1'b0, "training status", "link 0 still training after the second SDS");

    // speed change on the link of lanes 4 to 7: TS1 without the change bit and in phase 2, TS2
    // with the change bit and another phase, then idle
    fields.rate = 8'h3E;
    fields.equalization[0] = 8'h02;
    links[4].add_training(KIND_TS1, 16, fields);
    fields.rate = 8'hBE;
    fields.equalization[0] = 8'h01;
    links[4].add_training(KIND_TS2, 8, fields);
    fields.equalization[0] = 8'h00;
    links[4].add_eios_idle();
    wait_lanes_idle(8'hF0, 2000.0);
    #200;
    bench_report::expect_true(mgmt_eq_phase[9:8] == 2'd2, "equalization phase",
      $sformatf("mgmt_eq_phase %04h after TS1 of phase 2 and TS2 of phase 1 on link 4", mgmt_eq_phase));
    $display("  after the speed change: mgmt_link_rate %06h", mgmt_link_rate);
    bench_report::expect_true(mgmt_link_rate[14:12] == 3'd5 && mgmt_link_rate[2:0] == 3'd0, "rate",
      $sformatf("mgmt_link_rate %06h after a change to 32 GT/s on link 4", mgmt_link_rate));
    bench_report::expect_true(mgmt_link_training[4] == 1'b1, "training status", "link 4 not training after idle entry");
    ring_read(0, 8'h14, status);
    bench_report::expect_true(status[4:2] == 3'd5 && status[0] == 1'b1, "rate status", $sformatf("LINK_STATUS_4 reads %02h", status));
    fields.rate = 8'h3E;
    links[4].add_wake_sequence(1'b1);
    wake_lanes(8'hF0);
    #700;

    // a TS1 that asks for 5 GT/s followed by a TS2 that asks for no change: the rate stays
    fields.rate = 8'h86;
    links[4].add_training(KIND_TS1, 8, fields);
    fields.rate = 8'h06;
    links[4].add_training(KIND_TS2, 8, fields);
    links[4].add_eios_idle();
    wait_lanes_idle(8'hF0, 2000.0);
    #200;
    bench_report::expect_true(mgmt_link_rate[14:12] == 3'd5, "rate",
      $sformatf("mgmt_link_rate %06h after an EIOS whose last TS2 had no speed change", mgmt_link_rate));
    fields.rate = 8'h3E;

    // rewrite off: TS1 and TS2 leave unchanged
    retimer_rules::rewrite_enable = 1'b0;
    ring_write(0, 8'h0A, 8'h00);
    #150;
    links[0].add_training(KIND_TS1, 8, fields);
    links[0].add_training(KIND_TS2, 8, fields);
    links[0].add_kind(KIND_OTHER);
    #500;
    retimer_rules::rewrite_enable = 1'b1;
    ring_write(0, 8'h0A, 8'h01);
    #150;
    finish_checks(150.0);
    report_lanes();
  endtask

  // first block k from the given one at which blocks k to k+2 and k+distance to k+distance+2 are data
  function automatic int data_triples(int from, int distance);
    int k = from;
    bit found = 1'b0;
    while (!found) begin
      found = 1'b1;
      for (int i = 0; i < 3; i++) begin
        found &= links[0].get(k + i).kind == KIND_DATA && links[0].get(k + distance + i).kind == KIND_DATA;
      end
      k += found ? 0 : 1;
    end
    return k;
  endfunction

  task automatic watch_lock(int lane, real limit_ns, output bit fell);
    fell = 1'b0;
    repeat (int'(limit_ns / 2.0)) begin
      #2;
      fell |= !mgmt_lane_lock[lane];
    end
  endtask

  task automatic watch_skew(int link, real limit_ns, output bit rose);
    rose = 1'b0;
    repeat (int'(limit_ns / 2.0)) begin
      #2;
      rose |= mgmt_skew_error[link];
    end
  endtask

  // bad sync headers and loss of block lock on lane 0 of an x8 link, a slip on lane 3, then
  // recovery; SKP changes afterwards must land on the same word of every lane
  // A SKP one word shorter on every member but one puts the other members' TS1 start one read
  // ahead, in a read in which that one lane has no start. It receives that TS1 with a bad header,
  // so its own start a read later is a data block. The skew error must rise at once, well before
  // the next SKP, and fall once the link has aligned again
  task automatic short_skp(int first, int odd);
    training_fields fields = new();
    int next = links[first].schedule.size() + links[first].script.size();
    bit rose = 1'b0;
    disturb(8'(1) << first);
    links[first].add_skp(16);
    for (int lane = first; lane < first + map.link_width[first]; lane++) begin
      if (lane != odd) begin
        source[lane].skp_symbols[next] = 12;
      end
    end
    links[first].add_training(KIND_TS1, 1, fields);
    source[odd].header_errors[next + 1] = 2'b00;
    links[first].add_data(20);
    while (source[first].next_index <= next + 12) begin
      #2;
      rose |= mgmt_skew_error[first];
    end
    bench_report::expect_true(rose, "skew flag",
      $sformatf("no skew error when the members of link %0d but lane %0d start TS1 a read early", first, odd));
    recover(8'(1) << first, 30, 1'b0);
    recover(8'(1) << first, 30, 1'b1);
    #900;
    strict(8'(1) << first);
    #150;
    bench_report::expect_true(!mgmt_skew_error[first], "skew flag",
      $sformatf("mgmt_skew_error bit %0d still set after the link aligned again", first));
  endtask

  task automatic run_errors();
    int next = 0;
    bit skew_rose = 1'b0;
    bit lock_fell = 1'b0;
    bit idle_rose = 1'b0;
    block_plan plan;
    set_all_periods(0.995, 0.941, 1.000);
    map.start = 8'h01;
    bring_up(1'b0);
    links[0].skp_interval = 24;
    wait_delivery(20, 3000.0);
    lockstep_idle = 1'b1;
    #300;

    // three bad headers in a row keep lock, 16 valid headers clear the count, and three more keep
    // it again. The blocks pass as data with the header as received, so the output stays bit-exact
    next = data_triples(source[0].next_index + 30, 19);
    for (int i = 0; i < 3; i++) begin
      source[0].header_errors[next + i] = (i == 1) ? 2'b11 : 2'b00;
      source[0].header_errors[next + 19 + i] = (i == 1) ? 2'b00 : 2'b11;
    end
    watch_lock(0, 500.0, lock_fell);
    bench_report::expect_true(!lock_fell, "lock kept", "lane 0 lost lock on three bad headers in a row");
    expect_lock(8'hFF, "after bad headers");
    ring_expect(1, 8'h09, 8'hFF, 8'h06, "error count");
    ring_write(1, 8'h09, 8'h00);
    ring_expect(1, 8'h09, 8'hFF, 8'h00, "error count");

    // 15 valid headers do not clear the count, so the next bad header is the 4th and costs lock;
    // the lane locks again on an EIEOS
    disturb(8'h01);
    next = data_triples(source[0].next_index + 4, 18);
    for (int i = 0; i < 3; i++) begin
      source[0].header_errors[next + i] = 2'b11;
    end
    source[0].header_errors[next + 18] = 2'b00;
    recover(8'h01, 30, 1'b0);
    recover(8'h01, 30, 1'b1);

    // lane 0 gives no words until it locks again, so it is left out with the skew error, and the
    // flag falls once the link has aligned again
    fork
      watch_lock(0, 400.0, lock_fell);
      watch_skew(0, 600.0, skew_rose);
    join
    bench_report::expect_true(lock_fell, "lock loss", "mgmt_lane_lock bit 0 never fell at the 4th bad header");
    bench_report::expect_true(skew_rose, "lock loss", "mgmt_skew_error bit 0 never rose while lane 0 was out of lock");
    strict(8'h01);
    #150;
    expect_lock(8'hFF, "after the header burst");
    bench_report::expect_true(!mgmt_skew_error[0], "lock loss", "mgmt_skew_error bit 0 still set after the link aligned again");

    // a slip of 7 bits on lane 3
    disturb(8'h01);
    source[3].filler_bits += 7;
    recover(8'h01, 30, 1'b0);
    recover(8'h01, 30, 1'b1);
    #600;
    strict(8'h01);

    #500;
    expect_lock(8'hFF, "after the slip");

    // ordered sets whose symbol 0 is one bit off an EIOS are of kind other: lock is kept, and the
    // link neither stops nor goes idle
    links[0].add_data(2);
    for (int i = 0; i < 2; i++) begin
      plan = links[0].make(KIND_OTHER);
      plan.other_first = (i == 0) ? 8'h26 : 8'h6E;
      plan.other_fill = SYM_EIOS;
      links[0].script.push_back(plan);
      links[0].add_data(3);
    end
    fork
      watch_lock(0, 400.0, lock_fell);
      repeat (200) begin
        #2;
        idle_rose |= mgmt_link_idle[0];
      end
    join
    bench_report::expect_true(!lock_fell, "lock kept", "lane 0 lost lock at an ordered set of kind other");
    bench_report::expect_true(!idle_rose, "link idle", "link 0 went idle at an ordered set of kind other");

    short_skp(0, 0);
    run_error_bits();
    finish_checks(200.0);
    report_lanes();
  endtask

  function automatic int next_block(int first);
    return links[first].schedule.size() + links[first].script.size();
  endfunction

  // Malformed ordered sets on the live x8 link: each keeps its place, and the top reads none of
  // them as an ordered set. A malformed EIOS on every member neither stops nor idles the link and
  // takes no rate, a malformed EIEOS on lane 2 reseeds both of its scramblers, a malformed SKP on
  // the source lane after the SDS reads as the data block that ends training, and no member adds
  // or drops a word in a SKP that one member carries malformed
  task automatic run_error_bits();
    training_fields fields = new();
    int first = 0;
    int relocks [LANES] = '{default: 0};
    int dropped [LANES] = '{default: 0};
    bit idle_rose = 1'b0;
    bit stopped = 1'b0;
    bit lock_fell = 1'b0;
    bit skew_rose = 1'b0;
    realtime watch_end = 0.0;
    for (int t = 0; t < LANES; t++) begin
      relocks[t] = monitor[t].relocks;
    end

    fields.rate = 8'h86;
    links[0].add_training(KIND_TS1, 4, fields);
    first = next_block(0);
    links[0].add_kind(KIND_EIOS);
    for (int n = 0; n < LANES; n++) begin
      source[n].malformed[first] = 1 + n;
    end
    links[0].add_data(3);
    first = next_block(0);
    links[0].add_kind(KIND_EIEOS);
    source[2].malformed[first] = 6;
    links[0].add_data(3);
    links[0].add_kind(KIND_OTHER);
    first = next_block(0);
    links[0].add_skp(16);
    links[0].script[$].skp_fixed = 1'b1;
    source[0].malformed[first] = 1;
    links[0].add_data(8);

    watch_end = $realtime + 500.0;
    while ($realtime < watch_end) begin
      #2;
      idle_rose |= mgmt_link_idle[0];
      stopped |= tx_idle != 8'h00;
      lock_fell |= mgmt_lane_lock != 8'hFF;
      skew_rose |= mgmt_skew_error[0];
    end
    bench_report::expect_true(!idle_rose, "malformed EIOS", "link 0 went idle at a malformed EIOS");
    bench_report::expect_true(!stopped, "malformed EIOS", "a transmit lane of link 0 stopped at a malformed EIOS");
    bench_report::expect_true(!lock_fell, "malformed EIOS", "a lane lost lock at a malformed ordered set");
    bench_report::expect_true(!skew_rose, "malformed EIEOS", "mgmt_skew_error bit 0 rose at a malformed EIEOS or SKP");
    bench_report::expect_true(mgmt_link_rate[2:0] == 3'd0, "malformed EIOS",
      $sformatf("mgmt_link_rate %06h after a malformed EIOS that followed TS1 with the speed change bit", mgmt_link_rate));
    bench_report::expect_true(mgmt_link_training[0] == 1'b0, "malformed SKP",
      "link 0 still training after an SDS and a malformed SKP on its source lane");
    for (int t = 0; t < LANES; t++) begin
      bench_report::expect_true(monitor[t].relocks == relocks[t], "malformed ordered set",
        $sformatf("tx lane %0d stopped and restarted %0d times", t, monitor[t].relocks - relocks[t]));
    end

    // every SKP of lane 3 malformed for about 2 us while the fast receive clocks fill the transmit
    // buffers, long enough that the fill passes the high mark while a malformed SKP goes by
    for (int t = 0; t < LANES; t++) begin
      dropped[t] = monitor[t].skp_dropped;
    end
    for (int round = 0; round < 20; round++) begin
      links[0].add_data(22);
      first = next_block(0);
      links[0].add_skp();
      links[0].script[$].skp_fixed = 1'b1;
      source[3].malformed[first] = 1 + 4 * $urandom_range(1, 0);
    end
    while (links[0].script.size() > 0) begin
      #20;
    end
    #800;
    for (int t = 0; t < LANES; t++) begin
      $display("  tx lane %0d: %0d SKP words dropped during and after the malformed SKP", t, monitor[t].skp_dropped - dropped[t]);
    end
    bench_report::expect_true(monitor[0].skp_dropped > dropped[0], "malformed SKP",
      "no SKP word dropped after the malformed SKP ordered sets, so the test did not reach the high mark");
  endtask

  // a data-only run that must not flip, then an inverted lane corrected by register and another
  // found by detection in training, with SKP of every length (DR-03)
  task automatic run_polarity();
    training_fields fields = new();
    int sds_index = 0;
    bit training_fell = 1'b0;
    realtime watch_from = 0.0;
    set_all_periods(0.995, 0.941, 1.000);
    map.start = 8'h01;
    for (int n = 0; n < LANES; n++) begin
      polarity_setting[n] = 8'h02;
    end
    power_up();
    configure(1'b1);
    build_links(1'b0);

    // after the SDS, runs of six data blocks whose symbol 0 reads as an inverted TS identifier on
    // the wire; detection needs four in a row, so only the training gate keeps the lanes from flipping
    for (int n = 0; n < LANES; n++) begin
      for (int k = 80; k < 300; k += 20) begin
        for (int j = 0; j < 6; j++) begin
          source[n].planted[k + j] = (j % 2 == 0) ? 8'hE1 : 8'hD2;
        end
      end
    end
    checking = 1'b1;
    wake_lanes(8'hFF);
    wait_delivery(20, 3000.0);
    #900;
    for (int n = 0; n < LANES; n++) begin
      ring_check(n + 1, 8'h08, 8'h03, 8'h01, "no polarity flip");
    end
    ring_check_all();
    idle_links(8'hFF);
    finish_checks(150.0);

    // lane 2 inverted by register, lanes 0, 1 and 5 left to detection. Inverted ordered sets read as
    // data blocks, so the tracker of source lane 0 must hold training until the SDS or no lane flips.
    // The flipped lanes lock again on the second EIEOS, and the skew error of their late alignment
    // point re-forms the link after it, so the output is exact from the third EIEOS
    ring_write(3, 8'h01, 8'h01);
    source[0].invert = 1'b1;
    source[1].invert = 1'b1;
    source[2].invert = 1'b1;
    source[5].invert = 1'b1;
    begin
      block_plan last_eieos;
      links[0].losing = 1'b1;
      links[0].add_training(KIND_TS1, 28, fields);
      links[0].add_kind(KIND_EIEOS);
      links[0].add_training(KIND_TS1, 8, fields);
      links[0].add_skp();
      links[0].add_training(KIND_TS2, 4, fields);
      links[0].add_kind(KIND_EIEOS);
      links[0].add_training(KIND_TS2, 40, fields);
      last_eieos = links[0].make(KIND_EIEOS);
      last_eieos.ends_losing = 1'b1;
      links[0].script.push_back(last_eieos);
      links[0].losing = 1'b0;
      sds_index = links[0].schedule.size() + links[0].script.size() + 5;
      links[0].add_training(KIND_TS2, 4, fields);
      links[0].add_skp();
      links[0].add_kind(KIND_OTHER);
    end
    disturb(8'h01);
    wake_lanes(8'hFF);

    // training from the first block lane 0 delivers until its SDS leaves the PHY
    watch_from = $realtime;
    #150;
    while (source[0].next_index <= sds_index && $realtime < 3000.0 + watch_from) begin
      if (!mgmt_link_training[0] && !training_fell) begin
        bench_report::fail("training status", "link 0 left training before the SDS while its source lane was inverted");
        training_fell = 1'b1;
      end
      #4;
    end
    #800;
    strict(8'h01);
    #200;
    bench_report::expect_true(mgmt_link_training[0] == 1'b0, "training status", "link 0 still training after the SDS and data");
    for (int n = 0; n < LANES; n++) begin
      ring_check(n + 1, 8'h08, 8'h03, (n <= 2 || n == 5) ? 8'h03 : 8'h01, "polarity status");
    end
    ring_check_all();
    finish_checks(150.0);
    report_lanes();
  endtask

  // register access during traffic, every station, frames back to back, and frames no station takes
  task automatic run_ring();
    ring_frame frames [$];
    set_all_periods(0.995, 0.941, 1.000);
    power_up();

    // reset values, with the receive lanes in reset
    ring_check(0, 8'h00, 8'hFF, 8'h01, "reset value");
    ring_check(0, 8'h01, 8'hFF, 8'h00, "reset value");
    for (int n = 0; n < LANES; n++) begin
      ring_check(0, 8'h02 + n, 8'hFF, 8'(n), "reset value");
    end
    ring_check(0, 8'h0A, 8'hFF, 8'h01, "reset value");
    // link 0 is formed at reset and its source lane is held in receive reset: idle and training
    ring_check(0, 8'h10, 8'hFF, 8'h03, "reset value");
    ring_check(0, 8'h11, 8'hFF, 8'h00, "reset value");
    for (int n = 0; n < LANES; n++) begin
      ring_check(n + 1, 8'h00, 8'hFF, 8'h00, "reset value");
      ring_check(n + 1, 8'h01, 8'hFF, 8'h02, "reset value");
      ring_check(n + 1, 8'h08, 8'hFF, 8'h04, "reset value");
      ring_check(n + 1, 8'h09, 8'hFF, 8'h00, "reset value");
    end
    ring_check_all();

    // frames that no station takes, an address without a register, a read-only register and bit 0 of LINK_START
    void'(ring_post(9, 1'b0, 8'h00, 8'h5A));
    void'(ring_post(200, 1'b1, 8'h01, 8'hA5));
    // frames act in ring order, so each read returns the write just ahead of it
    void'(ring_post(0, 1'b1, 8'h00, 8'h10));
    ring_check(0, 8'h00, 8'hFF, 8'h11, "start bit 0");
    void'(ring_post(0, 1'b1, 8'h20, 8'hFF));
    ring_check(0, 8'h20, 8'hFF, 8'h00, "empty address");
    void'(ring_post(2, 1'b1, 8'h08, 8'hFF));
    ring_check(2, 8'h08, 8'hFF, 8'h04, "read-only register");
    void'(ring_post(2, 1'b1, 8'h01, 8'hFE));
    ring_check(2, 8'h01, 8'hFF, 8'h02, "unnamed bits");
    ring_check_all();
    written[0][8'h00] = 8'h11;

    map.start = 8'h11;
    map.reverse = 8'h10;
    map.dest = '{4, 1, 2, 3, 0, 5, 6, 7};
    map.resolve();
    configure(1'b1);
    build_links(1'b0);
    checking = 1'b1;
    wake_lanes(8'hFF);
    wait_delivery(20, 3000.0);

    // reads and unchanged writes of every station under traffic, without and with gaps
    for (int round = 0; round < 2; round++) begin
      ring_gap_cycles = round;
      frames.delete();
      for (int n = 0; n < LANES; n++) begin
        frames.push_back(ring_post(n + 1, 1'b0, 8'h00, 8'h00));
        frames.push_back(ring_post(n + 1, 1'b1, 8'h00, 8'(lane_number[n])));
        frames.push_back(ring_post(n + 1, 1'b0, 8'h08, 8'h00));
      end
      frames.push_back(ring_post(0, 1'b0, 8'h00, 8'h00));
      frames.push_back(ring_post(0, 1'b1, 8'h0A, 8'h01));
      frames.push_back(ring_post(0, 1'b0, 8'h10, 8'h00));
      frames.push_back(ring_post(0, 1'b0, 8'h14, 8'h00));
      frames.push_back(ring_post(12, 1'b0, 8'h00, 8'h77));
      frames.push_back(ring_post(0, 1'b0, 8'h11, 8'h00));
      ring_drain();
      for (int n = 0; n < LANES; n++) begin
        bench_report::expect_true(frames[3 * n].reply[2] == 8'(lane_number[n]), "ring read",
          $sformatf("LANE_NUMBER of lane %0d reads %02h", n, frames[3 * n].reply[2]));
        bench_report::expect_true(frames[3 * n + 2].reply[2] == 8'h01, "ring read",
          $sformatf("LANE_STATUS of lane %0d reads %02h under traffic", n, frames[3 * n + 2].reply[2]));
      end
      bench_report::expect_true(frames[24].reply[2] == 8'h11, "ring read", $sformatf("LINK_START reads %02h", frames[24].reply[2]));
      bench_report::expect_true(frames[26].reply[2][1:0] == 2'b00 && frames[27].reply[2][1:0] == 2'b00, "ring read",
        $sformatf("LINK_STATUS_0 %02h, LINK_STATUS_4 %02h with both links running", frames[26].reply[2], frames[27].reply[2]));
      bench_report::expect_true(frames[29].reply[2] == 8'h00, "ring read",
        $sformatf("LINK_STATUS_1 reads %02h, and no link starts at lane 1", frames[29].reply[2]));
    end
    ring_gap_cycles = 0;
    #300;
    finish_checks(150.0);
    report_lanes();
  endtask

  // A map write that moves a running transmit lane into a newly formed link. The first map forms
  // x1 links rx0 -> tx3, rx4 -> tx4 and rx6 -> tx0, and every receive lane carries traffic. A write
  // of LINK_START 0x55 then leaves link 0 unformed and forms link 2 (rx 2 and 3, reversed) on tx 2
  // and 3, link 4 on tx 4 and 5 and link 6 on tx 0 and 1. Every running lane must take the stop
  // of the write's re-form, and every link of the new map must start on one edge at its first
  // alignment point, the block after an EIEOS 20 blocks after the stop. Writes of the two maps
  // alternate, 8 in all. The receive lanes run in pairs, each pair with one schedule, so that the
  // links of either map can align
  // one write of LINK_START, posted at a random ring phase, and the new map's links from their
  // first point on
  task automatic map_move_round(bit [7:0] start, string check);
    ring_frame frame;
    realtime limit = 0.0;
    bit [7:0] running = '0;
    bit [7:0] stopped = '0;
    longint stop_cycle [LANES] = '{default: 0};
    longint first_stop_cycle = -1;
    repeat ($urandom_range(29, 0)) @(posedge ring_clk);
    #(ring_period * $urandom_range(999, 0) / 1000.0);
    bench_report::shown = 0;
    watch_from_now();
    start_check = check;
    for (int t = 0; t < LANES; t++) begin
      running[t] = map.rx_of_tx[t] >= 0;
    end
    disturb(8'h55);
    frame = ring_post(0, 1'b1, 8'h00, start);
    limit = $realtime + 1000.0;
    while ((stopped & running) != running && $realtime < limit) begin
      @(posedge tx_clk);
      for (int t = 0; t < LANES; t++) begin
        if (running[t] && tx_idle[t] && !stopped[t]) begin
          stopped[t] = 1'b1;
          stop_cycle[t] = tx_cycle;
          first_stop_cycle = (first_stop_cycle < 0) ? tx_cycle : first_stop_cycle;
        end
      end
    end

    // the write re-forms every link in one core cycle, so each running lane takes the stop within
    // the synchronizers' spread of the others, and none runs on until its buffer is dry
    for (int t = 0; t < LANES; t++) begin
      if (running[t]) begin
        string when = stopped[t] ? $sformatf("stops %0d cycles after the first running lane", stop_cycle[t] - first_stop_cycle) : "never stops";
        bench_report::expect_true(stopped[t] && stop_cycle[t] <= first_stop_cycle + 3, check,
          $sformatf("tx lane %0d, sending rx lane %0d, %0s after the write of LINK_START %02h", t, map.rx_of_tx[t], when, start));
      end
    end

    // the new map from here on, and blocks sent so far belong to the checkers of the old one
    map.start = start;
    map.resolve();
    map_snapshot(resolved_map);
    for (int n = 0; n < LANES; n += 2) begin
      foreach (links[n].schedule[i]) begin
        links[n].schedule[i].may_lose = 1'b1;
      end
      groups[n] = new();
      groups[n].name = $sformatf("link of rx lane %0d", n);
      point_from[n] = links[n].schedule.size();
      links[n].add_recovery(20);
      links[n].add_data(8);
    end
    for (int t = 0; t < LANES; t++) begin
      int r = map.rx_of_tx[t];
      monitor[t].attach((r >= 0) ? source[r] : null, (r >= 0) ? groups[r & 6] : null);
      monitor[t].tolerate = 1'b1;
    end
    ring_wait(frame);
    map_snapshot(written_map);
    map_written = 1'b1;
    map_update();
    while (links[2].script.size() > 0) begin
      #20;
    end
    #200;
    strict(8'h55);
    expect_common_start(8'hFF, check);
    $display("  LINK_START %02h, starts %0d %0d %0d %0d %0d %0d %0d %0d", start, start_count[0], start_count[1],
             start_count[2], start_count[3], start_count[4], start_count[5], start_count[6], start_count[7]);
  endtask

  task automatic run_map_moves_lane();
    string check = "map write re-forms every link";
    set_all_periods(1.000, 0.941, 1.000);
    rx_phase_random = 1'b0;
    power_up();
    map.start = 8'hF7;
    map.reverse = 8'h64;
    map.dest = '{3, 3, 2, 3, 4, 4, 0, 3};
    map.resolve();
    $display("  lane map%s", map.describe());
    configure(1'b1);
    map.start = 8'h55;
    build_links(1'b0);
    map.start = 8'hF7;
    map.resolve();
    map_snapshot(resolved_map);
    map_update();
    for (int t = 0; t < LANES; t++) begin
      int r = map.rx_of_tx[t];
      monitor[t].attach((r >= 0) ? source[r] : null, (r >= 0) ? groups[r & 6] : null);
    end
    for (int n = 0; n < LANES; n += 2) begin
      links[n].skp_interval = 1 << 20;
    end
    checking = 1'b1;
    wake_lanes(8'hFF);
    wait_delivery(20, 3000.0);
    lockstep_idle = 1'b1;
    #200;

    for (int round = 0; round < 8; round++) begin
      map_move_round((round % 2 == 0) ? 8'h55 : 8'hF7, check);
    end
    finish_checks(200.0);
    report_lanes();
  endtask

  // Status bits 7:1 of every frame pass unchanged, and bit 0 leaves set only by the station that
  // acts: the frame with address 0x23, command 0x5D, data 0x10 and status 0xDB, which no station
  // takes, leaves with status 0xDA
  task automatic run_ring_status();
    ring_frame frames [$];
    bit [7:0] status [5] = '{8'hDB, 8'hFF, 8'h01, 8'hDA, 8'hFE};
    set_all_periods(0.995, 0.941, 1.000);
    power_up();
    frames.push_back(ring_post(8'h23, 1'b0, 8'h5D, 8'h10));
    frames.push_back(ring_post(200, 1'b0, 8'h00, 8'h33));
    frames.push_back(ring_post(9, 1'b1, 8'h0A, 8'h00));
    frames.push_back(ring_post(0, 1'b0, 8'h00, 8'h00));
    frames.push_back(ring_post(6, 1'b0, 8'h01, 8'h00));
    foreach (frames[i]) begin
      frames[i].status = status[i];
    end
    ring_drain();
    foreach (frames[i]) begin
      bit taken = frames[i].station < STATIONS;
      bench_report::expect_true(frames[i].done && frames[i].reply[3] == {status[i][7:1], taken},
        taken ? "status of a frame a station takes" : "status of a frame no station takes",
        $sformatf("frame to station %0d with status %02h leaves with status %02h", frames[i].station, status[i], frames[i].reply[3]));
    end
    bench_report::expect_true(frames[0].reply[0] == 8'h1A && frames[0].reply[1] == 8'h5D
                              && frames[0].reply[2] == 8'h10 && frames[0].reply[3] == 8'hDA,
      "status of a frame no station takes",
      $sformatf("frame 23 5D 10 DB leaves as %02h %02h %02h %02h", frames[0].reply[0], frames[0].reply[1], frames[0].reply[2], frames[0].reply[3]));
  endtask

  // LANE_STATUS bit 2 at the release of the receive reset (Interface, Lane registers): a read whose
  // data byte the lane's station takes on the fourth ring_clk edge after rx_rst_n rises reads
  // receive idle, one taken on the fifth reads it released. Each lane's PHY starts its clock and
  // releases the reset 1 ns after a ring_clk edge, and a read is posted so that the byte reaches
  // the lane's station on the chosen edge: the top samples the data byte on the fourth edge after
  // the one that takes the frame from the bench, station 0 takes one cycle and each lane two, so
  // lane n's station takes it 6 + 2n edges after the posting edge. The fifth edge comes first, so
  // that the fourth is tried on a synchronizer that has been released once.
  task automatic run_status_release();
    int edges [2] = '{5, 4};
    set_all_periods(0.995, 0.941, 1.000);
    power_up();
    for (int n = 0; n < LANES; n++) begin
      rx_running[n] = 1'b1;
      repeat (20) @(posedge rx_clk[n]);
      foreach (edges[k]) begin
        ring_frame frame;
        bit [7:0] want = (edges[k] <= 4) ? 8'h04 : 8'h00;
        ring_drain();
        @(posedge ring_clk);
        #1.0;
        frame = ring_post(n + 1, 1'b0, 8'h08, 8'h00);
        repeat (6 + 2 * n - edges[k]) @(posedge ring_clk);
        #1.0;
        rx_rst_n[n] = 1'b1;
        ring_wait(frame);
        bench_report::expect_true(frame.done && (frame.reply[2] & 8'h04) == want, "receive idle at the release",
          $sformatf("lane %0d LANE_STATUS taken on ring_clk edge %0d after rx_rst_n rose reads %02h, expected bit 2 %0d",
                    n, edges[k], frame.reply[2], want[2]));
        rx_rst_n[n] = 1'b0;
        repeat (4) @(posedge ring_clk);
      end
      @(negedge rx_clk[n]);
      rx_running[n] = 1'b0;
    end
  endtask

  // An x8 link in training, with an EIEOS every 32 TS1, and 40 writes of lane 5's LANE_NUMBER, 100
  // to 400 ns apart, each with a new value. Each side takes the new seed at its next load, so lane
  // 5's bits may differ from the second-to-last EIEOS sent before a write up to the second EIEOS
  // sent after the write reached the lane, and must be exact everywhere else. No assertion may
  // fire. The retimer rewrite is off, because a TS1 descrambled with another lane's seed would
  // have its rewrite act on other bits
  task automatic run_lane_number_writes();
    training_fields fields = new();
    string check = "LANE_NUMBER written in training";
    int lane = 5;
    int value = 5;
    int strict_blocks = 0;
    watchdog_ns = $realtime + 30000.0;
    set_all_periods(1.000, 0.941, 1.000);
    retimer_rules::rewrite_enable = 1'b0;
    map.start = 8'h01;
    power_up();
    configure(1'b1);
    build_links(1'b1);
    links[0].script.delete();
    links[0].losing = 1'b1;
    links[0].add_training(KIND_TS1, 28, fields);
    links[0].add_kind(KIND_EIEOS);
    links[0].add_training(KIND_TS1, 24, fields);
    links[0].add_kind(KIND_EIEOS);
    links[0].losing = 1'b0;
    for (int round = 0; round < 100; round++) begin
      links[0].add_training(KIND_TS1, 32, fields);
      links[0].add_kind(KIND_EIEOS);
    end
    checking = 1'b1;
    wake_lanes(8'hFF);
    wait_delivery(20, 3000.0);
    lockstep_idle = 1'b1;
    #200;

    for (int write = 0; write < 40; write++) begin
      ring_frame frame;
      int next = value;
      while (next == value) begin
        next = $urandom_range(7, 0);
      end
      value = next;
      $display("  %0.1f ns: write %0d of LANE_NUMBER of lane %0d, %0d", $realtime, write + 1, lane, value);
      frame = ring_post(lane + 1, 1'b1, 8'h00, 8'(value));
      while (frame.entered == 0) begin
        @(posedge ring_clk);
      end
      monitor[map.tx_of_rx[lane]].tolerate = 1'b1;
      monitor[map.tx_of_rx[lane]].hold = source[lane].open_window(frame.entry_time + (6 + 2 * lane) * ring_period);
      #(100.0 + $urandom_range(300, 0));
    end
    ring_drain();
    #600;
    bench_report::expect_true(monitor[map.tx_of_rx[lane]].hold == 0, check,
      $sformatf("tx lane %0d: bits not exact again 600 ns after the last write", map.tx_of_rx[lane]));
    foreach (source[lane].blocks[k]) begin
      strict_blocks += source[lane].blocks[k].delivered && !source[lane].blocks[k].may_lose();
    end
    $display("  %0d blocks of rx lane %0d judged outside the writes' windows", strict_blocks, lane);
    bench_report::expect_true(strict_blocks > 100, "bench", $sformatf("only %0d blocks of rx lane %0d outside the windows", strict_blocks, lane));
    finish_checks(200.0);
    report_lanes();
  endtask

  // EIEOS in back-to-back pairs with one lane locking late: the deskew must pair the block after
  // the last EIEOS on every lane, never one EIEOS with the other
  task automatic run_eieos_pair();
    training_fields fields = new();
    watchdog_ns = 30000.0;
    set_all_periods(0.995, 0.941, 1.000);
    map.start = 8'h01;
    power_up();
    configure(1'b1);
    build_links(1'b1);
    links[0].script.delete();
    checking = 1'b1;
    for (int round = 0; round < 4; round++) begin
      for (int n = 0; n < LANES; n++) begin
        phy_wake_delay[n] = 0;
        phy_late_lock[n] = 0;
        phy_reset_hold[n] = 16;
      end
      // lane 6 leaves reset 4 to 40 cycles after its neighbours, so it locks on a later EIEOS
      phy_late_lock[6] = 4 + 12 * round;
      links[0].losing = 1'b1;
      links[0].add_training(KIND_TS1, 28, fields);
      for (int pair = 0; pair < 5; pair++) begin
        links[0].add_kind(KIND_EIEOS, 2);
        links[0].add_training(KIND_TS1, 6, fields);
      end
      links[0].losing = 1'b0;
      links[0].add_kind(KIND_EIEOS, 2);
      links[0].add_training(KIND_TS1, 4, fields);
      links[0].add_training(KIND_TS2, 8, fields);
      links[0].add_skp();
      links[0].add_kind(KIND_OTHER);
      if (round == 3) begin
        // lane 6 also misses the first EIEOS of the last pair to a bad header
        source[6].header_errors[links[0].schedule.size() + 28 + 5 * 8] = 2'b00;
      end
      disturb(8'h01);
      links[0].losing = 1'b0;
      mark_delivery();
      wake_lanes(8'hFF);
      wait_delivery(30, 3000.0);
      #100;
      idle_links(8'hFF);
      finish_checks(150.0);
    end
    report_lanes();
    run_lock_offsets();
  endtask

  task automatic wait_built(block_plan plan);
    while (plan.index == 0) begin
      @(posedge rx_clk[0]);
    end
  endtask

  // Lane 0 alone as an x1 link locks on an EIEOS at every bit offset of the word, 32 times
  // inverted and 32 times not. Each lock follows an EIOS after which the PHY keeps its clock and
  // sends noise, so lock must fall in between. An inverted EIEOS takes lock without being
  // delivered, and detection in training then flips the lane. The third EIEOS of each step meets
  // the offset that tracking has reached. Last, more than 255 bad headers saturate ERROR_COUNT
  task automatic run_lock_offsets();
    training_fields fields = new();
    block_plan eios [64];
    block_plan exact [64];
    block_plan later [64];
    int first = 0;
    int last = 0;
    map.start = 8'h03;
    map.reverse = 8'h00;
    map.dest = '{0, 1, 2, 3, 4, 5, 6, 7};
    map.resolve();
    $display("  lane map%s", map.describe());
    configure(1'b0);
    build_links(1'b1);
    for (int step = 0; step < 64; step++) begin
      eios[step] = links[0].make(KIND_EIOS);
      eios[step].noise_to = step % 32;
      eios[step].invert_after = step < 32;
      links[0].script.push_back(eios[step]);
      links[0].losing = 1'b1;
      links[0].add_kind(KIND_EIEOS);
      links[0].add_training(KIND_TS1, 20, fields);
      exact[step] = links[0].make(KIND_EIEOS);
      exact[step].ends_losing = 1'b1;
      links[0].script.push_back(exact[step]);
      links[0].losing = 1'b0;
      links[0].add_training(KIND_TS1, 6, fields);
      later[step] = links[0].make(KIND_EIEOS);
      links[0].script.push_back(later[step]);
      links[0].add_training(KIND_TS1, 2, fields);
    end
    mark_delivery();
    wake_lanes(8'h01);
    for (int step = 0; step < 64; step++) begin
      wait_built(eios[step]);
      lock_low_seen = 1'b0;
      wait_built(later[step]);
      bench_report::expect_true(lock_low_seen, "lock after EIOS",
        $sformatf("lane 0 kept lock through the EIOS of step %0d", step));
      bench_report::expect_true(mgmt_lane_lock[0], "lock",
        $sformatf("lane 0 has no lock 28 blocks after the EIEOS of step %0d (offset %0d, %s)",
                  step, step % 32, (step < 32) ? "inverted" : "normal"));
    end
    #300;
    ring_expect(1, 8'h09, 8'hFF, 8'h00, "error count after the offsets");

    // rounds of an EIEOS and four bad headers, of which at least three are counted under lock
    disturb(8'h01);
    for (int round = 0; round < 90; round++) begin
      links[0].add_kind(KIND_EIEOS);
      first = links[0].schedule.size() + links[0].script.size();
      links[0].add_data(4);
      for (int i = 0; i < 4; i++) begin
        source[0].header_errors[first + i] = (i % 2 == 0) ? 2'b11 : 2'b00;
      end
    end
    recover(8'h01, 30, 1'b0);
    recover(8'h01, 30, 1'b1);
    last = links[0].schedule.size() + links[0].script.size();
    while (source[0].next_index < last) begin
      @(posedge rx_clk[0]);
    end
    #300;
    strict(8'h01);
    #150;
    ring_expect(1, 8'h09, 8'hFF, 8'hFF, "error count saturation");

    // lock lost at the 4th bad header and taken again on the EIEOS right after it, while the x1
    // link runs on: that EIEOS is forwarded whole, and both scramblers reseed after it, so it and
    // every block after it leave exact
    disturb(8'h01);
    first = links[0].schedule.size() + links[0].script.size();
    links[0].add_data(4);
    for (int i = 0; i < 4; i++) begin
      source[0].header_errors[first + i] = (i % 2 == 0) ? 2'b11 : 2'b00;
    end
    links[0].losing = 1'b0;
    links[0].add_kind(KIND_EIEOS);
    links[0].add_data(30);
    last = links[0].schedule.size() + links[0].script.size();
    while (source[0].next_index < last) begin
      @(posedge rx_clk[0]);
    end
    #200;
    strict(8'h01);
    finish_checks(150.0);
    report_lanes();
  endtask

  // lanes 4 to 7 of an x8 link go idle while lanes 0 to 3 run on without a stop
  task automatic run_partial_idle();
    int earlier [LANES] = '{default: 0};
    set_all_periods(0.995, 0.941, 1.000);
    map.start = 8'h01;
    bring_up(1'b0);
    wait_delivery(20, 3000.0);
    #100;
    links[0].partial_lanes = 8'hF0;
    links[0].partial_index = links[0].schedule.size() + 8;
    wait_lanes_idle(8'hF0, 2000.0);
    #150;
    for (int t = 0; t < LANES; t++) begin
      earlier[t] = monitor[t].delivered;
    end
    #800;
    for (int t = 0; t < 4; t++) begin
      bench_report::expect_true(monitor[t].delivered > earlier[t] + 160, "partial idle",
        $sformatf("tx lane %0d sent %0d blocks in 800 ns with lanes 4 to 7 idle", t, monitor[t].delivered - earlier[t]));
      bench_report::expect_true(monitor[t].relocks == 0, "partial idle", $sformatf("tx lane %0d stopped and restarted", t));
    end
    bench_report::expect_true(tx_idle[7:4] == 4'hF, "partial idle", $sformatf("tx_idle %02h", tx_idle));
    bench_report::expect_true(mgmt_link_idle[0] == 1'b0, "partial idle", "mgmt_link_idle 0 with lanes 0 to 3 running");

    // lanes 4 to 7 wake and lock on the first EIEOS after their release; their rejoin re-forms
    // the link, and all eight lanes are exact and in lockstep from the block after the second
    wake_lanes(8'hF0);
    wait (!lane_idle[4] && !lane_idle[5] && !lane_idle[6] && !lane_idle[7]);
    disturb(8'h01);
    recover(8'h01, 28, 1'b0);
    recover(8'h01, 30, 1'b1);
    #600;
    strict(8'h01);
    mark_delivery();
    wait_delivery(20, 1000.0);
    expect_lock(8'hFF, "after the rejoin");
    finish_checks(200.0);
    report_lanes();
  endtask

  // Capture: scan_mode high and scan_en low, scan_clk the only running clock. Every root mux
  // then clocks its tree from scan_clk, so the block forwards an x8 link on that one clock as it
  // does on its functional clocks, from reset and ring configuration to exact transmit data.
  task automatic run_capture();
    set_all_periods(capture_period, capture_period, capture_period);
    scan_en = 1'b0;
    scan_mode = 1'b1;
    capture = 1'b1;
    map.start = 8'h01;
    bring_up(1'b0);
    wait_delivery(20, 8000.0);
    expect_lock(8'hFF, "in capture");
    expect_link_status("in capture");
    finish_checks(1000.0);
    report_lanes();
  endtask

  // error-bit cases

  bit watching = 1'b0;
  bit [7:0] seen_skew = '0;
  bit [7:0] seen_stop = '0;
  bit [7:0] seen_unlock = '0;
  bit [7:0] seen_idle = '0;

  // a scenario that allows no skew error names its check here, and the first one fails at once
  string skew_check = "";
  bit skew_reported = 1'b0;

  always @(posedge core_clk) begin
    if (watching && skew_check != "" && mgmt_skew_error != '0 && !skew_reported) begin
      bench_report::fail(skew_check, $sformatf("mgmt_skew_error rose to %02h", mgmt_skew_error));
      skew_reported = 1'b1;
    end
  end

  always @(posedge core_clk) begin
    if (watching) begin
      seen_skew |= mgmt_skew_error;
      seen_stop |= tx_idle;
      seen_unlock |= ~mgmt_lane_lock;
      seen_idle |= mgmt_link_idle;
    end
  end

  function automatic void forget_starts();
    first_start_cycle = '{default: -1};
    first_start_block = '{default: -1};
  endfunction

  function automatic void watch_from_now();
    forget_starts();
    seen_skew = '0;
    seen_stop = '0;
    seen_unlock = '0;
    seen_idle = '0;
    seen_start = '0;
    start_count = '{default: 0};
    skew_reported = 1'b0;
    watching = 1'b1;
  endfunction

  // The words between a malformed EIOS and the receive reset are line noise, forwarded and cut
  // wherever the transmit buffer runs empty. The lane's checker stops judging them once the EIOS
  // itself has left whole, and judges again once the lane is in reset and its transmit lane idle.
  int noise_watchers = 0;

  task automatic pass_noise_after(int lane, int index, real limit_ns);
    noise_watchers++;
    pass_noise_window(lane, index, limit_ns);
    noise_watchers--;
  endtask

  task automatic pass_noise_window(int lane, int index, real limit_ns);
    realtime limit = $realtime + limit_ns;
    int t = map.tx_of_rx[lane];
    while ((source[lane].blocks.size() <= index || !source[lane].blocks[index].delivered) && $realtime < limit) begin
      @(posedge tx_clk);
    end
    if ($realtime >= limit) begin
      return;
    end
    monitor[t].tolerate = 1'b1;
    while (!(lane_idle[lane] && tx_idle[t]) && $realtime < limit) begin
      @(posedge tx_clk);
    end
    @(posedge tx_clk);
    monitor[t].tolerate = 1'b0;
  endtask

  function automatic void expect_forwarded(bit [7:0] lanes, int index, string check);
    for (int n = 0; n < LANES; n++) begin
      if (lanes[n]) begin
        bench_report::expect_true(source[n].blocks.size() > index && source[n].blocks[index].delivered, check,
          $sformatf("tx lane %0d never sent block %0d (kind %0d) of rx lane %0d", map.tx_of_rx[n], index,
                    (source[n].blocks.size() > index) ? int'(source[n].blocks[index].kind) : -1, n));
      end
    end
  endfunction

  function automatic void expect_no_restart(bit [7:0] tx_lanes, int restarts [LANES], string check);
    for (int t = 0; t < LANES; t++) begin
      if (tx_lanes[t]) begin
        bench_report::expect_true(monitor[t].relocks == restarts[t], check,
          $sformatf("tx lane %0d stopped and restarted %0d times", t, monitor[t].relocks - restarts[t]));
      end
    end
  endfunction

  // Two x4 links go idle, each with one malformed EIOS: lane 2 of link 0, and lane 4, the source
  // lane of link 4. The receive reset after it ends the lane as a well-formed EIOS would, so the
  // EIOS leaves on every lane, no link re-forms and link 4 takes the rate of its last TS1
  task automatic malformed_idle_links();
    training_fields fields = new();
    int eios [LANES] = '{default: 0};
    int restarts [LANES] = '{default: 0};
    bit [7:0] status = '0;
    set_all_periods(0.995, 0.941, 1.000);
    map.start = 8'h11;
    bring_up(1'b0);
    wait_delivery(20, 3000.0);
    #200;
    for (int t = 0; t < LANES; t++) begin
      restarts[t] = monitor[t].relocks;
    end

    // TS1 with the speed change bit, up to 5 GT/s on link 0 (rate 2) and 16 GT/s on link 4 (rate 4)
    for (int first = 0; first < LANES; first += 4) begin
      fields.rate = (first == 0) ? 8'h86 : 8'h9E;
      links[first].add_training(KIND_TS1, 4, fields);
      links[first].add_data(6);
      for (int n = first; n < first + 4; n++) begin
        eios[n] = next_block(first);
      end
      links[first].add_eios_idle();
    end
    source[2].malformed[eios[2]] = 9;
    source[4].malformed[eios[4]] = 3;
    fork
      pass_noise_after(2, eios[2], 3000.0);
      pass_noise_after(4, eios[4], 3000.0);
    join_none
    watch_from_now();
    wait_lanes_idle(8'hFF, 3000.0);
    #300;
    watching = 1'b0;

    for (int first = 0; first < LANES; first += 4) begin
      expect_forwarded(8'h0F << first, eios[first], "EIOS forwarded");
    end
    expect_no_restart(8'hFF, restarts, "no re-form");
    bench_report::expect_true(seen_skew == 8'h00, "no skew error", $sformatf("mgmt_skew_error rose to %02h while the links went idle", seen_skew));
    bench_report::expect_true(mgmt_link_idle[0] && mgmt_link_idle[4], "link idle", $sformatf("mgmt_link_idle %02h", mgmt_link_idle));
    bench_report::expect_true(tx_idle == 8'hFF, "transmit idle", $sformatf("tx_idle %02h with both links idle", tx_idle));
    bench_report::expect_true(mgmt_link_rate[2:0] == 3'd2, "rate", $sformatf("link 0 rate %0d after its EIOS", mgmt_link_rate[2:0]));
    bench_report::expect_true(mgmt_link_rate[14:12] == 3'd4, "rate at reset",
      $sformatf("link 4 rate %0d after the receive reset that followed its source lane's malformed EIOS", mgmt_link_rate[14:12]));
    ring_read(0, 8'h14, status);
    bench_report::expect_true(status[4:2] == 3'd4, "rate at reset", $sformatf("LINK_STATUS_4 reads %02h", status));
  endtask

  task automatic run_malformed_idle();
    malformed_idle_links();
    finish_checks(150.0);
    report_lanes();
  endtask

  // the same, then both links wake and must run exact and in lockstep again
  task automatic run_malformed_wake();
    malformed_idle_links();
    links[0].add_wake_sequence(1'b0);
    links[4].add_wake_sequence(1'b0);
    mark_delivery();
    wake_lanes(8'hFF);
    wait_delivery(20, 3000.0);
    #50;
    expect_link_status("after the wake");
    finish_checks(150.0);
    report_lanes();
  endtask

  // lanes 4 to 7 of an x8 link go idle and lane 5's EIOS is malformed: every block up to the EIOS
  // leaves on transmit lanes 4 to 7, and lanes 0 to 3 run on without a stop
  task automatic run_malformed_partial();
    int eios = 0;
    int earlier [LANES] = '{default: 0};
    int restarts [LANES] = '{default: 0};
    set_all_periods(0.995, 0.941, 1.000);
    map.start = 8'h01;
    bring_up(1'b0);
    wait_delivery(20, 3000.0);
    #100;
    for (int t = 0; t < LANES; t++) begin
      restarts[t] = monitor[t].relocks;
    end
    eios = links[0].schedule.size() + 8;
    links[0].partial_lanes = 8'hF0;
    links[0].partial_index = eios;
    source[5].malformed[eios] = 11;
    fork
      pass_noise_after(5, eios, 3000.0);
    join_none
    watch_from_now();
    wait_lanes_idle(8'hF0, 2000.0);
    #150;
    for (int t = 0; t < LANES; t++) begin
      earlier[t] = monitor[t].delivered;
    end
    #800;
    watching = 1'b0;

    expect_forwarded(8'hF0, eios, "EIOS forwarded");
    expect_no_restart(8'h0F, restarts, "no re-form");
    for (int t = 0; t < 4; t++) begin
      bench_report::expect_true(monitor[t].delivered > earlier[t] + 160, "partial idle",
        $sformatf("tx lane %0d sent %0d blocks in 800 ns with lanes 4 to 7 idle", t, monitor[t].delivered - earlier[t]));
    end
    bench_report::expect_true(seen_stop[3:0] == 4'h0, "no stop", $sformatf("tx_idle rose on tx lanes %01h", seen_stop[3:0]));
    bench_report::expect_true(!seen_skew[0], "no skew error", "mgmt_skew_error bit 0 rose as lanes 4 to 7 went idle");
    bench_report::expect_true(tx_idle[7:4] == 4'hF, "partial idle", $sformatf("tx_idle %02h", tx_idle));
    bench_report::expect_true(!mgmt_link_idle[0], "partial idle", "mgmt_link_idle 0 with lanes 0 to 3 running");
    finish_checks(200.0);
    report_lanes();
  endtask

  // Every member of link 4 carries a malformed EIOS after TS1 with the speed change bit, and
  // traffic follows without a receive reset: nothing stops, idles, loses lock or takes the rate.
  // A SKP start comes after that EIOS, so a receive reset of lane 6 later is one without an EIOS
  // and must re-form the link while lane 6 is still held in reset
  task automatic run_malformed_live();
    training_fields fields = new();
    int eios = 0;
    int earlier [LANES] = '{default: 0};
    int restarts [LANES] = '{default: 0};
    set_all_periods(0.995, 0.941, 1.000);
    map.start = 8'h11;
    bring_up(1'b0);
    wait_delivery(20, 3000.0);
    #200;
    for (int t = 0; t < LANES; t++) begin
      restarts[t] = monitor[t].relocks;
      earlier[t] = monitor[t].delivered;
    end

    fields.rate = 8'h9E;
    links[4].add_training(KIND_TS1, 4, fields);
    links[4].add_data(4);
    eios = next_block(4);
    links[4].add_kind(KIND_EIOS);
    for (int n = 4; n < LANES; n++) begin
      source[n].malformed[eios] = 2 * n - 7;
    end
    links[4].add_data(10);
    links[4].add_skp();
    links[4].add_data(30);
    watch_from_now();
    #600;
    watching = 1'b0;

    expect_forwarded(8'hF0, eios, "malformed EIOS forwarded");
    expect_no_restart(8'hFF, restarts, "malformed EIOS");
    for (int t = 4; t < LANES; t++) begin
      bench_report::expect_true(monitor[t].delivered > earlier[t] + 100, "malformed EIOS",
        $sformatf("tx lane %0d sent %0d blocks in 600 ns after the malformed EIOS", t, monitor[t].delivered - earlier[t]));
    end
    bench_report::expect_true(seen_stop == 8'h00, "malformed EIOS", $sformatf("tx_idle rose on tx lanes %02h", seen_stop));
    bench_report::expect_true(seen_idle == 8'h00, "malformed EIOS", $sformatf("mgmt_link_idle rose to %02h", seen_idle));
    bench_report::expect_true(seen_unlock == 8'h00, "malformed EIOS", $sformatf("mgmt_lane_lock fell on lanes %02h", seen_unlock));
    bench_report::expect_true(seen_skew == 8'h00, "malformed EIOS", $sformatf("mgmt_skew_error rose to %02h", seen_skew));
    bench_report::expect_true(mgmt_link_rate[14:12] == 3'd0, "malformed EIOS",
      $sformatf("link 4 took rate %0d at a malformed EIOS without a receive reset", mgmt_link_rate[14:12]));

    // receive reset of lane 6 alone, 200 cycles long
    disturb(8'h10);
    @(posedge rx_clk[6]);
    #(rx_period[6] * $urandom_range(900, 100) / 1000.0);
    rx_rst_n[6] = 1'b0;
    watch_from_now();
    repeat (200) @(posedge rx_clk[6]);
    watching = 1'b0;
    bench_report::expect_true((seen_stop & 8'hB0) == 8'hB0, "reset after SKP",
      $sformatf("tx lanes %02h of link 4 did not stop while rx lane 6 was held in a reset that followed a SKP after its malformed EIOS",
                ~seen_stop & 8'hB0));
    #(rx_period[6] * $urandom_range(900, 100) / 1000.0);
    rx_rst_n[6] = 1'b1;
    recover(8'h10, 30, 1'b0);
    recover(8'h10, 30, 1'b1);
    #600;
    strict(8'h10);
    #150;
    expect_lock(8'hFF, "after the receive reset");
    finish_checks(200.0);
    report_lanes();
  endtask

  // One invalid sync header on one member's TS1 or TS2 start and on one member's SKP start of a
  // running x8 link under a 5,000 ppm fill: no skew error, no stop, each block leaves exactly as
  // received, and no member adds or drops a word in that SKP. Each SKP so hit is 16 symbols long,
  // the length of a data block, and data follows it, because the lane's scramblers run on
  // through it and a TS rewrite would read shifted symbols until the next EIEOS
  task automatic run_header_starts();
    training_fields fields = new();
    int first = 0;
    int restarts [LANES] = '{default: 0};
    int dropped [LANES] = '{default: 0};
    int lanes [4] = '{5, 0, 2, 7};
    set_all_periods(0.995, 0.941, 1.000);
    map.start = 8'h01;
    bring_up(1'b0);
    links[0].skp_interval = 24;
    wait_delivery(20, 3000.0);
    lockstep_idle = 1'b1;
    #300;
    for (int t = 0; t < LANES; t++) begin
      restarts[t] = monitor[t].relocks;
      dropped[t] = monitor[t].skp_dropped;
    end
    watch_from_now();

    // the first TS1 of a sequence on lane 5, then a TS2 in the middle on the source lane
    first = next_block(0);
    links[0].add_training(KIND_TS1, 6, fields);
    links[0].add_training(KIND_TS2, 6, fields);
    links[0].add_kind(KIND_OTHER);
    links[0].add_data(20);
    source[5].header_errors[first] = 2'b11;
    source[0].header_errors[first + 8] = 2'b00;

    // SKP starts, each on another lane, with every other SKP of the link free to change
    for (int round = 0; round < 8; round++) begin
      links[0].add_data(20);
      first = next_block(0);
      links[0].add_skp(16);
      links[0].script[$].skp_fixed = 1'b1;
      source[lanes[round % 4]].header_errors[first] = (round % 2 == 0) ? 2'b11 : 2'b00;
      links[0].add_data(20);
    end
    while (links[0].script.size() > 0) begin
      #20;
    end
    #600;
    watching = 1'b0;

    expect_no_restart(8'hFF, restarts, "invalid header on a start");
    bench_report::expect_true(seen_skew == 8'h00, "invalid header on a start", $sformatf("mgmt_skew_error rose to %02h", seen_skew));
    bench_report::expect_true(seen_stop == 8'h00, "invalid header on a start", $sformatf("tx_idle rose on tx lanes %02h", seen_stop));
    bench_report::expect_true(seen_unlock == 8'h00, "invalid header on a start", $sformatf("mgmt_lane_lock fell on lanes %02h", seen_unlock));
    expect_link_status("after the invalid headers");
    for (int t = 0; t < LANES; t++) begin
      $display("  tx lane %0d: %0d SKP words dropped in other SKP meanwhile", t, monitor[t].skp_dropped - dropped[t]);
    end
    bench_report::expect_true(monitor[0].skp_dropped > dropped[0], "SKP drop active",
      "no SKP word dropped during the run, so the fill never reached the high mark");
    finish_checks(200.0);
    report_lanes();
  endtask

  // Malformed EIEOS in back-to-back pairs on a running x8 link: the first of a pair on lane 2,
  // the second on lane 6, both on lane 4. The TS1 after each pair is the alignment point, and
  // both scramblers of each lane reload after either EIEOS, so every block leaves exact
  task automatic run_malformed_pair();
    training_fields fields = new();
    int first = 0;
    int restarts [LANES] = '{default: 0};
    set_all_periods(0.995, 0.941, 1.000);
    map.start = 8'h01;
    bring_up(1'b0);
    wait_delivery(20, 3000.0);
    lockstep_idle = 1'b1;
    #200;
    for (int t = 0; t < LANES; t++) begin
      restarts[t] = monitor[t].relocks;
    end
    watch_from_now();
    for (int round = 0; round < 3; round++) begin
      links[0].add_data(20);
      first = next_block(0);
      links[0].add_kind(KIND_EIEOS, 2);
      links[0].add_training(KIND_TS1, 4, fields);
      source[2].malformed[first] = 1 + 5 * round;
      source[6].malformed[first + 1] = 2 + 4 * round;
      source[4].malformed[first] = 15 - round;
      source[4].malformed[first + 1] = 7;
    end
    links[0].add_training(KIND_TS2, 4, fields);
    links[0].add_kind(KIND_OTHER);
    links[0].add_data(20);
    while (links[0].script.size() > 0) begin
      #20;
    end
    #500;
    watching = 1'b0;

    expect_no_restart(8'hFF, restarts, "malformed EIEOS pair");
    bench_report::expect_true(seen_skew == 8'h00, "malformed EIEOS pair", $sformatf("mgmt_skew_error rose to %02h", seen_skew));
    bench_report::expect_true(seen_stop == 8'h00, "malformed EIEOS pair", $sformatf("tx_idle rose on tx lanes %02h", seen_stop));
    bench_report::expect_true(seen_unlock == 8'h00, "malformed EIEOS pair", $sformatf("mgmt_lane_lock fell on lanes %02h", seen_unlock));
    expect_link_status("after the malformed EIEOS pairs");
    finish_checks(200.0);
    report_lanes();
  endtask

  // deskew cases

  task automatic wait_lanes_awake(bit [7:0] lanes, real limit_ns);
    realtime limit = $realtime + limit_ns;
    bit awake = 1'b0;
    while (!awake && $realtime < limit) begin
      awake = 1'b1;
      for (int n = 0; n < LANES; n++) begin
        if (lanes[n] && lane_idle[n]) begin
          awake = 1'b0;
        end
      end
      #10;
    end
    bench_report::expect_true(awake, "bench", "receive lanes never left electrical idle");
  endtask

  task automatic wait_stop(bit [7:0] tx_lanes, real limit_ns, output bit stopped);
    realtime limit = $realtime + limit_ns;
    while ((tx_idle & tx_lanes) != tx_lanes && $realtime < limit) begin
      @(posedge tx_clk);
    end
    stopped = (tx_idle & tx_lanes) == tx_lanes;
  endtask

  function automatic void judge_bits(bit on);
    for (int t = 0; t < LANES; t++) begin
      monitor[t].judge_bits = on;
    end
  endfunction

  function automatic void phy_in_step();
    for (int n = 0; n < LANES; n++) begin
      phy_wake_delay[n] = 0;
      phy_late_lock[n] = 0;
      phy_reset_hold[n] = 16;
    end
  endfunction

  // the link wakes without skew and must form with every member, exact and in lockstep from its
  // first alignment point
  task automatic wake_without_skew();
    for (int n = 0; n < LANES; n++) begin
      phy_skew_bits[n] = 0;
    end
    strict(8'h01);
    links[0].skp_interval = 32;
    point_from[0] = next_block(0);
    forget_starts();
    links[0].add_wake_sequence(1'b0);
    mark_delivery();
    wake_lanes(8'hFF);
    wait_delivery(20, 3000.0);
    #100;
    if (start_check != "") begin
      expect_common_start(8'h01, start_check);
    end
    bench_report::expect_true(!mgmt_skew_error[0], "skew flag", "mgmt_skew_error bit 0 still set after the link formed without skew");
    expect_link_status("after the skew");
    finish_checks(150.0);
  endtask

  // each case prints its own verdict beside the run's
  int case_errors = 0;

  // each case shows its own first 40 failures
  function automatic void case_begins();
    case_errors = bench_report::errors;
    bench_report::shown = 0;
  endfunction

  function automatic void case_verdict(string name);
    int failures = bench_report::errors - case_errors;
    $display("CASE %s %s, %0d failures", name, (failures == 0) ? "PASS" : "FAIL", failures);
  endfunction

  // lane 7 early by this many bits in the first round and 3 more in each later one, and each
  // other lane by up to one word more at random
  localparam int FULL_EARLY_BITS = 30 * 32 + 6;

  // Lane 7 is 29 to 32 words ahead of the other members, beyond the tolerated skew, with every
  // receive clock at a random phase. Its buffer is then near full when the others reach the
  // point, and a read that waits for their words lets a word arrive for a full buffer. Each of
  // 8 rounds wakes the link with new skews and phases, and every block may be lost. The skew
  // error must rise, and no block may leave twice.
  task automatic run_deskew_full();
    int rounds_with_error = 0;
    case_begins();
    set_all_periods(0.995, 0.941, 1.000);
    phy_in_step();
    map.start = 8'h01;
    power_up();
    configure(1'b1);
    build_links(1'b0);
    links[0].script.delete();
    links[0].skp_interval = 32;
    checking = 1'b1;
    for (int round = 0; round < 8; round++) begin
      int least = 0;
      int most = 0;
      for (int n = 0; n < LANES; n++) begin
        phy_skew_bits[n] = $urandom_range(31, 0) + ((n == 7) ? 0 : FULL_EARLY_BITS + 3 * round);
        rx_phase_ns[n] = rx_period[n] * $urandom_range(999, 0) / 1000.0;
      end
      least = phy_skew_bits[0];
      most = phy_skew_bits[0];
      for (int n = 1; n < 7; n++) begin
        least = (phy_skew_bits[n] < least) ? phy_skew_bits[n] : least;
        most = (phy_skew_bits[n] > most) ? phy_skew_bits[n] : most;
      end
      disturb(8'h01);
      links[0].losing = 1'b1;
      links[0].add_data(28);
      links[0].add_kind(KIND_EIEOS);
      links[0].add_data(30);
      links[0].add_kind(KIND_EIEOS);
      links[0].add_skp();
      links[0].add_data(31);
      links[0].add_eios_idle();
      links[0].losing = 1'b0;
      watch_from_now();
      @(posedge core_clk);
      wake_lanes(8'hFF);
      wait_lanes_awake(8'hFF, 500.0);
      wait_lanes_idle(8'hFF, 3000.0);
      watching = 1'b0;
      $display("  round %0d: lane 7 early by %0d to %0d bits, mgmt_skew_error bit 0 %0s", round,
               least - phy_skew_bits[7], most - phy_skew_bits[7], seen_skew[0] ? "rose" : "stayed low");
      rounds_with_error += seen_skew[0];
      #20;
    end
    bench_report::expect_true(rounds_with_error > 0, "skew flag",
      "mgmt_skew_error bit 0 never rose with lane 7 29 to 32 words early");
    report_lanes();
    case_verdict("deskew_full");
  endtask

  // Lane 7 about 30 to 31 words early with no SKP, so that every alignment point follows an EIEOS and
  // every forming is exact from its first block, and with the clocks in phase. Blocks may be
  // lost, but each block that leaves is judged bit for bit, and every transmit start must be at an
  // alignment point of the wake in progress. Then the link wakes without skew.
  task automatic run_deskew_stale();
    case_begins();
    set_all_periods(1.000, 0.941, 1.000);
    rx_phase_random = 1'b0;
    phy_in_step();
    map.start = 8'h01;
    power_up();
    configure(1'b1);
    build_links(1'b0);
    links[0].script.delete();
    links[0].skp_interval = 1 << 20;
    checking = 1'b1;
    start_check = "blocks before the first point";
    for (int round = 0; round < 4; round++) begin
      for (int n = 0; n < LANES; n++) begin
        phy_skew_bits[n] = $urandom_range(31, 0) + ((n == 7) ? 0 : 30 * 32 + 22);
      end
      disturb(8'h01);
      judge_bits(1'b1);
      point_from[0] = next_block(0);
      links[0].losing = 1'b1;
      links[0].add_data(28);
      for (int point = 0; point < 6; point++) begin
        links[0].add_kind(KIND_EIEOS);
        links[0].add_data(30);
      end
      links[0].add_eios_idle();
      links[0].losing = 1'b0;
      watch_from_now();
      wake_lanes(8'hFF);
      wait_lanes_awake(8'hFF, 500.0);
      wait_lanes_idle(8'hFF, 3000.0);
      watching = 1'b0;
      $display("  round %0d: mgmt_skew_error bit 0 %0s, transmit starts on lanes %02h", round,
               seen_skew[0] ? "rose" : "stayed low", seen_start);
      #100;
    end
    judge_bits(1'b0);
    wake_without_skew();
    report_lanes();
    case_verdict("deskew_stale");
  endtask

  // Members carry an invalid sync header on the SKP that is the link's first alignment point after
  // a re-form by a write of LINK_START, so they have no copy of the point. The link must give the
  // point up without a skew error and form with every member at the block after an EIEOS 130
  // words on, past the 96 words in which a noted lane keeps no point and past the second drain.
  // It is exact from there, every transmit lane starts once, and nothing ahead of that point
  // leaves. With close set, an EIEOS pair follows the SKP, so that its point comes 12 words after
  // the SKP and must not be taken either.
  // skew inside the tolerance: each round wakes the link, which forms at the block after the second
  // EIEOS, and an EIOS follows that point after a few blocks. Every transmit start must be at an
  // alignment point of the wake in progress, so a word held from an earlier wake fails at once
  task automatic run_stale_inside();
    int tail = 3;
    void'($value$plusargs("tail=%d", tail));
    case_begins();
    set_all_periods(1.000, 0.941, 1.000);
    rx_phase_random = 1'b0;
    phy_in_step();
    map.start = 8'h01;
    power_up();
    configure(1'b1);
    build_links(1'b0);
    links[0].script.delete();
    links[0].skp_interval = 1 << 20;
    checking = 1'b1;
    start_check = "blocks before the first point";
    for (int round = 0; round < 3; round++) begin
      for (int n = 0; n < LANES; n++) begin
        phy_skew_bits[n] = $urandom_range(31, 0);
      end
      disturb(8'h01);
      judge_bits(1'b1);
      point_from[0] = next_block(0);
      links[0].losing = 1'b1;
      links[0].add_data(28);
      links[0].add_kind(KIND_EIEOS);
      links[0].add_data(24);
      links[0].add_kind(KIND_EIEOS);
      links[0].add_data(tail);
      links[0].add_eios_idle();
      links[0].losing = 1'b0;
      watch_from_now();
      wake_lanes(8'hFF);
      wait_lanes_awake(8'hFF, 500.0);
      wait_lanes_idle(8'hFF, 3000.0);
      watching = 1'b0;
      $display("  round %0d at %0t: mgmt_skew_error bit 0 %0s, transmit starts on lanes %02h", round, $realtime,
               seen_skew[0] ? "rose" : "stayed low", seen_start);
      #100;
    end
    judge_bits(1'b0);
    wake_without_skew();
    report_lanes();
    case_verdict("stale_inside");
  endtask

  task automatic header_round(string check, bit [7:0] hit, bit close);
    ring_frame frame;
    bit stopped = 1'b0;
    int skp = 0;
    int point = 0;
    bench_report::shown = 0;
    watch_from_now();
    skew_check = check;
    disturb(8'h01);
    frame = ring_post(0, 1'b1, 8'h00, map.start | 8'h01);
    wait_stop(tx_lanes_of_link(0), 1000.0, stopped);
    bench_report::expect_true(stopped, check, $sformatf("tx_idle %02h after a write of LINK_START", tx_idle));

    // the drain of 64 cycles ends within the 20 data blocks
    links[0].add_data(20);
    skp = next_block(0);
    links[0].add_skp(16);
    for (int n = 0; n < LANES; n++) begin
      if (hit[n]) begin
        source[n].header_errors[skp] = (n % 2 == 0) ? 2'b00 : 2'b11;
      end
    end
    if (close) begin
      links[0].add_kind(KIND_EIEOS, 2);
      links[0].add_recovery(28);
    end else begin
      links[0].add_recovery(30);
    end
    point = next_block(0);
    links[0].add_data(8);
    ring_wait(frame);
    map_snapshot(written_map);
    map_written = 1'b1;
    map_update();
    while (links[0].script.size() > 0) begin
      #20;
    end
    #100;
    watching = 1'b0;
    skew_check = "";
    strict(8'h01);

    $display("  SKP %0d with an invalid header on lanes %02h, next point at block %0d", skp, hit, point);
    expect_forwarded(8'hFF, point, check);
    for (int n = 0; n < LANES; n++) begin
      bench_report::expect_true(!source[n].blocks[point - 1].delivered && !source[n].blocks[skp].delivered, check,
        $sformatf("tx lane %0d sent a block ahead of the point at block %0d", map.tx_of_rx[n], point));
    end
    for (int t = 0; t < LANES; t++) begin
      bench_report::expect_true(start_count[t] == 1, check,
        $sformatf("tx lane %0d started %0d times after the map write, once expected", t, start_count[t]));
    end
  endtask

  // one member, two members, then one member with an EIEOS pair right after the SKP
  task automatic run_reform_header();
    case_begins();
    set_all_periods(1.000, 0.941, 1.000);
    map.start = 8'h01;
    bring_up(1'b0);
    links[0].skp_interval = 1 << 20;
    wait_delivery(20, 3000.0);
    lockstep_idle = 1'b1;
    #200;
    header_round("point given up", 8'h08, 1'b0);
    header_round("point given up", 8'h41, 1'b0);
    header_round("close points", 8'h40, 1'b1);
    expect_lock(8'hFF, "at the end");
    expect_link_status("at the end");
    finish_checks(200.0);
    report_lanes();
    case_verdict("reform_header");
  endtask

  // Eight x1 links, re-formed by a write of LINK_START with its own value. On every lane the first
  // point after the drain, a SKP, carries an invalid header, and an EIEOS pair follows it, so that
  // the pair's point comes 12 words after the SKP. The lane keeps no point for its next 96 words,
  // and each link must form alone at the block after an EIEOS 128 words after the SKP, exact, with
  // no skew error, one start per transmit lane and nothing ahead of that block sent. A data block
  // with an invalid header 4 blocks after that point must leave as data without a re-form.
  task automatic run_reform_x1();
    string check = "noted x1 lane";
    ring_frame frame;
    bit stopped = 1'b0;
    int skp [LANES];
    int point [LANES];
    case_begins();
    set_all_periods(1.000, 0.941, 1.000);
    map.start = 8'hFF;
    bring_up(1'b0);
    for (int n = 0; n < LANES; n++) begin
      links[n].skp_interval = 1 << 20;
    end
    wait_delivery(20, 3000.0);
    #200;

    watch_from_now();
    skew_check = check;
    disturb(8'hFF);
    frame = ring_post(0, 1'b1, 8'h00, map.start);
    wait_stop(8'hFF, 1000.0, stopped);
    bench_report::expect_true(stopped, check, $sformatf("tx_idle %02h after a write of LINK_START", tx_idle));
    for (int n = 0; n < LANES; n++) begin
      links[n].add_data(20);
      skp[n] = next_block(n);
      links[n].add_skp(16);
      source[n].header_errors[skp[n]] = (n % 2 == 0) ? 2'b00 : 2'b11;
      links[n].add_kind(KIND_EIEOS, 2);
      links[n].add_recovery(28);
      point[n] = next_block(n);
      links[n].add_data(8);
      source[n].header_errors[point[n] + 4] = (n % 2 == 0) ? 2'b11 : 2'b00;
    end
    ring_wait(frame);
    map_snapshot(written_map);
    map_written = 1'b1;
    map_update();
    for (int n = 0; n < LANES; n++) begin
      while (links[n].script.size() > 0) begin
        #20;
      end
    end
    #100;
    watching = 1'b0;
    skew_check = "";
    strict(8'hFF);

    for (int n = 0; n < LANES; n++) begin
      expect_forwarded(8'h01 << n, point[n], check);
      bench_report::expect_true(!source[n].blocks[point[n] - 1].delivered && !source[n].blocks[skp[n] + 2].delivered
                                && !source[n].blocks[skp[n]].delivered, check,
        $sformatf("tx lane %0d sent a block ahead of the point at block %0d", map.tx_of_rx[n], point[n]));
    end
    for (int t = 0; t < LANES; t++) begin
      bench_report::expect_true(start_count[t] == 1, check,
        $sformatf("tx lane %0d started %0d times after the map write, once expected", t, start_count[t]));
    end
    expect_lock(8'hFF, "at the end");
    expect_link_status("at the end");
    finish_checks(200.0);
    report_lanes();
    case_verdict("reform_x1");
  endtask

  // Lane 5 runs 20 words ahead of the other members, so that its buffer holds two starts with an
  // invalid sync header at once. Each round puts one on a SKP, the others' alignment point, and a
  // second on a block within 32 words: two blocks later, the next block, and a SKP four blocks
  // later. Then 32 SKPs carry an invalid header on lanes 1 and 5, one at each buffer entry of both.
  // No skew error, no stop or restart, and every block leaves exact and in lockstep, with each SKP
  // so hit at its received length.
  task automatic run_header_twice();
    int restarts [LANES] = '{default: 0};
    case_begins();
    set_all_periods(0.995, 0.941, 1.000);
    phy_in_step();
    for (int n = 0; n < LANES; n++) begin
      phy_skew_bits[n] = (n == 5) ? 0 : 20 * 32 + $urandom_range(31, 0);
    end
    phy_skew_bits[1] = 10 * 32;
    map.start = 8'h01;
    power_up();
    configure(1'b1);
    build_links(1'b0);
    links[0].wake_gap = 24 + 20 / 4 + 4;
    links[0].script.delete();
    links[0].add_wake_sequence(1'b0);
    links[0].skp_interval = 24;
    checking = 1'b1;
    wake_lanes(8'hFF);
    wait_delivery(20, 3000.0);
    lockstep_idle = 1'b1;
    #200;
    for (int t = 0; t < LANES; t++) begin
      restarts[t] = monitor[t].relocks;
    end
    watch_from_now();
    skew_check = "two invalid headers";

    for (int round = 0; round < 3; round++) begin
      int skp = 0;
      links[0].add_data(20);
      skp = next_block(0);
      links[0].add_skp(16);
      links[0].script[$].skp_fixed = 1'b1;
      source[5].header_errors[skp] = (round == 1) ? 2'b00 : 2'b11;
      case (round)
        0: source[5].header_errors[skp + 2] = 2'b00;
        1: source[5].header_errors[skp + 1] = 2'b11;
        default: begin
          links[0].add_data(3);
          links[0].add_skp(16);
          links[0].script[$].skp_fixed = 1'b1;
          source[5].header_errors[skp + 4] = 2'b00;
        end
      endcase
      links[0].add_data(24);
    end

    // Lanes 1 and 5 carry an invalid header on the SKP of 16 symbols that starts each group of 17
    // blocks (68 words), and lane 1 is 10 words ahead of the others, so that its start waits in the
    // buffer too. Eight such starts lie 4 words apart modulo the depth, and a SKP of 20 symbols
    // after every eighth moves the next eight one word on, so the 32 starts meet every buffer
    // entry once.
    for (int round = 0; round < 32; round++) begin
      int skp = next_block(0);
      links[0].add_skp(16);
      links[0].script[$].skp_fixed = 1'b1;
      source[1].header_errors[skp] = (round % 2 == 0) ? 2'b00 : 2'b11;
      source[5].header_errors[skp] = (round % 2 == 0) ? 2'b11 : 2'b00;
      links[0].add_data(16);
      if (round % 8 == 7 && round < 31) begin
        links[0].add_skp(20);
        links[0].add_data(15);
      end
    end
    while (links[0].script.size() > 0) begin
      #20;
    end
    #200;
    watching = 1'b0;
    skew_check = "";

    expect_no_restart(8'hFF, restarts, "two invalid headers");
    bench_report::expect_true(seen_stop == 8'h00, "two invalid headers", $sformatf("tx_idle rose on tx lanes %02h", seen_stop));
    bench_report::expect_true(seen_unlock == 8'h00, "two invalid headers", $sformatf("mgmt_lane_lock fell on lanes %02h", seen_unlock));
    expect_link_status("after the invalid headers");
    finish_checks(200.0);
    report_lanes();
    case_verdict("header_twice");
  endtask

  // On a running x8 link one member receives the second EIEOS of a pair with an invalid sync
  // header, on lanes 3, 0 and 7 in turn. That start and the start after it are starts with an
  // invalid header on that lane, and the block after the pair is the others' alignment point. No
  // skew error, no stop or restart, and every block leaves exact and in lockstep.
  task automatic run_eieos_header();
    int restarts [LANES] = '{default: 0};
    int lanes [3] = '{3, 0, 7};
    case_begins();
    set_all_periods(0.995, 0.941, 1.000);
    map.start = 8'h01;
    bring_up(1'b0);
    links[0].skp_interval = 24;
    wait_delivery(20, 3000.0);
    lockstep_idle = 1'b1;
    #200;
    for (int t = 0; t < LANES; t++) begin
      restarts[t] = monitor[t].relocks;
    end
    watch_from_now();
    skew_check = "second EIEOS with an invalid header";
    for (int round = 0; round < 3; round++) begin
      int first = 0;
      links[0].add_data(20);
      first = next_block(0);
      links[0].add_kind(KIND_EIEOS, 2);
      source[lanes[round]].header_errors[first + 1] = (round == 1) ? 2'b00 : 2'b11;
      links[0].add_data(24);
    end
    while (links[0].script.size() > 0) begin
      #20;
    end
    #200;
    watching = 1'b0;
    skew_check = "";

    expect_no_restart(8'hFF, restarts, "second EIEOS with an invalid header");
    bench_report::expect_true(seen_stop == 8'h00, "second EIEOS with an invalid header", $sformatf("tx_idle rose on tx lanes %02h", seen_stop));
    bench_report::expect_true(seen_unlock == 8'h00, "second EIEOS with an invalid header", $sformatf("mgmt_lane_lock fell on lanes %02h", seen_unlock));
    expect_link_status("after the EIEOS pairs");
    finish_checks(200.0);
    report_lanes();
    case_verdict("eieos_header");
  endtask

  // An x8 link in training whose far end sends single EIEOS, one every 32 TS1. One member receives
  // an EIEOS with an invalid sync header, on lanes 3, 0 and 7 in turn. That block reads as data on
  // its lane and as an EIEOS on the others: no skew error, no stop or restart, and it leaves as
  // received on every lane. The retimer rewrite is off, because the hit lane descrambles the TS1
  // after it with the running key until the next EIEOS, and their rewrite would act on other bits
  task automatic run_eieos_single_header();
    training_fields fields = new();
    string check = "single EIEOS with an invalid header";
    int restarts [LANES] = '{default: 0};
    int lanes [3] = '{3, 0, 7};
    int hit [3] = '{default: 0};
    case_begins();
    set_all_periods(1.000, 0.941, 1.000);
    retimer_rules::rewrite_enable = 1'b0;
    map.start = 8'h01;
    power_up();
    configure(1'b1);
    build_links(1'b1);
    links[0].script.delete();
    links[0].losing = 1'b1;
    links[0].add_training(KIND_TS1, 28, fields);
    links[0].add_kind(KIND_EIEOS);
    links[0].add_training(KIND_TS1, 24, fields);
    links[0].add_kind(KIND_EIEOS);
    links[0].losing = 1'b0;
    links[0].add_training(KIND_TS1, 32, fields);
    links[0].add_kind(KIND_EIEOS);
    checking = 1'b1;
    wake_lanes(8'hFF);
    wait_delivery(20, 3000.0);
    lockstep_idle = 1'b1;
    for (int t = 0; t < LANES; t++) begin
      restarts[t] = monitor[t].relocks;
    end
    watch_from_now();
    skew_check = check;
    for (int round = 0; round < 3; round++) begin
      links[0].add_training(KIND_TS1, 32, fields);
      hit[round] = next_block(0);
      links[0].add_kind(KIND_EIEOS);
      source[lanes[round]].header_errors[hit[round]] = (round == 1) ? 2'b11 : 2'b00;
    end
    links[0].add_training(KIND_TS1, 32, fields);
    links[0].add_kind(KIND_EIEOS);
    links[0].add_training(KIND_TS1, 8, fields);
    while (links[0].script.size() > 0) begin
      #20;
    end
    #200;
    watching = 1'b0;
    skew_check = "";

    foreach (hit[round]) begin
      expect_forwarded(8'hFF, hit[round], check);
    end
    expect_no_restart(8'hFF, restarts, check);
    bench_report::expect_true(seen_stop == 8'h00, check, $sformatf("tx_idle rose on tx lanes %02h", seen_stop));
    bench_report::expect_true(seen_unlock == 8'h00, check, $sformatf("mgmt_lane_lock fell on lanes %02h", seen_unlock));
    bench_report::expect_true(mgmt_link_training[0] == 1'b1, "bench", "link 0 not in training");
    finish_checks(200.0);
    report_lanes();
    case_verdict("eieos_single_header");
  endtask

  // One member of a running x8 link loses block lock on four invalid headers in a row and locks
  // again on the EIEOS right after them, on lanes 2, 7 and 4 in turn. It reaches the block after
  // that EIEOS, the next alignment point, while the other members still hold the words that it
  // lost, so the read stops there and the other members fill. The first to fill decides: its next
  // word is not written, the skew error rises and the link re-forms, every transmit lane stops and
  // starts once, and the link forms again exact at the next EIEOS.
  task automatic run_deskew_stall();
    int lanes [3] = '{2, 7, 4};
    case_begins();
    set_all_periods(0.995, 0.941, 1.000);
    map.start = 8'h01;
    bring_up(1'b0);
    links[0].skp_interval = 1 << 20;
    wait_delivery(20, 3000.0);
    lockstep_idle = 1'b1;
    #200;
    for (int round = 0; round < 3; round++) begin
      int lane = lanes[round];
      int first = 0;
      int point = 0;
      watch_from_now();
      disturb(8'h01);
      links[0].add_data(4);
      first = next_block(0);
      links[0].add_data(4);
      links[0].add_kind(KIND_EIEOS);
      for (int i = 0; i < 4; i++) begin
        source[lane].header_errors[first + i] = (i % 2 == 0) ? 2'b11 : 2'b00;
      end
      links[0].add_data(30);
      links[0].add_recovery(2);
      point = next_block(0);
      links[0].add_data(8);
      while (links[0].script.size() > 0) begin
        #20;
      end
      #100;
      watching = 1'b0;
      strict(8'h01);

      $display("  round %0d: lane %0d, mgmt_skew_error %0s, starts %0d %0d %0d %0d %0d %0d %0d %0d", round, lane,
               seen_skew[0] ? "rose" : "stayed low", start_count[0], start_count[1], start_count[2], start_count[3],
               start_count[4], start_count[5], start_count[6], start_count[7]);
      bench_report::expect_true(seen_skew[0], "stalled members", "mgmt_skew_error bit 0 never rose while the members filled behind one member's point");
      bench_report::expect_true(seen_stop == 8'hFF, "stalled members", $sformatf("tx_idle rose only on tx lanes %02h", seen_stop));
      for (int t = 0; t < LANES; t++) begin
        bench_report::expect_true(start_count[t] == 1, "stalled members", $sformatf("tx lane %0d started %0d times, once expected", t, start_count[t]));
      end
      expect_forwarded(8'hFF, point, "stalled members");
    end
    finish_checks(200.0);
    expect_lock(8'hFF, "at the end");
    bench_report::expect_true(!mgmt_skew_error[0], "stalled members", "mgmt_skew_error bit 0 still set after the link formed again");
    report_lanes();
    case_verdict("deskew_stall");
  endtask

  // data with a SKP every 17 to 37 blocks, as in L0
  function automatic void add_skp_traffic(int blocks);
    int count = 0;
    while (count < blocks) begin
      int gap = $urandom_range(36, 16);
      links[0].add_data(gap);
      links[0].add_skp();
      count += gap + 1;
    end
  endfunction

  // One member of a running x8 link, 10 to 20 words later than the others and so inside the
  // tolerance, loses block lock on four invalid headers, one every other block. The link leaves
  // it out with the skew error and stops on near empty. The member locks again on a single
  // EIEOS, and only data and SKP ordered sets follow for about 10 us, so at every later point
  // the other members are read before the late member holds its copy. The link must still
  // re-form with every member: each transmit lane starts once, all on one edge at one point,
  // and the skew error falls. A start at a SKP is exact only from the next EIEOS, which ends
  // the round.
  task automatic run_late_rejoin();
    int lanes [2] = '{5, 2};
    int late [2] = '{10, 17};
    string check = "late rejoin";
    case_begins();
    watchdog_ns = $realtime + 40000.0;
    set_all_periods(0.995, 0.941, 1.000);
    phy_in_step();
    map.start = 8'h01;
    power_up();
    configure(1'b1);
    build_links(1'b0);
    links[0].skp_interval = 27;
    checking = 1'b1;
    for (int round = 0; round < 2; round++) begin
      int lane = lanes[round];
      int first = 0;
      int relock = 0;
      int window_end = 0;
      int point = 0;
      realtime locked_at = -1.0;
      realtime started_at = -1.0;
      bench_report::shown = 0;

      // the late lane trails every other member by late to late + 3 words
      for (int n = 0; n < LANES; n++) begin
        phy_skew_bits[n] = (n == lane) ? 32 * (late[round] + 3) : $urandom_range(96, 0);
      end
      links[0].script.delete();
      links[0].wake_gap = 24 + (late[round] + 3) / 4 + 4;
      links[0].add_wake_sequence(1'b0);
      mark_delivery();
      wake_lanes(8'hFF);
      wait_delivery(40, 3000.0);
      lockstep_idle = 1'b1;
      #150;
      bench_report::expect_true(!mgmt_skew_error[0], check,
        $sformatf("mgmt_skew_error bit 0 set with lane %0d %0d words late, before any invalid header", lane, late[round]));

      // lock loss, left out, relock, then data and SKP only
      watch_from_now();
      disturb(8'h01);
      start_check = check;
      links[0].add_data(4);
      first = next_block(0);
      links[0].add_data(8);
      for (int i = 0; i < 4; i++) begin
        source[lane].header_errors[first + 2 * i] = (i % 2 == 0) ? 2'b11 : 2'b00;
      end
      add_skp_traffic(120);
      relock = next_block(0);
      links[0].add_kind(KIND_EIEOS);
      point_from[0] = relock + 1;
      add_skp_traffic(2400);
      window_end = next_block(0);
      links[0].add_recovery(2);
      point = next_block(0);
      links[0].add_data(8);

      // judged when the window's last block has left lane 0, before the EIEOS that ends it
      while (source[0].next_index <= window_end) begin
        #10;
        if (locked_at < 0.0 && seen_unlock[lane] && mgmt_lane_lock[lane]) begin
          locked_at = $realtime;
        end
        if (started_at < 0.0 && seen_start != 0) begin
          started_at = $realtime;
        end
      end
      $display("  round %0d: lane %0d %0d words late locks again at %0.0f ns, transmit starts on lanes %02h %0s, mgmt_skew_error %02h at %0.0f ns",
               round, lane, late[round], locked_at, seen_start, (started_at < 0.0) ? "never" : $sformatf("at %0.0f ns", started_at),
               mgmt_skew_error, $realtime);
      bench_report::expect_true(seen_unlock[lane] && locked_at >= 0.0, check, $sformatf("lane %0d did not lose block lock and lock again", lane));
      bench_report::expect_true(seen_skew[0], check, $sformatf("mgmt_skew_error bit 0 never rose with lane %0d out of lock", lane));
      bench_report::expect_true(seen_stop == 8'hFF, check, $sformatf("tx_idle rose only on tx lanes %02h", seen_stop));
      for (int t = 0; t < LANES; t++) begin
        bench_report::expect_true(start_count[t] == 1, check,
          $sformatf("tx lane %0d started %0d times since the invalid headers on lane %0d, once expected", t, start_count[t], lane));
      end
      expect_common_start(8'h01, check);
      bench_report::expect_true(!mgmt_skew_error[0], check,
        $sformatf("mgmt_skew_error bit 0 still set %0.0f ns after lane %0d locked again", $realtime - locked_at, lane));
      expect_lock(8'hFF, "after the relock");

      // exact again from the EIEOS after the window
      while (links[0].script.size() > 0) begin
        #20;
      end
      #100;
      watching = 1'b0;
      start_check = "";
      strict(8'h01);
      expect_forwarded(8'hFF, point, check);
      #200;
      bench_report::expect_true(!mgmt_skew_error[0], check, "mgmt_skew_error bit 0 set at the end of the round");
      expect_lock(8'hFF, "at the end of the round");
      idle_links(8'hFF);
      finish_checks(150.0);
    end
    report_lanes();
    case_verdict("late_rejoin");
  endtask

  // time at which lane n puts the bit at the position on the wire, from the words it has sent,
  // with the bits of a word spread over its cycle
  function automatic realtime wire_time(int n, longint position);
    longint next_word_bit = source[n].next_bit - source[n].pending.count;
    return source[n].word_time[$] + rx_period[n] * (1.0 + real'(position - next_word_bit) / 32.0);
  endfunction

  // bit position of the next block to be scripted on lane n
  function automatic longint script_position(int n);
    longint position = source[n].next_bit;
    for (int index = source[n].next_index; index < links[0].schedule.size(); index++) begin
      position += 2 + 8 * links[0].schedule[index].symbols;
    end
    return position;
  endfunction

  // The link is re-formed by a write of LINK_START with its own value. Its first alignment point,
  // a SKP, leaves the earliest member's PHY offset_ns after the frame enters the ring, as near as
  // whole words allow, and carries an invalid header on the lanes in hit. The next point follows
  // an EIEOS gap blocks later. No skew error may rise, every transmit lane starts exactly once,
  // either all with the SKP or all with the block after the EIEOS, and that block leaves exact.
  //
  // Ring registers reach the core side through a handshake whose rounds run back to back, so the
  // time from a frame to the re-form depends on the round that the write meets. Every step posts
  // its frame on the same phase of a grid of 30 ring_clk cycles, a whole number of rounds, and the
  // time from the frame to the stop of the transmit lanes must then agree between steps.
  localparam int STEP_RING_CYCLES = 30;
  realtime first_stop = -1.0;

  task automatic drain_step(string check, real offset_ns, bit [7:0] hit, int gap, output bit at_skp);
    ring_frame frame;
    realtime entry = 0.0;
    realtime target = 0.0;
    realtime stop = 0.0;
    longint base [LANES];
    int early = 0;
    int blocks = -1;
    int symbols = 8;
    int skp = 0;
    int point = 0;
    bit [7:0] skp_first = '0;
    bit stopped = 1'b0;
    real error = 0.0;
    // a bound held in a variable, so that the simulator does not unroll the whole search
    int search_blocks = 64;

    ring_drain();
    while (ring_cycle % STEP_RING_CYCLES != 0) begin
      @(posedge ring_clk);
    end
    #(ring_period / 2.0);
    watch_from_now();
    skew_check = check;
    disturb(8'h01);
    frame = ring_post(0, 1'b1, 8'h00, map.start | 8'h01);
    entry = $realtime + ring_period / 2.0;
    target = entry + offset_ns;

    // a SKP of 8 to 24 symbols and some data blocks ahead of the one that the step is about
    for (int n = 0; n < LANES; n++) begin
      base[n] = script_position(n);
    end
    for (int count = 0; count < search_blocks; count++) begin
      for (int length = 8; length <= 24; length += 4) begin
        realtime start = 0.0;
        int first = 0;
        for (int n = 0; n < LANES; n++) begin
          realtime lane_start = wire_time(n, base[n] + 2 + 8 * length + 130 * count);
          if (n == 0 || lane_start < start) begin
            start = lane_start;
            first = n;
          end
        end
        if (blocks < 0 || (start - target) * (start - target) < error * error) begin
          blocks = count;
          symbols = length;
          early = first;
          error = start - target;
        end
      end
    end
    bench_report::expect_true(error * error < 0.36, "bench", $sformatf("no block layout puts the SKP within 0.6 ns of %0.1f ns", target));
    links[0].add_skp(symbols);
    links[0].add_data(blocks);
    skp = next_block(0);
    links[0].add_skp(16);
    for (int n = 0; n < LANES; n++) begin
      if (hit[n]) begin
        source[n].header_errors[skp] = (n % 2 == 0) ? 2'b00 : 2'b11;
      end
    end
    links[0].add_recovery(gap);
    point = next_block(0);
    links[0].add_data(4);

    wait_stop(tx_lanes_of_link(0), 200.0, stopped);
    stop = $realtime - entry;
    bench_report::expect_true(stopped, check, $sformatf("tx_idle %02h after a write of LINK_START", tx_idle));
    if (first_stop < 0.0) begin
      first_stop = stop;
    end
    bench_report::expect_true(stop > first_stop - 1.5 && stop < first_stop + 1.5, "bench",
      $sformatf("the link stopped %0.1f ns after the frame, %0.1f ns in the first step", stop, first_stop));
    ring_wait(frame);
    map_snapshot(written_map);
    map_written = 1'b1;
    map_update();
    while (links[0].script.size() > 0) begin
      #10;
    end
    #60;
    watching = 1'b0;
    skew_check = "";
    strict(8'h01);

    for (int t = 0; t < LANES; t++) begin
      skp_first[t] = first_word[t][1:0] == SYNC_ORDERED_SET && first_word[t][9:2] == SYM_SKP;
    end
    at_skp = skp_first == 8'hFF;
    $display("  SKP %0d leaves lane %0d at %0.1f ns after the frame, stop at %0.1f ns: tx lanes start with %0s, skew error %0s",
             skp, early, offset_ns + error, stop, (skp_first == 8'hFF) ? "the SKP" : (skp_first == 8'h00) ? "the block after the EIEOS" : "different blocks",
             seen_skew[0] ? "rose" : "low");
    bench_report::expect_true(skp_first == 8'h00 || skp_first == 8'hFF, check,
      $sformatf("tx lanes %02h start with the SKP and the others do not, with the SKP at %0.1f ns", skp_first, offset_ns));
    for (int t = 0; t < LANES; t++) begin
      bench_report::expect_true(start_count[t] == 1, check,
        $sformatf("tx lane %0d started %0d times after the map write, once expected", t, start_count[t]));
    end
    expect_forwarded(8'hFF, point, check);
  endtask

  // The members are up to four words apart. A first write, with the SKP well after the drain,
  // gives the time at which the link stops. In 12 further steps the SKP leaves the earliest member
  // 37.5 to 40.25 ns after that time, 0.25 ns apart, so that each of three words is taken at four
  // clock phases. The sweep must cross the end of the drain: every member discards the SKP in the
  // first steps and keeps it in the last.
  task automatic run_drain_end();
    int kept = 0;
    int steps = 12;
    bit at_skp = 1'b0;
    case_begins();
    set_all_periods(0.995, 0.941, 1.000);
    for (int n = 0; n < LANES; n++) begin
      phy_skew_bits[n] = 32 * (n % 4) + $urandom_range(31, 0);
    end
    map.start = 8'h01;
    bring_up(1'b0);
    links[0].skp_interval = 1 << 20;
    wait_delivery(20, 3000.0);
    lockstep_idle = 1'b1;

    first_stop = -1.0;
    drain_step("drain end", 120.0, 8'h00, 12, at_skp);
    for (int step = 0; step < steps; step++) begin
      drain_step("drain end", first_stop + 37.5 + step * 0.25, 8'h00, 12, at_skp);
      kept += at_skp;
    end
    bench_report::expect_true(kept > 0 && kept < steps, "bench",
      $sformatf("the SKP was kept in %0d of %0d steps, so the sweep did not cross the end of the drain", kept, steps));
    report_lanes();
    case_verdict("drain_end");
  endtask

  // Lane 6 runs 16 to 18 words ahead of the other members and carries an invalid sync header on
  // the first SKP after the write. Its copy leaves 2 to 12 ns before the earliest copy that a
  // member keeps in drain_end, so the drain discards it near its end, and the other members'
  // copies arrive after that end. Every copy must be discarded, with no skew error, and the link
  // must form at the block after the next EIEOS.
  task automatic run_drain_header();
    bit at_skp = 1'b0;
    case_begins();
    set_all_periods(0.995, 0.941, 1.000);
    phy_in_step();
    for (int n = 0; n < LANES; n++) begin
      phy_skew_bits[n] = (n == 6) ? $urandom_range(31, 0) : 16 * 32 + $urandom_range(63, 0);
    end
    map.start = 8'h01;
    power_up();
    configure(1'b1);
    build_links(1'b0);
    links[0].wake_gap = 24 + 18 / 4 + 4;
    links[0].script.delete();
    links[0].add_wake_sequence(1'b0);
    links[0].skp_interval = 1 << 20;
    checking = 1'b1;
    wake_lanes(8'hFF);
    wait_delivery(20, 3000.0);
    lockstep_idle = 1'b1;
    first_stop = -1.0;
    drain_step("start inside the drain", 120.0, 8'h00, 16, at_skp);
    for (int step = 0; step < 4; step++) begin
      drain_step("start inside the drain", first_stop + 27.0 + 3 * step * core_period, 8'h40, 16, at_skp);
      bench_report::expect_true(!at_skp, "start inside the drain", "the link formed at the SKP that lane 6 received with an invalid header");
    end
    report_lanes();
    case_verdict("drain_header");
  endtask

  // run selection, watchdog and verdict

  real watchdog_ns = 20000.0;

  function automatic void verdict();
    $display("%0d checks, %0d failures, %0.0f ns simulated", bench_report::checks, bench_report::errors, $realtime);
    if (bench_report::errors == 0 && bench_report::checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  initial begin
    while ($realtime < watchdog_ns) begin
      #1000;
    end
    bench_report::fail("watchdog", $sformatf("run %s still going at %0.0f ns", test_name, watchdog_ns));
    verdict();
  end

  int seed = 1;

  // settings every run starts from, drawn from the seed
  function automatic void start_settings(string name);
    void'($urandom(seed));
    map = new();
    map_unknown();
    map_resolved = 1'b0;
    for (int n = 0; n < LANES; n++) begin
      monitor[n] = new(n);
      lane_number[n] = $test$plusargs("same_lane_number") ? 0 : n;
      polarity_setting[n] = 8'h02;
      rx_period[n] = 1.000;
      phy_clock_hold[n] = 16 + $urandom_range(4, 0);
      phy_reset_hold[n] = 16 + $urandom_range(4, 0);
      phy_wake_delay[n] = $urandom_range(2, 0);
    end
    reset_written();
    rx_phase_random = (name == "workload" || name == "sris" || name == "resets" || name == "errors");
    watchdog_ns = $realtime + 20000.0;
  endfunction

  // Between runs of one simulation every lane goes to electrical idle through the PHY model,
  // then core, transmit and ring resets are asserted and the bench state is rebuilt, so that the
  // next run starts as it would alone
  task automatic restart();
    realtime limit = $realtime + 3000.0;
    ring_drain();
    while (noise_watchers > 0 && $realtime < limit) begin
      #10;
    end
    checking = 1'b0;
    lockstep_idle = 1'b0;
    watching = 1'b0;
    skew_check = "";
    start_check = "";
    for (int n = 0; n < LANES; n++) begin
      point_from[n] = 0;
      start_words[n] = -1;
      wake_request[n] = 1'b0;
      if (source[n] != null) begin
        source[n].quiet = 1'b1;
      end
      if (rx_running[n] || !lane_idle[n]) begin
        idle_pending[n] = 1'b1;
      end
    end
    wait_lanes_idle(8'hFF, 500.0);
    while ($realtime < limit && (noise_watchers > 0 || rx_running.or() != 1'b0 || idle_pending.or() != 1'b0)) begin
      #10;
    end
    bench_report::expect_true(noise_watchers == 0 && rx_running.or() == 1'b0 && idle_pending.or() == 1'b0, "restart",
      "receive lanes still running 3 us after the restart began");
    checking_ring = 1'b0;
    core_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #100;
    if (capture) begin
      capture = 1'b0;
      scan_mode = 1'b0;
      #100;
    end

    for (int n = 0; n < LANES; n++) begin
      links[n] = null;
      source[n] = null;
      groups[n] = null;
      phy_reset_late[n] = 0;
      phy_skew_bits[n] = 0;
      phy_late_lock[n] = 0;
      rx_phase_ns[n] = -1.0;
      eios_left[n] = 0.0;
      disagree_cycles[n] = 0;
      delivery_base[n] = 0;
    end
    ring_sending.delete();
    ring_waiting.delete();
    ring_collected = 0;
    ring_gap_cycles = 0;
    unused_reported = '0;
    unknown_reported = 1'b0;
    lockstep_reported = '0;
    previous_idle = '1;
    lock_low_seen = 1'b0;
    locked_after_eios = 0;
    awake_after_eios = 0;
    cycles_after_eios = 0;
    retimer_rules::rewrite_enable = 1'b1;
  endtask

  task automatic run_scenario(string name);
    $display("run %s seed %0d", name, seed);
    case (name)
      "workload": run_workload();
      "links": run_links();
      "sris": run_sris();
      "skew": run_skew();
      "resets": run_resets();
      "core_reset_status": run_core_reset_status();
      "transmit_reset": run_transmit_reset();
      "idle": run_idle();
      "training": run_training();
      "errors": run_errors();
      "polarity": run_polarity();
      "ring": run_ring();
      "ring_status": run_ring_status();
      "status_release": run_status_release();
      "lane_number_writes": run_lane_number_writes();
      "map_moves_lane": run_map_moves_lane();
      "eieos_pair": run_eieos_pair();
      "partial_idle": run_partial_idle();
      "capture": run_capture();
      "malformed_idle": run_malformed_idle();
      "malformed_wake": run_malformed_wake();
      "malformed_partial": run_malformed_partial();
      "malformed_live": run_malformed_live();
      "header_starts": run_header_starts();
      "malformed_pair": run_malformed_pair();
      "deskew_full": run_deskew_full();
      "deskew_stale": run_deskew_stale();
      "reform_header": run_reform_header();
      "reform_x1": run_reform_x1();
      "header_twice": run_header_twice();
      "eieos_header": run_eieos_header();
      "eieos_single_header": run_eieos_single_header();
      "deskew_stall": run_deskew_stall();
      "late_rejoin": run_late_rejoin();
      "drain_end": run_drain_end();
      "drain_header": run_drain_header();
      "stale_inside": run_stale_inside();
      default: bench_report::fail("bench", $sformatf("unknown run %s", name));
    endcase
    $display("run %s ends at %0.0f ns: %0d checks, %0d failures so far", name, $realtime, bench_report::checks, bench_report::errors);
  endtask

  // +then= names further runs, separated by commas, each from its own reset
  function automatic void split_runs(string list, ref string names [$]);
    int from = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (i > from) begin
          names.push_back(list.substr(from, i - 1));
        end
        from = i + 1;
      end
    end
  endfunction

  initial begin
    string then_list;
    string more [$];
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("then=%s", then_list)) begin
      split_runs(then_list, more);
    end
    debug_ring = $test$plusargs("debug_ring");
    debug_mgmt = $test$plusargs("debug_mgmt");
    void'($value$plusargs("debug_tx=%h", debug_tx));
    void'($value$plusargs("debug_rx=%h", debug_rx));
    void'($value$plusargs("period_ns=%f", period_argument));
    start_settings(test_name);
    run_scenario(test_name);
    foreach (more[i]) begin
      restart();
      test_name = more[i];
      start_settings(test_name);
      run_scenario(test_name);
    end
    verdict();
  end

endmodule
