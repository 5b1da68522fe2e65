module rtmr_lane (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 wire n1;
 wire n2;
 wire n3;

 SDFHx1_ASAP7_75t_R state (.CLK(clk),
    .D(n3),
    .QN(n1),
    .SE(n2),
    .SI(n2));
 INVx1_ASAP7_75t_R invert (.A(n1),
    .Y(q));
 BUFx2_ASAP7_75t_R hold4 (.A(d),
    .Y(n3));
 BUFx2_ASAP7_75t_R mystery_7 (.A(n1),
    .Y(n2));
endmodule
