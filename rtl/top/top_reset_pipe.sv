module top_reset_pipe (
  input  logic       clk,
  input  logic       rst_in_n,
  output logic [7:0] lane_rst_n,
  output logic [7:0] branch_rst_n,
  output logic       central_rst_n
);

  logic synchronized_n;
  logic pin_stage_n;
  logic centre_stage_n;

  rtmr_reset_sync u_sync (
    .clk(clk),
    .rst_in_n(rst_in_n),
    .rst_out_n(synchronized_n)
  );

  // every lane registers its reset port once, so the top's own logic gets one stage more
  // than the lane ports and leaves reset on the same edge as the lanes' logic
  always_ff @(posedge clk) begin
    pin_stage_n <= synchronized_n;
    lane_rst_n <= {8{pin_stage_n}};
    centre_stage_n <= pin_stage_n;
  end

  always_ff @(posedge clk) begin
    branch_rst_n <= lane_rst_n;
    central_rst_n <= centre_stage_n;
  end

endmodule
