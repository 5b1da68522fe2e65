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
index 24c9177..56be380 100644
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
@@ -2348,6 +2352,7 @@ module rtmr_top_tb;
   bit [7:0] seen_stop = '0;
   bit [7:0] seen_unlock = '0;
   bit [7:0] seen_idle = '0;
+  bit [7:0] seen_start = '0;
 
   always @(posedge core_clk) begin
     if (watching) begin
@@ -2358,11 +2363,18 @@ module rtmr_top_tb;
     end
   end
 
+  always @(posedge tx_clk) begin
+    if (watching) begin
+      seen_start |= previous_idle & ~tx_idle;
+    end
+  end
+
   function automatic void watch_from_now();
     seen_skew = '0;
     seen_stop = '0;
     seen_unlock = '0;
     seen_idle = '0;
+    seen_start = '0;
     watching = 1'b1;
   endfunction
 
@@ -2706,6 +2718,362 @@ module rtmr_top_tb;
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
+  function automatic void case_begins();
+    case_errors = bench_report::errors;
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
+  // 12 rounds wakes the link with new skews and phases, and every block may be lost. The skew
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
+    for (int round = 0; round < 12; round++) begin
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
+  // One member carries an invalid sync header on the SKP that is the link's first alignment point
+  // after a re-form by a write of LINK_START, so that lane has no copy of the point. The link must
+  // give the point up without a skew error and form with every member at the next one, the block
+  // after an EIEOS, exact from there and started once; nothing ahead of that point leaves. That
+  // point starts 130 words after the SKP, past the 96 words in which the noted lane keeps no point
+  // and past the second drain. The second round hits two members at once.
+  task automatic run_reform_header();
+    bit [7:0] hit [2] = '{8'h08, 8'h41};
+    int restarts [LANES] = '{default: 0};
+    case_begins();
+    set_all_periods(1.000, 0.941, 1.000);
+    map.start = 8'h01;
+    bring_up(1'b0);
+    links[0].skp_interval = 1 << 20;
+    wait_delivery(20, 3000.0);
+    lockstep_idle = 1'b1;
+    #200;
+    for (int round = 0; round < 2; round++) begin
+      ring_frame frame;
+      bit stopped = 1'b0;
+      int skp = 0;
+      int point = 0;
+      for (int t = 0; t < LANES; t++) begin
+        restarts[t] = monitor[t].relocks;
+      end
+      watch_from_now();
+      disturb(8'h01);
+      frame = ring_post(0, 1'b1, 8'h00, map.start | 8'h01);
+      wait_stop(tx_lanes_of_link(0), 1000.0, stopped);
+      bench_report::expect_true(stopped, "map write", $sformatf("tx_idle %02h after a write of LINK_START", tx_idle));
+
+      // the drain of 64 cycles ends within the 20 data blocks
+      links[0].add_data(20);
+      skp = next_block(0);
+      links[0].add_skp(16);
+      for (int n = 0; n < LANES; n++) begin
+        if (hit[round][n]) begin
+          source[n].header_errors[skp] = (n == 0) ? 2'b00 : 2'b11;
+        end
+      end
+      links[0].add_recovery(30);
+      point = next_block(0);
+      links[0].add_data(40);
+      ring_wait(frame);
+      map_snapshot(written_map);
+      map_written = 1'b1;
+      map_update();
+      while (links[0].script.size() > 0) begin
+        #20;
+      end
+      #300;
+      watching = 1'b0;
+      strict(8'h01);
+
+      $display("  round %0d: SKP %0d with an invalid header on lanes %02h, next point at block %0d", round, skp, hit[round], point);
+      bench_report::expect_true(seen_skew == 8'h00, "point given up", $sformatf("mgmt_skew_error rose to %02h", seen_skew));
+      expect_forwarded(8'hFF, point, "point given up");
+      for (int n = 0; n < LANES; n++) begin
+        bench_report::expect_true(!source[n].blocks[point - 1].delivered && !source[n].blocks[skp].delivered, "point given up",
+          $sformatf("tx lane %0d sent a block ahead of the point at block %0d", map.tx_of_rx[n], point));
+      end
+      for (int t = 0; t < LANES; t++) begin
+        bench_report::expect_true(monitor[t].relocks == restarts[t] + 1, "point given up",
+          $sformatf("tx lane %0d started %0d times after the map write, once expected", t, monitor[t].relocks - restarts[t]));
+      end
+    end
+    expect_lock(8'hFF, "at the end");
+    expect_link_status("at the end");
+    finish_checks(200.0);
+    report_lanes();
+    case_verdict("reform_header");
+  endtask
+
+  // Lane 5 runs 20 words ahead of the other members, so that its buffer holds two starts with an
+  // invalid sync header at once. Each round puts one on a SKP, the others' alignment point, and a
+  // second on a block within 32 words: two blocks later, the next block, and a SKP four blocks
+  // later. No skew error, no stop or restart, and every block leaves exact and in lockstep, with
+  // each SKP so hit at its received length.
+  task automatic run_header_twice();
+    int restarts [LANES] = '{default: 0};
+    case_begins();
+    set_all_periods(0.995, 0.941, 1.000);
+    phy_in_step();
+    for (int n = 0; n < LANES; n++) begin
+      phy_skew_bits[n] = (n == 5) ? 0 : 20 * 32 + $urandom_range(31, 0);
+    end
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
+    while (links[0].script.size() > 0) begin
+      #20;
+    end
+    #600;
+    watching = 1'b0;
+
+    expect_no_restart(8'hFF, restarts, "two invalid headers");
+    bench_report::expect_true(seen_skew == 8'h00, "two invalid headers", $sformatf("mgmt_skew_error rose to %02h", seen_skew));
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
+    #600;
+    watching = 1'b0;
+
+    expect_no_restart(8'hFF, restarts, "second EIEOS with an invalid header");
+    bench_report::expect_true(seen_skew == 8'h00, "second EIEOS with an invalid header", $sformatf("mgmt_skew_error rose to %02h", seen_skew));
+    bench_report::expect_true(seen_stop == 8'h00, "second EIEOS with an invalid header", $sformatf("tx_idle rose on tx lanes %02h", seen_stop));
+    bench_report::expect_true(seen_unlock == 8'h00, "second EIEOS with an invalid header", $sformatf("mgmt_lane_lock fell on lanes %02h", seen_unlock));
+    expect_link_status("after the EIEOS pairs");
+    finish_checks(200.0);
+    report_lanes();
+    case_verdict("eieos_header");
+  endtask
+
   // run selection, watchdog and verdict
 
   real watchdog_ns = 20000.0;
@@ -2795,6 +3163,7 @@ module rtmr_top_tb;
       phy_reset_late[n] = 0;
       phy_skew_bits[n] = 0;
       phy_late_lock[n] = 0;
+      rx_phase_ns[n] = -1.0;
       eios_left[n] = 0.0;
       disagree_cycles[n] = 0;
       delivery_base[n] = 0;
@@ -2836,6 +3205,11 @@ module rtmr_top_tb;
       "malformed_live": run_malformed_live();
       "header_starts": run_header_starts();
       "malformed_pair": run_malformed_pair();
+      "deskew_full": run_deskew_full();
+      "deskew_stale": run_deskew_stale();
+      "reform_header": run_reform_header();
+      "header_twice": run_header_twice();
+      "eieos_header": run_eieos_header();
       default: bench_report::fail("bench", $sformatf("unknown run %s", name));
     endcase
     $display("run %s ends at %0.0f ns: %0d checks, %0d failures so far", name, $realtime, bench_report::checks, bench_report::errors);
