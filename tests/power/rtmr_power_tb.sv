module rtmr_power_tb;

  timeunit 1ns;
  timeprecision 1fs;

  // the top testbench drives the design; this wrapper only chooses the window that is dumped
  rtmr_top_tb bench ();

  string state = "";
  string dump_file = "activity.vcd";
  real settle_ns = 500.0;
  real window_ns = 600.0;

  function automatic bit all_transmitting();
    return bench.tx_idle == 8'h00;
  endfunction

  function automatic bit all_idle();
    for (int n = 0; n < 8; n++) begin
      if (!bench.lane_idle[n] || bench.rx_running[n]) begin
        return 1'b0;
      end
    end
    return bench.tx_idle == 8'hFF;
  endfunction

  initial begin
    void'($value$plusargs("power_state=%s", state));
    void'($value$plusargs("power_vcd=%s", dump_file));
    void'($value$plusargs("settle_ns=%f", settle_ns));
    void'($value$plusargs("window_ns=%f", window_ns));
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
    $dumpoff;

    // full load: every transmit lane sending; idle: every receive lane in electrical idle
    // with its clock stopped, after the lanes had carried traffic
    if (state == "full") begin
      wait (bench.mgmt_lane_lock == 8'hFF);
      wait (all_transmitting());
    end else if (state == "idle") begin
      wait (bench.mgmt_lane_lock == 8'hFF);
      wait (all_idle());
    end else begin
      $fatal(1, "+power_state=full or +power_state=idle");
    end
    #(settle_ns);
    if (state == "full" && !all_transmitting() || state == "idle" && !all_idle()) begin
      $fatal(1, "the %s state did not last the settling time", state);
    end
    $display("POWER WINDOW %s from %0.3f ns for %0.3f ns", state, $realtime, window_ns);
    $dumpon;
    #(window_ns);
    $dumpoff;
    if (state == "full" && !all_transmitting() || state == "idle" && !all_idle()) begin
      $fatal(1, "the %s state ended inside the window", state);
    end
    $dumpflush;
    $display("POWER WINDOW END %0.3f ns", $realtime);
    $finish;
  end

endmodule
