// bad input for the lane assertions on core_tx_lane: bit 2 of lane 3's synchronized word is held at
// the complement of the word's bit 2 while the links start, as a synchronizer bit that never follows
// would, so every seed load takes a number that the word never held
module tx_lane_change;

  initial begin
    #200;
    force rtmr_top_tb.dut.u_lane3.tx_lane_seen[2] = ~rtmr_top_tb.dut.u_lane3.tx_lane[2];
    wait ($realtime >= 4000.0);
    release rtmr_top_tb.dut.u_lane3.tx_lane_seen[2];
  end

endmodule

bind rtmr_top_tb tx_lane_change u_tx_lane_change ();
