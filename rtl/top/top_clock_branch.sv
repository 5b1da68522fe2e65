module top_clock_branch (
  input  logic clk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic rst_n,
  input  logic enable_request,
  output logic branch_clk
);

  logic muxed_clk;
  logic enable;

  rtmr_clock_mux u_mux (
    .clk(clk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(muxed_clk)
  );

  // enable register on the ungated side of the branch, open in reset
  always_ff @(posedge muxed_clk) begin
    if (!rst_n) begin
      enable <= 1'b1;
    end else begin
      enable <= enable_request;
    end
  end

  rtmr_clock_gate u_gate (
    .clk(muxed_clk),
    .enable(enable),
    .test_enable(scan_mode),
    .gated_clk(branch_clk)
  );

endmodule
