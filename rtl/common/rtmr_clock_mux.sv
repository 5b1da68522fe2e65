module rtmr_clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  logic functional_select;

  // scan_mode is static in every mode, so the mux never switches while either clock runs
  INVx2_ASAP7_75t_L u_select (
    .A(scan_mode),
    .Y(functional_select)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1(clk),
    .A2(functional_select),
    .B1(scan_clk),
    .B2(scan_mode),
    .Y(clk_out)
  );

endmodule
