module top_os_tracker
  import rtmr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 link_valid,
  input  logic [WORD_BITS-1:0] lead_word,
  input  logic                 lead_reset,
  input  logic                 lead_ended,
  input  logic                 lead_suspect,
  input  logic                 lead_pending,
  input  logic                 lead_wake,
  output logic                 link_active,
  output logic                 link_idle,
  output logic                 training,
  output logic [2:0]           rate,
  output logic [1:0]           eq_phase
);

  typedef enum logic [1:0] {
    ACTIVE = 2'd0,
    DRAIN = 2'd1,
    IDLE = 2'd2
  } link_state_t;

  link_state_t state;
  link_state_t state_next;

  logic       seen_valid;
  logic [2:0] seen_kind;
  logic [2:0] seen_index;
  logic [7:0] seen_rate_symbol;
  logic [1:0] seen_eq_control;
  logic       wake_pending;
  logic       change_pending;
  logic [2:0] target_rate;
  logic [2:0] offered_rate;

  logic       ts_word;
  logic       ts_start;
  logic       ts_symbols;
  logic       data_start;
  logic       set_start;
  logic       after_sds;
  logic       eios_end;
  logic       reset_quiet;
  logic       quiet;

  // Lead lane word, taken from its deskew register. A malformed ordered set counts as a data
  // block, so that a corrupted EIOS cannot make a live link idle.
  always_ff @(posedge clk) begin
    seen_kind <= lead_word[W_ERROR_LSB + ERR_ORDERED_SET] ? KIND_DATA : lead_word[W_KIND_LSB +: 3];
    seen_index <= lead_word[W_INDEX_LSB +: 3];
    seen_rate_symbol <= lead_word[7:0];
    seen_eq_control <= lead_word[17:16];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_valid <= 1'b0;
    end else begin
      seen_valid <= lead_word[W_VALID];
    end
  end

  assign ts_word = seen_valid && (seen_kind == KIND_TS1 || seen_kind == KIND_TS2);
  assign ts_start = ts_word && seen_index == 3'd0;
  assign ts_symbols = ts_word && seen_index == 3'd1;
  assign data_start = seen_valid && seen_kind == KIND_DATA && seen_index == 3'd0;
  assign set_start = seen_valid && seen_kind != KIND_DATA && seen_index == 3'd0;
  assign eios_end = seen_valid && seen_kind == KIND_EIOS && seen_index == 3'd3;

  // highest rate offered in symbol 4, 1 for 2.5 GT/s up to 5 for 32 GT/s
  always_comb begin
    offered_rate = 3'd0;
    for (int bit_number = 1; bit_number <= 5; bit_number++) begin
      if (seen_rate_symbol[bit_number]) begin
        offered_rate = 3'(bit_number);
      end
    end
  end

  // The lead lane's receive reset, or the end of its EIOS, counts once the words still in its
  // deskew buffer have been read, so that an EIOS held back by skew still reaches the output.
  assign reset_quiet = lead_reset && !lead_pending;
  assign quiet = (lead_reset || lead_ended) && !lead_pending;

  // electrical idle
  always_comb begin
    state_next = state;
    case (state)
      ACTIVE: begin
        if (reset_quiet) begin
          state_next = IDLE;
        end else if (eios_end) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (quiet) begin
          state_next = IDLE;
        end
      end
      // The wake does not wait for the lane's next EIEOS, which the deskew needs to see on a
      // running link to keep the alignment point that follows it.
      default: begin
        if (wake_pending && !lead_reset) begin
          state_next = ACTIVE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !link_valid) begin
      state <= ACTIVE;
      wake_pending <= 1'b0;
      link_active <= 1'b0;
      link_idle <= 1'b0;
    end else begin
      state <= state_next;
      wake_pending <= state == IDLE && (wake_pending || lead_wake);
      link_active <= state_next == ACTIVE;
      link_idle <= state_next != ACTIVE;
    end
  end

  // Training ends only at a data block right after an SDS. An inverted lane reads its
  // ordered sets as data blocks and must stay in training for polarity detection.
  always_ff @(posedge clk) begin
    if (!rst_n || !link_valid) begin
      training <= 1'b0;
      after_sds <= 1'b0;
      change_pending <= 1'b0;
      target_rate <= 3'd0;
      rate <= 3'd0;
      eq_phase <= 2'd0;
    end else begin
      if (ts_start || (state == ACTIVE && state_next != ACTIVE)) begin
        training <= 1'b1;
      end else if (data_start && after_sds) begin
        training <= 1'b0;
      end
      if (state == ACTIVE && state_next != ACTIVE) begin
        after_sds <= 1'b0;
      end else if (set_start) begin
        after_sds <= seen_kind == KIND_OTHER;
      end else if (data_start) begin
        after_sds <= 1'b0;
      end
      if (ts_symbols) begin
        change_pending <= seen_rate_symbol[7];
        target_rate <= offered_rate;
      end
      // a receive reset after a malformed EIOS ends the EIOS as well
      if ((eios_end || (state == ACTIVE && reset_quiet && lead_suspect)) && change_pending) begin
        rate <= target_rate;
      end
      if (ts_symbols && seen_kind == KIND_TS1) begin
        eq_phase <= seen_eq_control;
      end
    end
  end

endmodule
