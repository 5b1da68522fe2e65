module rtmr_lane(clk, d, q);
  input clk;
  input d;
  output q;
  wire a;
  wire b;
  wire c;
  DFFHQNx1_ASAP7_75t_R state (.CLK(clk), .D(d), .QN(a));
  INVx1_ASAP7_75t_SL invert (.A(a), .Y(b));
  BUFx2_ASAP7_75t_R drive (.A(b), .Y(c));
  INVx2_ASAP7_75t_L out (.A(c), .Y(q));
endmodule
