diff --git a/model/rtmr_model_pkg.sv b/model/rtmr_model_pkg.sv
index 9b703d8..6abb198 100644
--- a/model/rtmr_model_pkg.sv
+++ b/model/rtmr_model_pkg.sv
@@ -771,6 +771,8 @@ package rtmr_model_pkg;
     int last_index = -1;
     int search_from = 0;
     bit tolerate = 1'b0;
+    // blocks that leave are still judged while losses and cut blocks are tolerated
+    bit judge_bits = 1'b0;
     bit eios_stop = 1'b0;
     int delivered = 0;
     int skp_added = 0;
@@ -805,7 +807,7 @@ package rtmr_model_pkg;
     endfunction
 
     function void unmatched(string message);
-      if (!tolerate) begin
+      if (!tolerate || judge_bits) begin
         unmatched_reports++;
         if (unmatched_reports <= 4) begin
           bench_report::fail("unmatched output", $sformatf("tx lane %0d: %s", tx_lane, message));
@@ -1128,7 +1130,7 @@ package rtmr_model_pkg;
     endfunction
 
     function int mismatch(lane_block block, int bit_number);
-      if (!tolerate) begin
+      if (!tolerate || judge_bits) begin
         bit [7:0] symbol [MAX_SYMBOLS] = '{default: '0};
         string expected = "";
         string actual = "";
diff --git a/tb/rtmr_top_tb.sv b/tb/rtmr_top_tb.sv
index 24c9177..6f6fb67 100644
--- a/tb/rtmr_top_tb.sv
+++ b/tb/rtmr_top_tb.sv
@@ -125,6 +125,8 @@ module rtmr_top_tb;
   realtime eios_left [LANES] = '{default: 0.0};
 
   bit rx_phase_random = 1'b0;
+  // a phase a run sets for a lane's clock at every start, from its own draws
+  real rx_phase_ns [LANES] = '{default: -1.0};
   int ring_gap_cycles = 0;
   longint ring_cycle = 0;
 
@@ -138,7 +140,9 @@ module rtmr_top_tb;
             rx_clk[n] = 1'b0;
           end
           wait (rx_running[n]);
-          if (rx_phase_random) begin
+          if (rx_phase_ns[n] >= 0.0) begin
+            #(rx_phase_ns[n]);
+          end else if (rx_phase_random) begin
             #(rx_period[n] * $urandom_range(999, 0) / 1000.0);
           end
         end
@@ -312,6 +316,11 @@ module rtmr_top_tb;
   // 2-cycle SKP loop of each other
   bit lockstep_idle = 1'b0;
   bit [7:0] previous_idle = '1;
+  // transmit lanes that left idle since the last watch_from_now, how often, and the first word
+  // each sent
+  bit [7:0] seen_start = '0;
+  int start_count [LANES] = '{default: 0};
+  bit [31:0] first_word [LANES] = '{default: '0};
   int disagree_cycles [LANES] = '{default: 0};
   bit [7:0] lockstep_reported = '0;
 
@@ -338,6 +347,13 @@ module rtmr_top_tb;
 
   always @(posedge tx_clk) begin
     tx_cycle <= tx_cycle + 1;
+    for (int t = 0; t < LANES; t++) begin
+      if (previous_idle[t] && !tx_idle[t]) begin
+        first_word[t] = (start_count[t] == 0) ? tx_data[t] : first_word[t];
+        start_count[t]++;
+      end
+    end
+    seen_start |= previous_idle & ~tx_idle;
     previous_idle <= tx_idle;
     tx_reset_cycles <= tx_rst_n ? 0 : tx_reset_cycles + 1;
     if (checking) begin
@@ -2349,6 +2365,17 @@ module rtmr_top_tb;
   bit [7:0] seen_unlock = '0;
   bit [7:0] seen_idle = '0;
 
+  // a scenario that allows no skew error names its check here, and the first one fails at once
+  string skew_check = "";
+  bit skew_reported = 1'b0;
+
+  always @(posedge core_clk) begin
+    if (watching && skew_check != "" && mgmt_skew_error != '0 && !skew_reported) begin
+      bench_report::fail(skew_check, $sformatf("mgmt_skew_error rose to %02h", mgmt_skew_error));
+      skew_reported = 1'b1;
+    end
+  end
+
   always @(posedge core_clk) begin
     if (watching) begin
       seen_skew |= mgmt_skew_error;
@@ -2363,6 +2390,9 @@ module rtmr_top_tb;
     seen_stop = '0;
     seen_unlock = '0;
     seen_idle = '0;
+    seen_start = '0;
+    start_count = '{default: 0};
+    skew_reported = 1'b0;
     watching = 1'b1;
   endfunction
 
@@ -2706,6 +2736,764 @@ module rtmr_top_tb;
     report_lanes();
   endtask
 
+  // deskew cases
+
+  task automatic wait_lanes_awake(bit [7:0] lanes, real limit_ns);
+    realtime limit = $realtime + limit_ns;
+    bit awake = 1'b0;
+    while (!awake && $realtime < limit) begin
+      awake = 1'b1;
+      for (int n = 0; n < LANES; n++) begin
+        if (lanes[n] && lane_idle[n]) begin
+          awake = 1'b0;
+        end
+      end
+      #10;
+    end
+    bench_report::expect_true(awake, "bench", "receive lanes never left electrical idle");
+  endtask
+
+  task automatic wait_stop(bit [7:0] tx_lanes, real limit_ns, output bit stopped);
+    realtime limit = $realtime + limit_ns;
+    while ((tx_idle & tx_lanes) != tx_lanes && $realtime < limit) begin
+      @(posedge tx_clk);
+    end
+    stopped = (tx_idle & tx_lanes) == tx_lanes;
+  endtask
+
+  function automatic void judge_bits(bit on);
+    for (int t = 0; t < LANES; t++) begin
+      monitor[t].judge_bits = on;
+    end
+  endfunction
+
+  function automatic void phy_in_step();
+    for (int n = 0; n < LANES; n++) begin
+      phy_wake_delay[n] = 0;
+      phy_late_lock[n] = 0;
+      phy_reset_hold[n] = 16;
+    end
+  endfunction
+
+  // the link wakes without skew and must form with every member, exact and in lockstep from its
+  // first alignment point
+  task automatic wake_without_skew();
+    for (int n = 0; n < LANES; n++) begin
+      phy_skew_bits[n] = 0;
+    end
+    strict(8'h01);
+    links[0].skp_interval = 32;
+    links[0].add_wake_sequence(1'b0);
+    mark_delivery();
+    wake_lanes(8'hFF);
+    wait_delivery(20, 3000.0);
+    #100;
+    bench_report::expect_true(!mgmt_skew_error[0], "skew flag", "mgmt_skew_error bit 0 still set after the link formed without skew");
+    expect_link_status("after the skew");
+    finish_checks(150.0);
+  endtask
+
+  // each case prints its own verdict beside the run's
+  int case_errors = 0;
+
+  // each case shows its own first 40 failures
+  function automatic void case_begins();
+    case_errors = bench_report::errors;
+    bench_report::shown = 0;
+  endfunction
+
+  function automatic void case_verdict(string name);
+    int failures = bench_report::errors - case_errors;
+    $display("CASE %s %s, %0d failures", name, (failures == 0) ? "PASS" : "FAIL", failures);
+  endfunction
+
+  // lane 7 early by this many bits in the first round and 3 more in each later one, and each
+  // other lane by up to one word more at random
+  localparam int FULL_EARLY_BITS = 30 * 32 + 6;
+
+  // Lane 7 is 29 to 32 words ahead of the other members, beyond the tolerated skew, with every
+  // receive clock at a random phase. Its buffer is then near full when the others reach the
+  // point, and a read that waits for their words lets a word arrive for a full buffer. Each of
+  // 8 rounds wakes the link with new skews and phases, and every block may be lost. The skew
+  // error must rise, and no block may leave twice.
+  task automatic run_deskew_full();
+    int rounds_with_error = 0;
+    case_begins();
+    set_all_periods(0.995, 0.941, 1.000);
+    phy_in_step();
+    map.start = 8'h01;
+    power_up();
+    configure(1'b1);
+    build_links(1'b0);
+    links[0].script.delete();
+    links[0].skp_interval = 32;
+    checking = 1'b1;
+    for (int round = 0; round < 8; round++) begin
+      int least = 0;
+      int most = 0;
+      for (int n = 0; n < LANES; n++) begin
+        phy_skew_bits[n] = $urandom_range(31, 0) + ((n == 7) ? 0 : FULL_EARLY_BITS + 3 * round);
+        rx_phase_ns[n] = rx_period[n] * $urandom_range(999, 0) / 1000.0;
+      end
+      least = phy_skew_bits[0];
+      most = phy_skew_bits[0];
+      for (int n = 1; n < 7; n++) begin
+        least = (phy_skew_bits[n] < least) ? phy_skew_bits[n] : least;
+        most = (phy_skew_bits[n] > most) ? phy_skew_bits[n] : most;
+      end
+      disturb(8'h01);
+      links[0].losing = 1'b1;
+      links[0].add_data(28);
+      links[0].add_kind(KIND_EIEOS);
+      links[0].add_data(30);
+      links[0].add_kind(KIND_EIEOS);
+      links[0].add_skp();
+      links[0].add_data(31);
+      links[0].add_eios_idle();
+      links[0].losing = 1'b0;
+      watch_from_now();
+      @(posedge core_clk);
+      wake_lanes(8'hFF);
+      wait_lanes_awake(8'hFF, 500.0);
+      wait_lanes_idle(8'hFF, 3000.0);
+      watching = 1'b0;
+      $display("  round %0d: lane 7 early by %0d to %0d bits, mgmt_skew_error bit 0 %0s", round,
+               least - phy_skew_bits[7], most - phy_skew_bits[7], seen_skew[0] ? "rose" : "stayed low");
+      rounds_with_error += seen_skew[0];
+      #20;
+    end
+    bench_report::expect_true(rounds_with_error > 0, "skew flag",
+      "mgmt_skew_error bit 0 never rose with lane 7 29 to 32 words early");
+    report_lanes();
+    case_verdict("deskew_full");
+  endtask
+
+  // Lane 7 about 30 to 31 words early with no SKP, so that every alignment point follows an EIEOS and
+  // every forming is exact from its first block, and with the clocks in phase. Blocks may be
+  // lost, but each block that leaves is judged bit for bit. Then the link wakes without skew.
+  task automatic run_deskew_stale();
+    case_begins();
+    set_all_periods(1.000, 0.941, 1.000);
+    rx_phase_random = 1'b0;
+    phy_in_step();
+    map.start = 8'h01;
+    power_up();
+    configure(1'b1);
+    build_links(1'b0);
+    links[0].script.delete();
+    links[0].skp_interval = 1 << 20;
+    checking = 1'b1;
+    for (int round = 0; round < 4; round++) begin
+      for (int n = 0; n < LANES; n++) begin
+        phy_skew_bits[n] = $urandom_range(31, 0) + ((n == 7) ? 0 : 30 * 32 + 22);
+      end
+      disturb(8'h01);
+      judge_bits(1'b1);
+      links[0].losing = 1'b1;
+      links[0].add_data(28);
+      for (int point = 0; point < 6; point++) begin
+        links[0].add_kind(KIND_EIEOS);
+        links[0].add_data(30);
+      end
+      links[0].add_eios_idle();
+      links[0].losing = 1'b0;
+      watch_from_now();
+      wake_lanes(8'hFF);
+      wait_lanes_awake(8'hFF, 500.0);
+      wait_lanes_idle(8'hFF, 3000.0);
+      watching = 1'b0;
+      $display("  round %0d: mgmt_skew_error bit 0 %0s, transmit starts on lanes %02h", round,
+               seen_skew[0] ? "rose" : "stayed low", seen_start);
+      #100;
+    end
+    judge_bits(1'b0);
+    wake_without_skew();
+    report_lanes();
+    case_verdict("deskew_stale");
+  endtask
+
+  // Members carry an invalid sync header on the SKP that is the link's first alignment point after
+  // a re-form by a write of LINK_START, so they have no copy of the point. The link must give the
+  // point up without a skew error and form with every member at the block after an EIEOS 130
+  // words on, past the 96 words in which a noted lane keeps no point and past the second drain.
+  // It is exact from there, every transmit lane starts once, and nothing ahead of that point
+  // leaves. With close set, an EIEOS pair follows the SKP, so that its point comes 12 words after
+  // the SKP and must not be taken either.
+  // skew inside the tolerance: each round wakes the link, which forms at the block after the second
+  // EIEOS, and an EIOS follows that point after a few blocks
+  task automatic run_stale_inside();
+    int tail = 3;
+    void'($value$plusargs("tail=%d", tail));
+    case_begins();
+    set_all_periods(1.000, 0.941, 1.000);
+    rx_phase_random = 1'b0;
+    phy_in_step();
+    map.start = 8'h01;
+    power_up();
+    configure(1'b1);
+    build_links(1'b0);
+    links[0].script.delete();
+    links[0].skp_interval = 1 << 20;
+    checking = 1'b1;
+    for (int round = 0; round < 3; round++) begin
+      for (int n = 0; n < LANES; n++) begin
+        phy_skew_bits[n] = $urandom_range(31, 0);
+      end
+      disturb(8'h01);
+      judge_bits(1'b1);
+      links[0].losing = 1'b1;
+      links[0].add_data(28);
+      links[0].add_kind(KIND_EIEOS);
+      links[0].add_data(24);
+      links[0].add_kind(KIND_EIEOS);
+      links[0].add_data(tail);
+      links[0].add_eios_idle();
+      links[0].losing = 1'b0;
+      watch_from_now();
+      wake_lanes(8'hFF);
+      wait_lanes_awake(8'hFF, 500.0);
+      wait_lanes_idle(8'hFF, 3000.0);
+      watching = 1'b0;
+      $display("  round %0d at %0t: mgmt_skew_error bit 0 %0s, transmit starts on lanes %02h", round, $realtime,
+               seen_skew[0] ? "rose" : "stayed low", seen_start);
+      #100;
+    end
+    judge_bits(1'b0);
+    wake_without_skew();
+    report_lanes();
+    case_verdict("stale_inside");
+  endtask
+
+  task automatic header_round(string check, bit [7:0] hit, bit close);
+    ring_frame frame;
+    bit stopped = 1'b0;
+    int skp = 0;
+    int point = 0;
+    bench_report::shown = 0;
+    watch_from_now();
+    skew_check = check;
+    disturb(8'h01);
+    frame = ring_post(0, 1'b1, 8'h00, map.start | 8'h01);
+    wait_stop(tx_lanes_of_link(0), 1000.0, stopped);
+    bench_report::expect_true(stopped, check, $sformatf("tx_idle %02h after a write of LINK_START", tx_idle));
+
+    // the drain of 64 cycles ends within the 20 data blocks
+    links[0].add_data(20);
+    skp = next_block(0);
+    links[0].add_skp(16);
+    for (int n = 0; n < LANES; n++) begin
+      if (hit[n]) begin
+        source[n].header_errors[skp] = (n % 2 == 0) ? 2'b00 : 2'b11;
+      end
+    end
+    if (close) begin
+      links[0].add_kind(KIND_EIEOS, 2);
+      links[0].add_recovery(28);
+    end else begin
+      links[0].add_recovery(30);
+    end
+    point = next_block(0);
+    links[0].add_data(8);
+    ring_wait(frame);
+    map_snapshot(written_map);
+    map_written = 1'b1;
+    map_update();
+    while (links[0].script.size() > 0) begin
+      #20;
+    end
+    #100;
+    watching = 1'b0;
+    skew_check = "";
+    strict(8'h01);
+
+    $display("  SKP %0d with an invalid header on lanes %02h, next point at block %0d", skp, hit, point);
+    expect_forwarded(8'hFF, point, check);
+    for (int n = 0; n < LANES; n++) begin
+      bench_report::expect_true(!source[n].blocks[point - 1].delivered && !source[n].blocks[skp].delivered, check,
+        $sformatf("tx lane %0d sent a block ahead of the point at block %0d", map.tx_of_rx[n], point));
+    end
+    for (int t = 0; t < LANES; t++) begin
+      bench_report::expect_true(start_count[t] == 1, check,
+        $sformatf("tx lane %0d started %0d times after the map write, once expected", t, start_count[t]));
+    end
+  endtask
+
+  // one member, two members, then one member with an EIEOS pair right after the SKP
+  task automatic run_reform_header();
+    case_begins();
+    set_all_periods(1.000, 0.941, 1.000);
+    map.start = 8'h01;
+    bring_up(1'b0);
+    links[0].skp_interval = 1 << 20;
+    wait_delivery(20, 3000.0);
+    lockstep_idle = 1'b1;
+    #200;
+    header_round("point given up", 8'h08, 1'b0);
+    header_round("point given up", 8'h41, 1'b0);
+    header_round("close points", 8'h40, 1'b1);
+    expect_lock(8'hFF, "at the end");
+    expect_link_status("at the end");
+    finish_checks(200.0);
+    report_lanes();
+    case_verdict("reform_header");
+  endtask
+
+  // Eight x1 links, re-formed by a write of LINK_START with its own value. On every lane the first
+  // point after the drain, a SKP, carries an invalid header, and an EIEOS pair follows it, so that
+  // the pair's point comes 12 words after the SKP. The lane keeps no point for its next 96 words,
+  // and each link must form alone at the block after an EIEOS 128 words after the SKP, exact, with
+  // no skew error, one start per transmit lane and nothing ahead of that block sent. A data block
+  // with an invalid header 4 blocks after that point must leave as data without a re-form.
+  task automatic run_reform_x1();
+    string check = "noted x1 lane";
+    ring_frame frame;
+    bit stopped = 1'b0;
+    int skp [LANES];
+    int point [LANES];
+    case_begins();
+    set_all_periods(1.000, 0.941, 1.000);
+    map.start = 8'hFF;
+    bring_up(1'b0);
+    for (int n = 0; n < LANES; n++) begin
+      links[n].skp_interval = 1 << 20;
+    end
+    wait_delivery(20, 3000.0);
+    #200;
+
+    watch_from_now();
+    skew_check = check;
+    disturb(8'hFF);
+    frame = ring_post(0, 1'b1, 8'h00, map.start);
+    wait_stop(8'hFF, 1000.0, stopped);
+    bench_report::expect_true(stopped, check, $sformatf("tx_idle %02h after a write of LINK_START", tx_idle));
+    for (int n = 0; n < LANES; n++) begin
+      links[n].add_data(20);
+      skp[n] = next_block(n);
+      links[n].add_skp(16);
+      source[n].header_errors[skp[n]] = (n % 2 == 0) ? 2'b00 : 2'b11;
+      links[n].add_kind(KIND_EIEOS, 2);
+      links[n].add_recovery(28);
+      point[n] = next_block(n);
+      links[n].add_data(8);
+      source[n].header_errors[point[n] + 4] = (n % 2 == 0) ? 2'b11 : 2'b00;
+    end
+    ring_wait(frame);
+    map_snapshot(written_map);
+    map_written = 1'b1;
+    map_update();
+    for (int n = 0; n < LANES; n++) begin
+      while (links[n].script.size() > 0) begin
+        #20;
+      end
+    end
+    #100;
+    watching = 1'b0;
+    skew_check = "";
+    strict(8'hFF);
+
+    for (int n = 0; n < LANES; n++) begin
+      expect_forwarded(8'h01 << n, point[n], check);
+      bench_report::expect_true(!source[n].blocks[point[n] - 1].delivered && !source[n].blocks[skp[n] + 2].delivered
+                                && !source[n].blocks[skp[n]].delivered, check,
+        $sformatf("tx lane %0d sent a block ahead of the point at block %0d", map.tx_of_rx[n], point[n]));
+    end
+    for (int t = 0; t < LANES; t++) begin
+      bench_report::expect_true(start_count[t] == 1, check,
+        $sformatf("tx lane %0d started %0d times after the map write, once expected", t, start_count[t]));
+    end
+    expect_lock(8'hFF, "at the end");
+    expect_link_status("at the end");
+    finish_checks(200.0);
+    report_lanes();
+    case_verdict("reform_x1");
+  endtask
+
+  // Lane 5 runs 20 words ahead of the other members, so that its buffer holds two starts with an
+  // invalid sync header at once. Each round puts one on a SKP, the others' alignment point, and a
+  // second on a block within 32 words: two blocks later, the next block, and a SKP four blocks
+  // later. Then 32 SKPs carry an invalid header on lanes 1 and 5, one at each buffer entry of both.
+  // No skew error, no stop or restart, and every block leaves exact and in lockstep, with each SKP
+  // so hit at its received length.
+  task automatic run_header_twice();
+    int restarts [LANES] = '{default: 0};
+    case_begins();
+    set_all_periods(0.995, 0.941, 1.000);
+    phy_in_step();
+    for (int n = 0; n < LANES; n++) begin
+      phy_skew_bits[n] = (n == 5) ? 0 : 20 * 32 + $urandom_range(31, 0);
+    end
+    phy_skew_bits[1] = 10 * 32;
+    map.start = 8'h01;
+    power_up();
+    configure(1'b1);
+    build_links(1'b0);
+    links[0].wake_gap = 24 + 20 / 4 + 4;
+    links[0].script.delete();
+    links[0].add_wake_sequence(1'b0);
+    links[0].skp_interval = 24;
+    checking = 1'b1;
+    wake_lanes(8'hFF);
+    wait_delivery(20, 3000.0);
+    lockstep_idle = 1'b1;
+    #200;
+    for (int t = 0; t < LANES; t++) begin
+      restarts[t] = monitor[t].relocks;
+    end
+    watch_from_now();
+    skew_check = "two invalid headers";
+
+    for (int round = 0; round < 3; round++) begin
+      int skp = 0;
+      links[0].add_data(20);
+      skp = next_block(0);
+      links[0].add_skp(16);
+      links[0].script[$].skp_fixed = 1'b1;
+      source[5].header_errors[skp] = (round == 1) ? 2'b00 : 2'b11;
+      case (round)
+        0: source[5].header_errors[skp + 2] = 2'b00;
+        1: source[5].header_errors[skp + 1] = 2'b11;
+        default: begin
+          links[0].add_data(3);
+          links[0].add_skp(16);
+          links[0].script[$].skp_fixed = 1'b1;
+          source[5].header_errors[skp + 4] = 2'b00;
+        end
+      endcase
+      links[0].add_data(24);
+    end
+
+    // Lanes 1 and 5 carry an invalid header on the SKP of 16 symbols that starts each group of 17
+    // blocks (68 words), and lane 1 is 10 words ahead of the others, so that its start waits in the
+    // buffer too. Eight such starts lie 4 words apart modulo the depth, and a SKP of 20 symbols
+    // after every eighth moves the next eight one word on, so the 32 starts meet every buffer
+    // entry once.
+    for (int round = 0; round < 32; round++) begin
+      int skp = next_block(0);
+      links[0].add_skp(16);
+      links[0].script[$].skp_fixed = 1'b1;
+      source[1].header_errors[skp] = (round % 2 == 0) ? 2'b00 : 2'b11;
+      source[5].header_errors[skp] = (round % 2 == 0) ? 2'b11 : 2'b00;
+      links[0].add_data(16);
+      if (round % 8 == 7 && round < 31) begin
+        links[0].add_skp(20);
+        links[0].add_data(15);
+      end
+    end
+    while (links[0].script.size() > 0) begin
+      #20;
+    end
+    #200;
+    watching = 1'b0;
+    skew_check = "";
+
+    expect_no_restart(8'hFF, restarts, "two invalid headers");
+    bench_report::expect_true(seen_stop == 8'h00, "two invalid headers", $sformatf("tx_idle rose on tx lanes %02h", seen_stop));
+    bench_report::expect_true(seen_unlock == 8'h00, "two invalid headers", $sformatf("mgmt_lane_lock fell on lanes %02h", seen_unlock));
+    expect_link_status("after the invalid headers");
+    finish_checks(200.0);
+    report_lanes();
+    case_verdict("header_twice");
+  endtask
+
+  // On a running x8 link one member receives the second EIEOS of a pair with an invalid sync
+  // header, on lanes 3, 0 and 7 in turn. That start and the start after it are starts with an
+  // invalid header on that lane, and the block after the pair is the others' alignment point. No
+  // skew error, no stop or restart, and every block leaves exact and in lockstep.
+  task automatic run_eieos_header();
+    int restarts [LANES] = '{default: 0};
+    int lanes [3] = '{3, 0, 7};
+    case_begins();
+    set_all_periods(0.995, 0.941, 1.000);
+    map.start = 8'h01;
+    bring_up(1'b0);
+    links[0].skp_interval = 24;
+    wait_delivery(20, 3000.0);
+    lockstep_idle = 1'b1;
+    #200;
+    for (int t = 0; t < LANES; t++) begin
+      restarts[t] = monitor[t].relocks;
+    end
+    watch_from_now();
+    skew_check = "second EIEOS with an invalid header";
+    for (int round = 0; round < 3; round++) begin
+      int first = 0;
+      links[0].add_data(20);
+      first = next_block(0);
+      links[0].add_kind(KIND_EIEOS, 2);
+      source[lanes[round]].header_errors[first + 1] = (round == 1) ? 2'b00 : 2'b11;
+      links[0].add_data(24);
+    end
+    while (links[0].script.size() > 0) begin
+      #20;
+    end
+    #200;
+    watching = 1'b0;
+    skew_check = "";
+
+    expect_no_restart(8'hFF, restarts, "second EIEOS with an invalid header");
+    bench_report::expect_true(seen_stop == 8'h00, "second EIEOS with an invalid header", $sformatf("tx_idle rose on tx lanes %02h", seen_stop));
+    bench_report::expect_true(seen_unlock == 8'h00, "second EIEOS with an invalid header", $sformatf("mgmt_lane_lock fell on lanes %02h", seen_unlock));
+    expect_link_status("after the EIEOS pairs");
+    finish_checks(200.0);
+    report_lanes();
+    case_verdict("eieos_header");
+  endtask
+
+  // One member of a running x8 link loses block lock on four invalid headers in a row and locks
+  // again on the EIEOS right after them, on lanes 2, 7 and 4 in turn. It reaches the block after
+  // that EIEOS, the next alignment point, while the other members still hold the words that it
+  // lost, so the read stops there and the other members fill. The first to fill decides: its next
+  // word is not written, the skew error rises and the link re-forms, every transmit lane stops and
+  // starts once, and the link forms again exact at the next EIEOS.
+  task automatic run_deskew_stall();
+    int lanes [3] = '{2, 7, 4};
+    case_begins();
+    set_all_periods(0.995, 0.941, 1.000);
+    map.start = 8'h01;
+    bring_up(1'b0);
+    links[0].skp_interval = 1 << 20;
+    wait_delivery(20, 3000.0);
+    lockstep_idle = 1'b1;
+    #200;
+    for (int round = 0; round < 3; round++) begin
+      int lane = lanes[round];
+      int first = 0;
+      int point = 0;
+      watch_from_now();
+      disturb(8'h01);
+      links[0].add_data(4);
+      first = next_block(0);
+      links[0].add_data(4);
+      links[0].add_kind(KIND_EIEOS);
+      for (int i = 0; i < 4; i++) begin
+        source[lane].header_errors[first + i] = (i % 2 == 0) ? 2'b11 : 2'b00;
+      end
+      links[0].add_data(30);
+      links[0].add_recovery(2);
+      point = next_block(0);
+      links[0].add_data(8);
+      while (links[0].script.size() > 0) begin
+        #20;
+      end
+      #100;
+      watching = 1'b0;
+      strict(8'h01);
+
+      $display("  round %0d: lane %0d, mgmt_skew_error %0s, starts %0d %0d %0d %0d %0d %0d %0d %0d", round, lane,
+               seen_skew[0] ? "rose" : "stayed low", start_count[0], start_count[1], start_count[2], start_count[3],
+               start_count[4], start_count[5], start_count[6], start_count[7]);
+      bench_report::expect_true(seen_skew[0], "stalled members", "mgmt_skew_error bit 0 never rose while the members filled behind one member's point");
+      bench_report::expect_true(seen_stop == 8'hFF, "stalled members", $sformatf("tx_idle rose only on tx lanes %02h", seen_stop));
+      for (int t = 0; t < LANES; t++) begin
+        bench_report::expect_true(start_count[t] == 1, "stalled members", $sformatf("tx lane %0d started %0d times, once expected", t, start_count[t]));
+      end
+      expect_forwarded(8'hFF, point, "stalled members");
+    end
+    finish_checks(200.0);
+    expect_lock(8'hFF, "at the end");
+    bench_report::expect_true(!mgmt_skew_error[0], "stalled members", "mgmt_skew_error bit 0 still set after the link formed again");
+    report_lanes();
+    case_verdict("deskew_stall");
+  endtask
+
+  // time at which lane n puts the bit at the position on the wire, from the words it has sent,
+  // with the bits of a word spread over its cycle
+  function automatic realtime wire_time(int n, longint position);
+    longint next_word_bit = source[n].next_bit - source[n].pending.count;
+    return source[n].word_time[$] + rx_period[n] * (1.0 + real'(position - next_word_bit) / 32.0);
+  endfunction
+
+  // bit position of the next block to be scripted on lane n
+  function automatic longint script_position(int n);
+    longint position = source[n].next_bit;
+    for (int index = source[n].next_index; index < links[0].schedule.size(); index++) begin
+      position += 2 + 8 * links[0].schedule[index].symbols;
+    end
+    return position;
+  endfunction
+
+  // The link is re-formed by a write of LINK_START with its own value. Its first alignment point,
+  // a SKP, leaves the earliest member's PHY offset_ns after the frame enters the ring, as near as
+  // whole words allow, and carries an invalid header on the lanes in hit. The next point follows
+  // an EIEOS gap blocks later. No skew error may rise, every transmit lane starts exactly once,
+  // either all with the SKP or all with the block after the EIEOS, and that block leaves exact.
+  //
+  // Ring registers reach the core side through a handshake whose rounds run back to back, so the
+  // time from a frame to the re-form depends on the round that the write meets. Every step posts
+  // its frame on the same phase of a grid of 30 ring_clk cycles, a whole number of rounds, and the
+  // time from the frame to the stop of the transmit lanes must then agree between steps.
+  localparam int STEP_RING_CYCLES = 30;
+  realtime first_stop = -1.0;
+
+  task automatic drain_step(string check, real offset_ns, bit [7:0] hit, int gap, output bit at_skp);
+    ring_frame frame;
+    realtime entry = 0.0;
+    realtime target = 0.0;
+    realtime stop = 0.0;
+    longint base [LANES];
+    int early = 0;
+    int blocks = -1;
+    int symbols = 8;
+    int skp = 0;
+    int point = 0;
+    bit [7:0] skp_first = '0;
+    bit stopped = 1'b0;
+    real error = 0.0;
+    // a bound held in a variable, so that the simulator does not unroll the whole search
+    int search_blocks = 64;
+
+    ring_drain();
+    while (ring_cycle % STEP_RING_CYCLES != 0) begin
+      @(posedge ring_clk);
+    end
+    #(ring_period / 2.0);
+    watch_from_now();
+    skew_check = check;
+    disturb(8'h01);
+    frame = ring_post(0, 1'b1, 8'h00, map.start | 8'h01);
+    entry = $realtime + ring_period / 2.0;
+    target = entry + offset_ns;
+
+    // a SKP of 8 to 24 symbols and some data blocks ahead of the one that the step is about
+    for (int n = 0; n < LANES; n++) begin
+      base[n] = script_position(n);
+    end
+    for (int count = 0; count < search_blocks; count++) begin
+      for (int length = 8; length <= 24; length += 4) begin
+        realtime start = 0.0;
+        int first = 0;
+        for (int n = 0; n < LANES; n++) begin
+          realtime lane_start = wire_time(n, base[n] + 2 + 8 * length + 130 * count);
+          if (n == 0 || lane_start < start) begin
+            start = lane_start;
+            first = n;
+          end
+        end
+        if (blocks < 0 || (start - target) * (start - target) < error * error) begin
+          blocks = count;
+          symbols = length;
+          early = first;
+          error = start - target;
+        end
+      end
+    end
+    bench_report::expect_true(error * error < 0.36, "bench", $sformatf("no block layout puts the SKP within 0.6 ns of %0.1f ns", target));
+    links[0].add_skp(symbols);
+    links[0].add_data(blocks);
+    skp = next_block(0);
+    links[0].add_skp(16);
+    for (int n = 0; n < LANES; n++) begin
+      if (hit[n]) begin
+        source[n].header_errors[skp] = (n % 2 == 0) ? 2'b00 : 2'b11;
+      end
+    end
+    links[0].add_recovery(gap);
+    point = next_block(0);
+    links[0].add_data(4);
+
+    wait_stop(tx_lanes_of_link(0), 200.0, stopped);
+    stop = $realtime - entry;
+    bench_report::expect_true(stopped, check, $sformatf("tx_idle %02h after a write of LINK_START", tx_idle));
+    if (first_stop < 0.0) begin
+      first_stop = stop;
+    end
+    bench_report::expect_true(stop > first_stop - 1.5 && stop < first_stop + 1.5, "bench",
+      $sformatf("the link stopped %0.1f ns after the frame, %0.1f ns in the first step", stop, first_stop));
+    ring_wait(frame);
+    map_snapshot(written_map);
+    map_written = 1'b1;
+    map_update();
+    while (links[0].script.size() > 0) begin
+      #10;
+    end
+    #60;
+    watching = 1'b0;
+    skew_check = "";
+    strict(8'h01);
+
+    for (int t = 0; t < LANES; t++) begin
+      skp_first[t] = first_word[t][1:0] == SYNC_ORDERED_SET && first_word[t][9:2] == SYM_SKP;
+    end
+    at_skp = skp_first == 8'hFF;
+    $display("  SKP %0d leaves lane %0d at %0.1f ns after the frame, stop at %0.1f ns: tx lanes start with %0s, skew error %0s",
+             skp, early, offset_ns + error, stop, (skp_first == 8'hFF) ? "the SKP" : (skp_first == 8'h00) ? "the block after the EIEOS" : "different blocks",
+             seen_skew[0] ? "rose" : "low");
+    bench_report::expect_true(skp_first == 8'h00 || skp_first == 8'hFF, check,
+      $sformatf("tx lanes %02h start with the SKP and the others do not, with the SKP at %0.1f ns", skp_first, offset_ns));
+    for (int t = 0; t < LANES; t++) begin
+      bench_report::expect_true(start_count[t] == 1, check,
+        $sformatf("tx lane %0d started %0d times after the map write, once expected", t, start_count[t]));
+    end
+    expect_forwarded(8'hFF, point, check);
+  endtask
+
+  // The members are up to four words apart. A first write, with the SKP well after the drain,
+  // gives the time at which the link stops. In 12 further steps the SKP leaves the earliest member
+  // 37.5 to 40.25 ns after that time, 0.25 ns apart, so that each of three words is taken at four
+  // clock phases. The sweep must cross the end of the drain: every member discards the SKP in the
+  // first steps and keeps it in the last.
+  task automatic run_drain_end();
+    int kept = 0;
+    int steps = 12;
+    bit at_skp = 1'b0;
+    case_begins();
+    set_all_periods(0.995, 0.941, 1.000);
+    for (int n = 0; n < LANES; n++) begin
+      phy_skew_bits[n] = 32 * (n % 4) + $urandom_range(31, 0);
+    end
+    map.start = 8'h01;
+    bring_up(1'b0);
+    links[0].skp_interval = 1 << 20;
+    wait_delivery(20, 3000.0);
+    lockstep_idle = 1'b1;
+
+    first_stop = -1.0;
+    drain_step("drain end", 120.0, 8'h00, 12, at_skp);
+    for (int step = 0; step < steps; step++) begin
+      drain_step("drain end", first_stop + 37.5 + step * 0.25, 8'h00, 12, at_skp);
+      kept += at_skp;
+    end
+    bench_report::expect_true(kept > 0 && kept < steps, "bench",
+      $sformatf("the SKP was kept in %0d of %0d steps, so the sweep did not cross the end of the drain", kept, steps));
+    report_lanes();
+    case_verdict("drain_end");
+  endtask
+
+  // Lane 6 runs 16 to 18 words ahead of the other members and carries an invalid sync header on
+  // the first SKP after the write. Its copy leaves 2 to 12 ns before the earliest copy that a
+  // member keeps in drain_end, so the drain discards it near its end, and the other members'
+  // copies arrive after that end. Every copy must be discarded, with no skew error, and the link
+  // must form at the block after the next EIEOS.
+  task automatic run_drain_header();
+    bit at_skp = 1'b0;
+    case_begins();
+    set_all_periods(0.995, 0.941, 1.000);
+    phy_in_step();
+    for (int n = 0; n < LANES; n++) begin
+      phy_skew_bits[n] = (n == 6) ? $urandom_range(31, 0) : 16 * 32 + $urandom_range(63, 0);
+    end
+    map.start = 8'h01;
+    power_up();
+    configure(1'b1);
+    build_links(1'b0);
+    links[0].wake_gap = 24 + 18 / 4 + 4;
+    links[0].script.delete();
+    links[0].add_wake_sequence(1'b0);
+    links[0].skp_interval = 1 << 20;
+    checking = 1'b1;
+    wake_lanes(8'hFF);
+    wait_delivery(20, 3000.0);
+    lockstep_idle = 1'b1;
+    first_stop = -1.0;
+    drain_step("start inside the drain", 120.0, 8'h00, 16, at_skp);
+    for (int step = 0; step < 4; step++) begin
+      drain_step("start inside the drain", first_stop + 27.0 + 3 * step * core_period, 8'h40, 16, at_skp);
+      bench_report::expect_true(!at_skp, "start inside the drain", "the link formed at the SKP that lane 6 received with an invalid header");
+    end
+    report_lanes();
+    case_verdict("drain_header");
+  endtask
+
   // run selection, watchdog and verdict
 
   real watchdog_ns = 20000.0;
@@ -2762,6 +3550,7 @@ module rtmr_top_tb;
     checking = 1'b0;
     lockstep_idle = 1'b0;
     watching = 1'b0;
+    skew_check = "";
     for (int n = 0; n < LANES; n++) begin
       wake_request[n] = 1'b0;
       if (source[n] != null) begin
@@ -2795,6 +3584,7 @@ module rtmr_top_tb;
       phy_reset_late[n] = 0;
       phy_skew_bits[n] = 0;
       phy_late_lock[n] = 0;
+      rx_phase_ns[n] = -1.0;
       eios_left[n] = 0.0;
       disagree_cycles[n] = 0;
       delivery_base[n] = 0;
@@ -2836,6 +3626,16 @@ module rtmr_top_tb;
       "malformed_live": run_malformed_live();
       "header_starts": run_header_starts();
       "malformed_pair": run_malformed_pair();
+      "deskew_full": run_deskew_full();
+      "deskew_stale": run_deskew_stale();
+      "reform_header": run_reform_header();
+      "reform_x1": run_reform_x1();
+      "header_twice": run_header_twice();
+      "eieos_header": run_eieos_header();
+      "deskew_stall": run_deskew_stall();
+      "drain_end": run_drain_end();
+      "drain_header": run_drain_header();
+      "stale_inside": run_stale_inside();
       default: bench_report::fail("bench", $sformatf("unknown run %s", name));
     endcase
     $display("run %s ends at %0.0f ns: %0d checks, %0d failures so far", name, $realtime, bench_report::checks, bench_report::errors);
