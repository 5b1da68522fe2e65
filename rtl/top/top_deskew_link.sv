module top_deskew_link
  import rtmr_pkg::*;
#(
  parameter int START = 0,
  parameter int SPAN = 1
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      link_valid,
  input  logic                      link_active,
  input  logic                      restart,
  input  logic                      reform,
  input  logic [7:0]                lane_event,
  input  logic [7:0]                marker_dropped,
  input  logic [7:0]                missed,
  input  logic [7:0]                overrun,
  input  logic [7:0]                member,
  input  logic [7:0]                lane_idle,
  input  logic [7:0]                available,
  input  logic [7:0]                at_marker,
  input  logic [7:0]                at_wild,
  input  logic [7:0]                full,
  input  logic [7:0][WORD_BITS-1:0] source_word,
  output logic [7:0]                read,
  output logic [7:0]                joined,
  output logic [7:0]                drop,
  output logic                      skew_error,
  output logic                      stop_request
);

  localparam int LAST = START + SPAN - 1;

  function automatic logic checked_kind(input logic [2:0] kind);
    return kind == KIND_SKP || kind == KIND_TS1 || kind == KIND_TS2;
  endfunction

  logic [6:0] settle;
  logic       running;
  logic       reform_now;
  logic       rejoin;
  logic [7:0] active;
  logic [7:0] required;
  logic [7:0] stepping;
  logic [7:0] excluded;
  logic [7:0] excluded_next;
  logic [7:0] active_next;
  logic [7:0] starved;
  logic       any_joined;
  logic       joined_ready;
  logic       joined_at_marker;
  logic       all_at_marker;
  logic       required_marker;
  logic       waiting_full;
  logic       joined_overflow;
  logic [7:0] holder_late;
  logic       normal_read;
  logic       rendezvous;
  logic       timeout;
  logic       given_up;
  logic       retry;
  logic       all_missed;
  logic       drop_ends;
  logic       overrun_any;
  logic       drop_all;
  logic [7:0] joined_next;
  logic [7:0] drop_next;
  logic       any_start;
  logic       all_start;
  logic [2:0] kind_any;
  logic [2:0] kind_all;
  logic       mismatch;

  // Drain period: the link forwards nothing for 64 cycles after it becomes active, so that
  // the transmit buffers run dry and every member that wakes within that time is waited for
  // at the first alignment point. The drain also ends no earlier than 32 cycles after a member
  // dropped a marker or a start with an invalid header. Otherwise the end could fall between
  // the members' copies of one alignment point, and the members that dropped it would be read
  // from the next one. A point given up without a skew error drains again from zero.
  always_ff @(posedge clk) begin
    if (!rst_n || !link_valid || !link_active || reform_now || retry) begin
      settle <= 7'd0;
    end else if (!settle[6] && settle[5] && (member & marker_dropped) != 8'd0) begin
      settle <= 7'd32;
    end else if (!settle[6]) begin
      settle <= settle + 7'd1;
    end
  end

  assign running = settle[6];

  // The members' drop is registered twice on its way to the lanes, so it ends two counts
  // before the drain does and the lanes keep words from the edge on which the link runs.
  // Every point that the drop discards then counts for the rule above.
  assign drop_ends = settle[6] || settle[5:1] == 5'b11111;

  assign overrun_any = (member & overrun) != 8'd0;

  // A member that was left out joins again only through a re-form, which starts every member's
  // transmit side together. It asks for one at its next alignment point: when it is read at a
  // rendezvous, having held its point in time, and when it holds its point until its buffer is
  // full while the joined members read on, because it is later than they are.
  assign rejoin = (rendezvous && (read & excluded) != 8'd0) || (holder_late & excluded) != 8'd0;

  // A map write, a stop of the transmit side on near empty, a member that enters receive reset
  // without an EIOS or leaves it, a skew error and a kind mismatch re-form the link. A running
  // link also asks the transmit side to stop its members.
  assign reform_now = restart || reform || (running && ((member & lane_event) != 8'd0 || mismatch || (joined_overflow && starved == 8'd0) || rejoin || overrun_any));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stop_request <= 1'b0;
    end else begin
      stop_request <= running && reform_now;
    end
  end

  // Every awake member is waited for at the first alignment point, locked yet or not, so that
  // members that wake a little apart form the link together.
  // lane groups are registered, so only the lanes' flags lie before the read decision.
  // A lane that once missed a rendezvous is no longer waited for, so a lane beyond the
  // tolerance cannot stall the link at every marker. It joins again through the re-form that
  // it asks for at its next marker (see rejoin).
  always_comb begin
    active_next = '0;
    for (int lane = START; lane <= LAST; lane++) begin
      active_next[lane] = member[lane] && running && !lane_idle[lane] && !drop_next[lane];
    end
  end

  always_comb begin
    any_joined = 1'b0;
    joined_ready = 1'b1;
    joined_at_marker = 1'b0;
    all_at_marker = 1'b1;
    required_marker = 1'b0;
    waiting_full = 1'b0;
    joined_overflow = 1'b0;
    all_missed = 1'b1;
    for (int lane = START; lane <= LAST; lane++) begin
      any_joined = any_joined || stepping[lane];
      joined_ready = joined_ready && (available[lane] || !stepping[lane]);
      joined_at_marker = joined_at_marker || (stepping[lane] && at_marker[lane]);
      all_at_marker = all_at_marker && (at_marker[lane] || at_wild[lane] || !required[lane]);
      required_marker = required_marker || (required[lane] && at_marker[lane]);
      joined_overflow = joined_overflow || (stepping[lane] && full[lane] && !at_marker[lane]);
      all_missed = all_missed && (!required[lane] || at_marker[lane] || missed[lane]);
    end
    joined_overflow = joined_overflow && !joined_ready;
    for (int lane = START; lane <= LAST; lane++) begin
      waiting_full = waiting_full || (at_marker[lane] && full[lane] && (any_joined ? stepping[lane] : required[lane]));
    end
  end

  // lockstep read, rendezvous at a marker, or giving up on the lanes that did not arrive
  assign normal_read = any_joined && joined_ready && !joined_at_marker;
  // a member at a start with an invalid header meets the others' marker, but makes none
  assign rendezvous = required_marker && all_at_marker;
  // Before any member has joined, a wait in which every required member still without a
  // marker has discarded a start with an invalid header gives the point up: every member is
  // dropped and the link drains again, with no member left out, no skew error and no stop.
  assign given_up = waiting_full && !rendezvous;
  assign retry = given_up && !any_joined && all_missed;
  assign timeout = given_up && !retry;

  always_comb begin
    read = '0;
    holder_late = '0;
    for (int lane = START; lane <= LAST; lane++) begin
      read[lane] = (normal_read && stepping[lane])
                || (rendezvous && active[lane] && at_marker[lane] && (required[lane] || !full[lane]))
                || (rendezvous && required[lane] && at_wild[lane])
                || (timeout && at_marker[lane] && (any_joined ? stepping[lane] : required[lane]));
      holder_late[lane] = any_joined && !rendezvous && active[lane] && !stepping[lane] && at_marker[lane] && full[lane];
    end
  end

  // when a joined lane fills up while another joined lane gives no word, the silent lanes
  // leave the link, and with no silent lane the whole link starts again
  always_comb begin
    starved = '0;
    for (int lane = START; lane <= LAST; lane++) begin
      starved[lane] = joined_overflow && stepping[lane] && !available[lane];
    end
  end

  assign drop_all = !drop_ends || retry || mismatch || (joined_overflow && starved == 8'd0);

  always_comb begin
    joined_next = '0;
    drop_next = '0;
    excluded_next = '0;
    for (int lane = START; lane <= LAST; lane++) begin
      joined_next[lane] = !drop_all && member[lane] && !lane_idle[lane] && !starved[lane]
                       && (read[lane] || (joined[lane] && !timeout));
      drop_next[lane] = member[lane] && (drop_all || lane_idle[lane] || holder_late[lane] || starved[lane]
                     || (timeout && active[lane] && !read[lane] && (at_marker[lane] || stepping[lane])));
      excluded_next[lane] = member[lane] && running && !lane_idle[lane] && !read[lane]
                         && (excluded[lane] || holder_late[lane] || starved[lane] || (timeout && active[lane] && !at_marker[lane]));
    end
  end

  // A SKP, TS1 or TS2 start read on one member must be read on every member. Other kinds may
  // differ: an EIOS on some lanes ends them at run time. A start with an invalid header
  // counts as any kind.
  always_comb begin
    any_start = 1'b0;
    all_start = 1'b1;
    kind_any = '0;
    kind_all = '1;
    for (int lane = START; lane <= LAST; lane++) begin
      if (member[lane] && source_word[lane][W_VALID]) begin
        any_start = any_start || (source_word[lane][W_START] && checked_kind(source_word[lane][W_KIND_LSB +: 3]));
        all_start = all_start && source_word[lane][W_START];
        if (source_word[lane][W_START] && !source_word[lane][W_ERROR_LSB + ERR_HEADER]) begin
          kind_any = kind_any | source_word[lane][W_KIND_LSB +: 3];
          kind_all = kind_all & source_word[lane][W_KIND_LSB +: 3];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      joined <= '0;
      drop <= '1;
      excluded <= '0;
      active <= '0;
      required <= '0;
      stepping <= '0;
      mismatch <= 1'b0;
      skew_error <= 1'b0;
    end else begin
      joined <= joined_next;
      drop <= drop_next;
      excluded <= excluded_next;
      active <= active_next;
      required <= active_next & ~excluded_next;
      stepping <= active_next & joined_next;
      mismatch <= running && any_start && (!all_start || kind_any != kind_all);
      if (!link_valid || (rendezvous && (excluded & member) == 8'd0)) begin
        skew_error <= 1'b0;
      end else if (timeout || joined_overflow || holder_late != 8'd0 || (running && (mismatch || overrun_any))) begin
        skew_error <= 1'b1;
      end
    end
  end

endmodule
