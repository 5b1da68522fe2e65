// bad input for the lane assertion on core_tx_lane: lane 3's registered word is flipped for two
// tx_clk cycles in every five while the links start, so seed loads meet a changing word
module tx_lane_change;

  logic [2:0] flipped;

  initial begin
    #200;
    while ($realtime < 4000.0) begin
      @(posedge rtmr_top_tb.tx_clk);
      flipped = ~rtmr_top_tb.dut.u_lane3.tx_lane;
      force rtmr_top_tb.dut.u_lane3.tx_lane = flipped;
      repeat (2) @(posedge rtmr_top_tb.tx_clk);
      release rtmr_top_tb.dut.u_lane3.tx_lane;
      repeat (3) @(posedge rtmr_top_tb.tx_clk);
    end
  end

endmodule

bind rtmr_top_tb tx_lane_change u_tx_lane_change ();
