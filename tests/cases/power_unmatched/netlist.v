module store (clk, enable);
  input clk;
  input enable;

  wire _0_;
  wire _1_;
  wire _2_;
  wire _3_;

  DFFHQNx1_ASAP7_75t_R \memory[0][0]$_DFFE_PP_  (
    .QN(_0_),
    .CLK(clk),
    .D(enable)
  );
  DFFHQNx1_ASAP7_75t_R \memory[0][7]$_DFFE_PP_  (
    .QN(_1_),
    .CLK(clk),
    .D(_0_)
  );
  DFFHQNx1_ASAP7_75t_R \memory[0][8]$_DFFE_PP_  (
    .QN(_2_),
    .CLK(clk),
    .D(_1_)
  );
  DFFHQNx1_ASAP7_75t_R \spare$_DFF_P_  (
    .QN(_3_),
    .CLK(clk),
    .D(_2_)
  );
endmodule
