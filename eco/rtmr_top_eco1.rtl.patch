diff --git a/rtl/top/rtmr_top.sv b/rtl/top/rtmr_top.sv
index 70791cf..9e941cd 100644
--- a/rtl/top/rtmr_top.sv
+++ b/rtl/top/rtmr_top.sv
@@ -134,6 +134,9 @@ module rtmr_top
   logic [7:0]                lane_at_marker;
   logic [7:0]                lane_at_wild;
   logic [7:0]                lane_full;
+  logic [7:0]                lane_missed;
+  logic [7:0]                lane_overrun;
+  logic [7:0]                lane_dropped;
   logic [7:0]                lane_lock;
   logic [7:0]                lane_joined;
   logic [7:0]                lane_drop;
@@ -750,7 +753,10 @@ module rtmr_top
       .step_at_wild(step_at_wild[lane]),
       .step_full(step_full[lane]),
       .source_word(source_word[lane]),
-      .busy(lane_read_busy[lane])
+      .busy(lane_read_busy[lane]),
+      .missed(lane_missed[lane]),
+      .overrun(lane_overrun[lane]),
+      .dropped(lane_dropped[lane])
     );
   end
 
@@ -776,7 +782,9 @@ module rtmr_top
       .read(link_read[link]),
       .joined(link_joined[link]),
       .drop(link_drop[link]),
-      .marker_dropped(lane_push & lane_drop),
+      .marker_dropped(lane_dropped),
+      .missed(lane_missed),
+      .overrun(lane_overrun),
       .skew_error(link_skew_error[link]),
       .stop_request(link_stop_request[link])
     );
diff --git a/rtl/top/top_deskew.sv b/rtl/top/top_deskew.sv
index 429c859..bf26945 100644
--- a/rtl/top/top_deskew.sv
+++ b/rtl/top/top_deskew.sv
@@ -23,7 +23,10 @@ module top_deskew
   output logic                 step_at_wild,
   output logic                 step_full,
   output logic [WORD_BITS-1:0] source_word,
-  output logic                 busy
+  output logic                 busy,
+  output logic                 missed,
+  output logic                 overrun,
+  output logic                 dropped
 );
 
   logic                 lane_valid;
@@ -36,6 +39,8 @@ module top_deskew
   logic                 lane_wild;
   logic                 word_checked;
   logic                 after_eieos;
+  logic                 after_bad_eieos;
+  logic                 header_error;
   logic [WORD_BITS-1:0] input_word;
   logic                 input_valid;
   logic                 input_marker;
@@ -46,8 +51,9 @@ module top_deskew
   logic [4:0]           read_pointer;
   logic [5:0]           count;
   logic [31:0]          marked;
-  logic                 wild_held;
-  logic [4:0]           wild_address;
+  logic [31:0]          wild_marked;
+  logic                 store;
+  logic [6:0]           missed_words;
   logic                 holding;
   logic                 discard;
   logic [5:0]           total;
@@ -64,13 +70,17 @@ module top_deskew
   assign word_valid = lane_word[W_VALID];
   assign lane_start = lane_word[W_START];
   assign lane_kind = lane_word[W_KIND_LSB +: 3];
-  assign lane_marker = lane_valid && lane_start && (lane_kind == KIND_SKP || (after_eieos && lane_kind != KIND_EIEOS));
+  // A start with an invalid sync header is never a marker. Right after an EIEOS such a start
+  // may be the second EIEOS of a pair or the point itself, so the start after it is taken as
+  // a start with an invalid header too, and neither is a marker on this lane.
+  assign header_error = lane_word[W_ERROR_LSB + ERR_HEADER];
+  assign lane_marker = lane_valid && lane_start && !header_error && !after_bad_eieos
+                    && (lane_kind == KIND_SKP || (after_eieos && lane_kind != KIND_EIEOS));
 
   // A start with an invalid sync header may be any kind. It meets a marker of the other
-  // members at a rendezvous, but is never a marker of its own. Only the latest such start in
-  // the buffer is held, because two within 32 words on one lane are a burst that the skew
-  // error handles anyway.
-  assign lane_wild = lane_valid && lane_start && lane_word[W_ERROR_LSB + ERR_HEADER] && !lane_marker;
+  // members at a rendezvous, but is never a marker of its own. Each such start is marked in
+  // the buffer beside the markers.
+  assign lane_wild = lane_valid && lane_start && (header_error || after_bad_eieos);
 
   // The lane is idle from the last word of a well-formed EIOS. Words after it are not kept,
   // because they differ from lane to lane until the receive reset, and the next EIEOS ends the idle.
@@ -117,17 +127,41 @@ module top_deskew
       input_marker <= 1'b0;
       input_wild <= 1'b0;
       after_eieos <= 1'b0;
+      after_bad_eieos <= 1'b0;
     end else begin
       input_valid <= lane_valid;
       input_marker <= lane_marker;
       input_wild <= lane_wild;
       if (lane_valid && lane_start) begin
         after_eieos <= lane_kind == KIND_EIEOS;
+        after_bad_eieos <= after_eieos && header_error;
       end
     end
   end
 
-  assign push = input_marker;
+  // A lane that discards a start with an invalid header outside the drop notes it, and keeps
+  // no marker for its next 96 words, so that it cannot pair a later point of its own with the
+  // other members' copies of the one it missed. The drop clears the note. The flag that the
+  // link reads is a register of its own that is set whenever the count is not zero, so that
+  // the link's retry term does not wait for a zero test of the count.
+  always_ff @(posedge clk) begin
+    if (!rst_n || drop) begin
+      missed_words <= 7'd0;
+      missed <= 1'b0;
+    end else if (discard && input_wild) begin
+      missed_words <= 7'd96;
+      missed <= 1'b1;
+    end else if (input_valid && missed_words != 7'd0) begin
+      missed_words <= missed_words - 7'd1;
+      missed <= missed_words != 7'd1;
+    end
+  end
+
+  assign push = input_marker && !missed;
+
+  // every marker and every start with an invalid header that the drop discards, for the
+  // link's drain rule
+  assign dropped = drop && (input_marker || input_wild);
 
   // block lock as seen from the top: a valid word within the last seven cycles
   always_ff @(posedge clk) begin
@@ -155,33 +189,39 @@ module top_deskew
   // buffer state. A lane that is not joined keeps its words only from a marker on.
   assign discard = drop || (!joined && !holding);
 
+  // A word that arrives while 32 words are held and the buffer is neither read nor discarded
+  // is not written, and the lane reports it to the link, which re-forms.
+  assign store = input_valid && !(count == 6'd32 && !read && !discard);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      overrun <= 1'b0;
+    end else begin
+      overrun <= input_valid && !store;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       write_pointer <= 5'd0;
       read_pointer <= 5'd0;
       count <= 6'd0;
       marked <= '0;
-      wild_held <= 1'b0;
-      wild_address <= 5'd0;
+      wild_marked <= '0;
     end else begin
-      write_pointer <= write_pointer + 5'(input_valid);
-      if (input_valid) begin
+      write_pointer <= write_pointer + 5'(store);
+      if (store) begin
         marked[write_pointer] <= input_marker;
-      end
-      if (input_valid && input_wild) begin
-        wild_held <= 1'b1;
-        wild_address <= write_pointer;
-      end else if (input_valid && write_pointer == wild_address) begin
-        wild_held <= 1'b0;
+        wild_marked[write_pointer] <= input_wild;
       end
       if (read) begin
         read_pointer <= read_pointer + 5'd1;
-        count <= count + 6'(input_valid) - 6'd1;
+        count <= count + 6'(store) - 6'd1;
       end else if (discard) begin
         read_pointer <= push ? write_pointer : write_pointer + 5'(input_valid);
         count <= {5'd0, push};
       end else begin
-        count <= count + 6'(input_valid);
+        count <= count + 6'(store);
       end
     end
   end
@@ -194,7 +234,7 @@ module top_deskew
     for (int offset = 0; offset < 3; offset++) begin
       if (count > 6'(offset)) begin
         offset_marker[offset] = marked[read_pointer + 5'(offset)];
-        offset_wild[offset] = wild_held && wild_address == read_pointer + 5'(offset);
+        offset_wild[offset] = wild_marked[read_pointer + 5'(offset)];
       end else if (count == 6'(offset)) begin
         offset_marker[offset] = input_valid ? input_marker : lane_marker;
         offset_wild[offset] = input_valid ? input_wild : lane_wild;
@@ -258,7 +298,7 @@ module top_deskew
   // deskew memory, both ports on this lane's branch
   rtmr_sram_32x46 u_memory (
     .clk(clk),
-    .write_enable(input_valid),
+    .write_enable(store),
     .write_address(write_pointer),
     .write_data(input_word),
     .read_enable(read),
@@ -287,4 +327,15 @@ module top_deskew
   // a read on its way to the crossbar keeps the branch running
   assign busy = read_done || source_valid;
 
+  // No word is written into a full buffer, and the count never passes the depth. A simulation
+  // that breaks either fails; synthesis leaves assertions out. Both fail only on known values,
+  // since a four-state simulation holds the count unknown until the first reset.
+  a_no_write_when_full: assert property (@(posedge clk) disable iff (!rst_n)
+    (store && count == 6'd32 && !read && !discard) !== 1'b1);
+  a_count_in_range: assert property (@(posedge clk) disable iff (!rst_n)
+    (count > 6'd32) !== 1'b1);
+  // the note's flag is set exactly while its count is not zero
+  a_missed_flag: assert property (@(posedge clk) disable iff (!rst_n)
+    (missed != (missed_words != 7'd0)) !== 1'b1);
+
 endmodule
diff --git a/rtl/top/top_deskew_link.sv b/rtl/top/top_deskew_link.sv
index efe455a..3dfdb19 100644
--- a/rtl/top/top_deskew_link.sv
+++ b/rtl/top/top_deskew_link.sv
@@ -12,6 +12,8 @@ module top_deskew_link
   input  logic                      reform,
   input  logic [7:0]                lane_event,
   input  logic [7:0]                marker_dropped,
+  input  logic [7:0]                missed,
+  input  logic [7:0]                overrun,
   input  logic [7:0]                member,
   input  logic [7:0]                lane_idle,
   input  logic [7:0]                available,
@@ -54,6 +56,11 @@ module top_deskew_link
   logic       normal_read;
   logic       rendezvous;
   logic       timeout;
+  logic       given_up;
+  logic       retry;
+  logic       all_missed;
+  logic       drop_ends;
+  logic       overrun_any;
   logic       drop_all;
   logic [7:0] joined_next;
   logic [7:0] drop_next;
@@ -66,10 +73,11 @@ module top_deskew_link
   // Drain period: the link forwards nothing for 64 cycles after it becomes active, so that
   // the transmit buffers run dry and every member that wakes within that time is waited for
   // at the first alignment point. The drain also ends no earlier than 32 cycles after a member
-  // dropped a marker. Otherwise the end could fall between the members' copies of one
-  // alignment point, and the members that dropped it would be read from the next one.
+  // dropped a marker or a start with an invalid header. Otherwise the end could fall between
+  // the members' copies of one alignment point, and the members that dropped it would be read
+  // from the next one. A point given up without a skew error drains again from zero.
   always_ff @(posedge clk) begin
-    if (!rst_n || !link_valid || !link_active || reform_now) begin
+    if (!rst_n || !link_valid || !link_active || reform_now || retry) begin
       settle <= 7'd0;
     end else if (!settle[6] && settle[5] && (member & marker_dropped) != 8'd0) begin
       settle <= 7'd32;
@@ -80,6 +88,13 @@ module top_deskew_link
 
   assign running = settle[6];
 
+  // The members' drop is registered twice on its way to the lanes, so it ends two counts
+  // before the drain does and the lanes keep words from the edge on which the link runs.
+  // Every point that the drop discards then counts for the rule above.
+  assign drop_ends = settle[6] || settle[5:1] == 5'b11111;
+
+  assign overrun_any = (member & overrun) != 8'd0;
+
   // a lane that was left out joins again only through a re-form, which starts every member's
   // transmit side together
   assign rejoin = rendezvous && (read & excluded) != 8'd0;
@@ -87,7 +102,7 @@ module top_deskew_link
   // A map write, a stop of the transmit side on near empty, a member that enters receive reset
   // without an EIOS or leaves it, a skew error and a kind mismatch re-form the link. A running
   // link also asks the transmit side to stop its members.
-  assign reform_now = restart || reform || (running && ((member & lane_event) != 8'd0 || mismatch || (joined_overflow && starved == 8'd0) || rejoin));
+  assign reform_now = restart || reform || (running && ((member & lane_event) != 8'd0 || mismatch || (joined_overflow && starved == 8'd0) || rejoin || overrun_any));
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -118,6 +133,7 @@ module top_deskew_link
     required_marker = 1'b0;
     waiting_full = 1'b0;
     joined_overflow = 1'b0;
+    all_missed = 1'b1;
     for (int lane = START; lane <= LAST; lane++) begin
       any_joined = any_joined || stepping[lane];
       joined_ready = joined_ready && (available[lane] || !stepping[lane]);
@@ -125,6 +141,7 @@ module top_deskew_link
       all_at_marker = all_at_marker && (at_marker[lane] || at_wild[lane] || !required[lane]);
       required_marker = required_marker || (required[lane] && at_marker[lane]);
       joined_overflow = joined_overflow || (stepping[lane] && full[lane] && !at_marker[lane]);
+      all_missed = all_missed && (!required[lane] || at_marker[lane] || missed[lane]);
     end
     joined_overflow = joined_overflow && !joined_ready;
     for (int lane = START; lane <= LAST; lane++) begin
@@ -136,7 +153,12 @@ module top_deskew_link
   assign normal_read = any_joined && joined_ready && !joined_at_marker;
   // a member at a start with an invalid header meets the others' marker, but makes none
   assign rendezvous = required_marker && all_at_marker;
-  assign timeout = waiting_full && !rendezvous;
+  // Before any member has joined, a wait in which every required member still without a
+  // marker has discarded a start with an invalid header gives the point up: every member is
+  // dropped and the link drains again, with no member left out, no skew error and no stop.
+  assign given_up = waiting_full && !rendezvous;
+  assign retry = given_up && !any_joined && all_missed;
+  assign timeout = given_up && !retry;
 
   always_comb begin
     read = '0;
@@ -159,7 +181,7 @@ module top_deskew_link
     end
   end
 
-  assign drop_all = !running || mismatch || (joined_overflow && starved == 8'd0);
+  assign drop_all = !drop_ends || retry || mismatch || (joined_overflow && starved == 8'd0);
 
   always_comb begin
     joined_next = '0;
@@ -215,7 +237,7 @@ module top_deskew_link
       mismatch <= running && any_start && (!all_start || kind_any != kind_all);
       if (!link_valid || (rendezvous && (excluded & member) == 8'd0)) begin
         skew_error <= 1'b0;
-      end else if (timeout || joined_overflow || holder_late != 8'd0 || (running && mismatch)) begin
+      end else if (timeout || joined_overflow || holder_late != 8'd0 || (running && (mismatch || overrun_any))) begin
         skew_error <= 1'b1;
       end
     end
