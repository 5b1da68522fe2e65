module rtmr_top(clk, d, q);
  input clk;
  input d;
  output q;
  wire [8:0] chain;
  INVx1_ASAP7_75t_R first (.A(d), .Y(chain[0]));
  rtmr_lane u_lane0 (.clk(clk), .d(chain[0]), .q(chain[1]));
  rtmr_lane u_lane1 (.clk(clk), .d(chain[1]), .q(chain[2]));
  rtmr_lane u_lane2 (.clk(clk), .d(chain[2]), .q(chain[3]));
  rtmr_lane u_lane3 (.clk(clk), .d(chain[3]), .q(chain[4]));
  rtmr_lane u_lane4 (.clk(clk), .d(chain[4]), .q(chain[5]));
  rtmr_lane u_lane5 (.clk(clk), .d(chain[5]), .q(chain[6]));
  rtmr_lane u_lane6 (.clk(clk), .d(chain[6]), .q(chain[7]));
  rtmr_lane u_lane7 (.clk(clk), .d(chain[7]), .q(chain[8]));
  BUFx2_ASAP7_75t_L last (.A(chain[8]), .Y(q));
endmodule
