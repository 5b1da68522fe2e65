module lane_idle_control (
  input  logic rx_clk,
  input  logic rx_reset_n,
  input  logic rx_pin_rst_n,
  input  logic rx_word_valid,

  input  logic core_clk,
  input  logic core_reset_n,
  input  logic link_idle,
  input  logic rx_empty,
  input  logic tx_word_valid,
  input  logic tx_write_hold,
  output logic gate_enable,
  output logic read_enable,
  output logic wake,
  output logic rx_idle
);

  localparam logic [1:0] ACTIVITY_CYCLES = 2'd3;
  localparam logic [2:0] READ_DELAY_LAST = 3'd3;
  localparam logic [1:0] DRAIN_LAST = 2'd3;
  localparam logic [2:0] CLEAR_CYCLES = 3'd4;

  // receive activity, stretched so that the core clock cannot miss a single word
  logic [1:0] activity_count;
  logic       rx_active;

  always_ff @(posedge rx_clk) begin
    if (!rx_reset_n) begin
      activity_count <= 2'd0;
      rx_active <= 1'b0;
    end else begin
      rx_active <= rx_word_valid || (activity_count != 2'd0);
      if (rx_word_valid) begin
        activity_count <= ACTIVITY_CYCLES;
      end else if (activity_count != 2'd0) begin
        activity_count <= activity_count - 2'd1;
      end
    end
  end

  // Receive reset and activity in ungated core logic. The receive reset pin is taken by a reset
  // synchronizer on core_clk, which asserts at once and needs no receive clock, and its output
  // passes a two-flop synchronizer because it is used as data here: an assertion between two edges
  // could otherwise reach one register of the one-shot below and not the other.
  logic rx_pin_running;
  logic rx_running_seen;
  logic rx_reset_seen;
  logic rx_active_seen;
  logic rx_activity;

  rtmr_reset_sync u_rx_reset_seen (
    .clk(core_clk),
    .rst_in_n(rx_pin_rst_n),
    .rst_out_n(rx_pin_running)
  );

  rtmr_sync u_rx_idle_sync (
    .clk(core_clk),
    .d(rx_pin_running),
    .q(rx_running_seen)
  );

  rtmr_sync u_rx_active_sync (
    .clk(core_clk),
    .d(rx_active),
    .q(rx_active_seen)
  );

  assign rx_reset_seen = !rx_running_seen;

  // the activity flag freezes when the PHY stops the clock, and the reset, seen even then, masks it
  assign rx_activity = rx_active_seen && !rx_reset_seen;

  always_ff @(posedge core_clk) begin
    rx_idle <= rx_reset_seen;
  end

  // The empty flag and the transmit word come from gated logic and are only looked at while the gate
  // is open. The gate closes with no valid word in the read or the input register, so that neither
  // is taken again when it opens, and after a wake only once the read side has run.
  logic [1:0] drain_count;
  logic       awake;
  logic       quiet;
  logic       drained;
  logic       link_open;

  assign quiet = link_idle && rx_empty && !rx_activity && !tx_word_valid && (read_enable || !awake);
  assign drained = quiet && (drain_count == DRAIN_LAST);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n || !quiet) begin
      drain_count <= 2'd0;
    end else if (drain_count != DRAIN_LAST) begin
      drain_count <= drain_count + 2'd1;
    end
  end

  // awake from receive activity until the links are idle and the buffer has stayed empty, and
  // asleep through a receive reset, which empties the buffer
  always_ff @(posedge core_clk) begin
    if (!core_reset_n || rx_reset_seen) begin
      awake <= 1'b0;
    end else if (!awake) begin
      awake <= rx_activity;
    end else if (drained) begin
      awake <= 1'b0;
    end
  end

  // The wake flag to the top follows the activity alone. Held until the lane drained, it
  // outlasted the EIOS that made the link idle, and the tracker took it as a new wake.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n || rx_reset_seen) begin
      wake <= 1'b0;
    end else begin
      wake <= rx_activity;
    end
  end

  // words for the transmit buffer can come from another lane's link, which link_idle covers
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      link_open <= 1'b0;
    end else if (!link_idle) begin
      link_open <= 1'b1;
    end else if (drained) begin
      link_open <= 1'b0;
    end
  end

  // the read starts 4 cycles after wake, and the top's branch for the lane runs from the second
  logic [2:0] wake_count;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n || !awake) begin
      wake_count <= 3'd0;
      read_enable <= 1'b0;
    end else begin
      if (wake_count != READ_DELAY_LAST) begin
        wake_count <= wake_count + 3'd1;
      end
      read_enable <= wake_count == READ_DELAY_LAST;
    end
  end

  // a gated read pointer cannot take its synchronous reset, so the gate opens for a few cycles
  // each time the receive reset is first seen
  logic       rx_reset_last;
  logic [2:0] clear_count;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      rx_reset_last <= 1'b0;
      clear_count <= 3'd0;
    end else begin
      rx_reset_last <= rx_reset_seen;
      if (rx_reset_seen && !rx_reset_last) begin
        clear_count <= CLEAR_CYCLES;
      end else if (clear_count != 3'd0) begin
        clear_count <= clear_count - 3'd1;
      end
    end
  end

  assign gate_enable = !core_reset_n || awake || link_open || (clear_count != 3'd0) || tx_write_hold;

endmodule
