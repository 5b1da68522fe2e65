module rtmr_lane(clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  DFFHQNx1_ASAP7_75t_R state (.CLK(clk), .D(d), .QN(n1));
  INVx1_ASAP7_75t_R invert (.A(n1), .Y(q));
endmodule
