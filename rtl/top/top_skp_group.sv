module top_skp_group (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           config_loaded,
  input  logic           config_changed,
  input  logic [7:0][1:0] group_width,
  input  logic [7:0]     link_idle,
  input  logic [7:0]     core_stop_toggle,
  output logic [7:0]     empty_stop_toggle,
  input  logic [7:0][2:0] skp_fill,
  output logic [7:0]     skp_add,
  output logic [7:0]     skp_drop,
  output logic [7:0]     skp_start,
  output logic [7:0]     skp_stop,
  output logic [7:0]     skp_gate_en
);

  typedef enum logic [1:0] {
    STOPPED = 2'd0,
    RUN = 2'd1,
    IDLE = 2'd2
  } group_state_t;

  logic [7:0] idle_seen;
  logic [7:0] fill_high;
  logic [7:0] fill_low;
  logic [7:0] fill_empty;
  logic [7:0] group_high;
  logic [7:0] group_low;
  logic [7:0] group_any_empty;
  logic [7:0] group_all_empty;
  logic [7:0] group_all_idle;
  logic [7:0] group_woke;
  logic [7:0] idle_last;
  logic [7:0] awake;
  logic [7:0] core_stop_seen;
  logic [7:0] core_stop_last;
  logic [7:0] group_stop_request;
  logic [7:0] empty_stop;
  logic [7:0][1:0] output_width;
  logic       changed_last;

  // The gate closes only after the members' last words have left the scrambler and
  // serializer, which run on the gated clock, so that every member ends on tx_idle high.
  localparam logic [3:0] CLOSE_DELAY = 4'd8;

  // A lane's skp_* input registers and read side run on its gated clock, so a pulse in one
  // cycle is taken only when the gate output was high in that cycle and the one before. Every
  // register below keeps to that rule, and the outputs follow a width change one cycle late,
  // together with the registers that the change resets.

  group_state_t [7:0] state;
  logic [7:0] add;
  logic [7:0] drop;
  logic [7:0] start;
  logic [7:0] stop;
  logic [7:0] gate;

  rtmr_sync #(
    .WIDTH(8),
    .STAGES(2)
  ) u_idle_sync (
    .clk(clk),
    .d(link_idle),
    .q(idle_seen)
  );

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      fill_high[lane] = skp_fill[lane][0];
      fill_low[lane] = skp_fill[lane][1];
      fill_empty[lane] = skp_fill[lane][2];
    end
  end

  // flags over each naturally aligned group, indexed by the group's first lane
  function automatic logic [7:0] group_or(input logic [7:0] flags, input logic [7:0][1:0] width);
    logic [7:0] result;
    for (int lane = 0; lane < 8; lane++) begin
      case (width[lane])
        2'd0: result[lane] = flags[lane];
        2'd1: result[lane] = |flags[lane & ~1 +: 2];
        2'd2: result[lane] = |flags[lane & ~3 +: 4];
        default: result[lane] = |flags;
      endcase
    end
    return result;
  endfunction

  // stop requests of the core side, one toggle per transmit lane
  rtmr_sync #(
    .WIDTH(8),
    .STAGES(2)
  ) u_stop_sync (
    .clk(clk),
    .d(core_stop_toggle),
    .q(core_stop_seen)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_stop_last <= '0;
    end else begin
      core_stop_last <= core_stop_seen;
    end
  end

  assign group_stop_request = group_or(core_stop_seen ^ core_stop_last, group_width);

  // only awake members take part in the decision, stop and start of a running link
  assign awake = ~idle_seen;
  assign group_high = group_or(fill_high & awake, group_width);
  assign group_low = group_or(fill_low & awake, group_width);
  assign group_any_empty = group_or(fill_empty & awake, group_width);
  assign group_all_empty = ~group_or(~fill_empty, group_width);
  assign group_all_idle = ~group_or(awake, group_width);
  assign group_woke = group_or(idle_last & awake, group_width);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_last <= '1;
    end else begin
      idle_last <= idle_seen;
    end
  end

  // A width change resets every register for two cycles. The first opens every gate and the
  // second stops every lane, so that lanes moved into a new link drain and start with it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      changed_last <= 1'b0;
    end else begin
      changed_last <= config_changed;
    end
  end

  always_ff @(posedge clk) begin
    output_width <= group_width;
  end

  // one decision register per group, indexed by the group's first lane, while the registers of
  // other lanes stay in the stopped state
  for (genvar first = 0; first < 8; first++) begin : g_group
    logic       leads;
    logic       closing;
    logic       flushed;
    logic [3:0] close_wait;
    logic [5:0] hold;

    always_comb begin
      case (group_width[first])
        2'd0: leads = 1'b1;
        2'd1: leads = (first % 2) == 0;
        2'd2: leads = (first % 4) == 0;
        default: leads = first == 0;
      endcase
    end

    // Idle entry counts once every member is idle and has drained, or has stayed stopped for the
    // hold period, since a link that never started can keep more than the near empty level.
    assign closing = group_all_idle[first] && (group_all_empty[first] || (hold[5] && !flushed));

    always_ff @(posedge clk) begin
      if (!rst_n || !config_loaded || config_changed || changed_last || !leads) begin
        state[first] <= STOPPED;
        add[first] <= 1'b0;
        drop[first] <= 1'b0;
        start[first] <= 1'b0;
        stop[first] <= changed_last;
        gate[first] <= 1'b1;
        flushed <= 1'b0;
        close_wait <= 4'd0;
        hold <= 6'd0;
        empty_stop[first] <= 1'b0;
      end else begin
        add[first] <= 1'b0;
        drop[first] <= 1'b0;
        start[first] <= 1'b0;
        stop[first] <= 1'b0;
        empty_stop[first] <= 1'b0;
        case (state[first])
          STOPPED: begin
            if (closing) begin
              close_wait <= close_wait + 4'd1;
            end else begin
              close_wait <= 4'd0;
            end
            if (!group_all_idle[first]) begin
              flushed <= 1'b0;
            end
            // Words written into the members after the last start, or after the EIOS, would
            // leave at the next wake. A stop once the members are idle and their last words have
            // left empties the buffers, and the gate closes after that drain.
            if (closing && close_wait == CLOSE_DELAY && !flushed) begin
              stop[first] <= 1'b1;
              flushed <= 1'b1;
              close_wait <= 4'd0;
            end else if (closing && close_wait == CLOSE_DELAY) begin
              state[first] <= IDLE;
              gate[first] <= 1'b0;
            end else if (hold[5] && !group_stop_request[first] && !group_all_idle[first] && !group_low[first] && !group_any_empty[first]) begin
              state[first] <= RUN;
              start[first] <= 1'b1;
            end
            // A re-form while stopped drains the members again, because they may already keep
            // words of the alignment that the core side has just abandoned.
            if (group_stop_request[first]) begin
              stop[first] <= 1'b1;
              hold <= 6'd0;
            end else if (!hold[5]) begin
              hold <= hold + 6'd1;
            end
          end
          RUN: begin
            // a member that wakes rejoins through a stop and a common start
            if (group_any_empty[first] || group_woke[first] || group_stop_request[first]) begin
              state[first] <= STOPPED;
              stop[first] <= 1'b1;
              hold <= 6'd0;
              empty_stop[first] <= group_any_empty[first] && !group_stop_request[first] && !group_woke[first];
            end else if (group_all_idle[first] && group_all_empty[first]) begin
              // Every member has gone idle and drained, so the near-empty stop above never fires.
              // No stop is sent, because the read sides stop by themselves after the EIOS and a
              // stop would cut it. The stopped state then empties the members and closes the gate.
              state[first] <= STOPPED;
              close_wait <= 4'd0;
              hold <= 6'd0;
              flushed <= 1'b0;
            end else begin
              add[first] <= group_low[first] && !group_high[first];
              drop[first] <= group_high[first] && !group_low[first];
            end
          end
          default: begin
            if (!group_all_idle[first]) begin
              state[first] <= STOPPED;
              gate[first] <= 1'b1;
              flushed <= 1'b0;
              close_wait <= 4'd0;
              hold <= 6'd0;
            end
          end
        endcase
      end
    end
  end

  // A near empty stop is reported back to the core side, which re-forms the link. The hold
  // above keeps a stopped link from starting before the members have discarded their words.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty_stop_toggle <= '0;
    end else begin
      for (int lane = 0; lane < 8; lane++) begin
        if (empty_stop[lane & ~((1 << output_width[lane]) - 1)]) begin
          empty_stop_toggle[lane] <= !empty_stop_toggle[lane];
        end
      end
    end
  end

  // each lane takes the registers of its group's first lane
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      int first;
      first = lane & ~((1 << output_width[lane]) - 1);
      skp_add[lane] = add[first];
      skp_drop[lane] = drop[first];
      skp_start[lane] = start[first];
      skp_stop[lane] = stop[first];
      skp_gate_en[lane] = gate[first];
    end
  end

endmodule
