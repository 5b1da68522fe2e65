module lane_tx_serialize (
  input  logic        tx_clk,
  input  logic        tx_reset_n,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic [1:0]  in_sync,
  input  logic        in_start,
  output logic        advance,
  output logic [31:0] tx_data,
  output logic        tx_idle
);

  // bits left over from earlier words, counted in pairs, and a full word of them stalls the input
  // for one cycle
  logic [4:0]  held_pairs;
  logic [31:0] held;
  logic [33:0] incoming;
  logic [63:0] stream;

  assign advance = !held_pairs[4];
  assign incoming = in_start ? {in_data, in_sync} : {2'b00, in_data};
  assign stream = ({30'b0, incoming} << {held_pairs[3:0], 1'b0}) | {32'b0, held};

  always_ff @(posedge tx_clk) begin
    if (!tx_reset_n) begin
      held_pairs <= 5'd0;
      held <= 32'h0;
      tx_data <= 32'h0;
      tx_idle <= 1'b1;
    end else if (advance && in_valid) begin
      held_pairs <= held_pairs + {4'd0, in_start};
      held <= stream[63:32];
      tx_data <= stream[31:0];
      tx_idle <= 1'b0;
    end else begin
      // a stall sends the held word, and a stop sends what is left padded with zeros, then idle
      held_pairs <= 5'd0;
      held <= 32'h0;
      tx_data <= held;
      tx_idle <= held_pairs == 5'd0;
    end
  end

endmodule
