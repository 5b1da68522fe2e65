module top_rewrite
  import rtmr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 rewrite_enable,
  input  logic                 blank,
  input  logic                 skp_keep,
  input  logic [WORD_BITS-1:0] destination_word,
  output logic [WORD_BITS-1:0] output_word,
  output logic                 busy
);

  logic                 retimer_field;
  logic [WORD_BITS-1:0] rewritten;
  logic [WORD_BITS-1:0] rewrite_word;

  // symbol 5 of TS1 and TS2 lies in bits 15:8 of word 1. Bit 4 (retimer present) is set
  // when clear, otherwise bit 5 (two retimers present).
  assign retimer_field = rewrite_enable && destination_word[W_VALID]
                      && (destination_word[W_KIND_LSB +: 3] == KIND_TS1 || destination_word[W_KIND_LSB +: 3] == KIND_TS2)
                      && destination_word[W_INDEX_LSB +: 3] == 3'd1;

  always_comb begin
    rewritten = destination_word;
    rewritten[12] = destination_word[12] || retimer_field;
    rewritten[13] = destination_word[13] || (retimer_field && destination_word[12]);
  end

  // rewrite register and top output register
  // A SKP start that the link marks as kept gets the malformed flag, so that the lane adds or
  // drops nothing in it.
  logic skp_start;

  assign skp_start = rewrite_word[W_START] && rewrite_word[W_KIND_LSB +: 3] == KIND_SKP;

  always_ff @(posedge clk) begin
    rewrite_word[WORD_BITS-1:W_VALID+1] <= rewritten[WORD_BITS-1:W_VALID+1];
    rewrite_word[W_VALID-1:0] <= rewritten[W_VALID-1:0];
    output_word[WORD_BITS-1:W_ERROR_LSB+ERR_ORDERED_SET+1] <= rewrite_word[WORD_BITS-1:W_ERROR_LSB+ERR_ORDERED_SET+1];
    output_word[W_ERROR_LSB+ERR_ORDERED_SET] <= rewrite_word[W_ERROR_LSB+ERR_ORDERED_SET] || (skp_keep && skp_start);
    output_word[W_ERROR_LSB+ERR_ORDERED_SET-1:W_VALID+1] <= rewrite_word[W_ERROR_LSB+ERR_ORDERED_SET-1:W_VALID+1];
    output_word[W_VALID-1:0] <= rewrite_word[W_VALID-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rewrite_word[W_VALID] <= 1'b0;
      output_word[W_VALID] <= 1'b0;
    end else begin
      rewrite_word[W_VALID] <= rewritten[W_VALID];
      output_word[W_VALID] <= rewrite_word[W_VALID] && !blank;
    end
  end

  assign busy = rewrite_word[W_VALID] || output_word[W_VALID];

endmodule
