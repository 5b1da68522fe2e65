module rtmr_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic first;
  logic second;

  // asserted at once, released on the second edge after the input rises
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end
  end

  assign rst_out_n = second;

endmodule
