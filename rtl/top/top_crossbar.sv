module top_crossbar
  import rtmr_pkg::*;
(
  input  logic [7:0]                lane_clk,
  input  logic [7:0]                lane_rst_n,
  input  logic [7:0][7:0]           select,
  input  logic [7:0][WORD_BITS-1:0] source_word,
  input  logic [7:0][3:0]           source_lane_number,
  output logic [7:0][WORD_BITS-1:0] destination_word,
  output logic [7:0][3:0]           destination_lane_number
);

  // select[transmit lane] is one-hot over the receive lanes and static between
  // configuration updates, so only the mux lies between source and destination registers
  for (genvar transmit = 0; transmit < 8; transmit++) begin : g_destination
    logic [WORD_BITS-1:0] word_mux;
    logic [3:0]           lane_number_mux;
    logic [WORD_BITS-1:0] word_register;
    logic [3:0]           lane_number_register;

    always_comb begin
      word_mux = '0;
      lane_number_mux = '0;
      for (int receive = 0; receive < 8; receive++) begin
        word_mux = word_mux | (source_word[receive] & {WORD_BITS{select[transmit][receive]}});
        lane_number_mux = lane_number_mux | (source_lane_number[receive] & {4{select[transmit][receive]}});
      end
    end

    always_ff @(posedge lane_clk[transmit]) begin
      word_register[WORD_BITS-1:W_VALID+1] <= word_mux[WORD_BITS-1:W_VALID+1];
      word_register[W_VALID-1:0] <= word_mux[W_VALID-1:0];
      lane_number_register <= lane_number_mux;
    end

    always_ff @(posedge lane_clk[transmit]) begin
      if (!lane_rst_n[transmit]) begin
        word_register[W_VALID] <= 1'b0;
      end else begin
        word_register[W_VALID] <= word_mux[W_VALID];
      end
    end

    assign destination_word[transmit] = word_register;
    assign destination_lane_number[transmit] = lane_number_register;
  end

endmodule
