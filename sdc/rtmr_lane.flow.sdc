# the chains are timed on scan_clk here, so the functional file leaves out their bounds
set ::flow_shift_timed 1
source [file join [file dirname [info script]] rtmr_lane.func.sdc]

# shift paths
# the flow leaves scan_mode and scan_en free so that it repairs hold on the chains too
unset_case_analysis [get_ports {scan_mode scan_en}]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# scan_clk meets the functional clocks only at the root muxes, whose select is static
set_clock_groups -logically_exclusive -group [get_clocks scan_clk] -group [get_clocks {rx_clk core_clk tx_clk ring_clk}]

# tester
set edge [at_mean_arrival scan_clk]
set inputs [get_ports {scan_in* scan_en scan_mode}]
set_input_delay {*}$edge -max 2500 $inputs
set_input_delay {*}$edge -min 0 $inputs
set_output_delay {*}$edge -max 2500 [get_ports scan_out*]
set_output_delay {*}$edge -min 0 [get_ports scan_out*]
# chain ends with the hold budgets of the scan file
set_input_delay {*}$edge -min -90 [get_ports scan_in*]
set_output_delay {*}$edge -min -25 [get_ports scan_out*]

# held words into the tester port
# The held-word bounds of the functional file start at the stores alone; in shift the last flop
# of a chain may be such a store, and its path to scan_out is timed by the tester budget above.
set held [get_cells {u_rx_elastic.entry* u_tx_elastic.memory* u_ring_station.core_offer* u_ring_station.rx_offer*}]
set_false_path -from $held -to [get_ports scan_out*]

# root mux selects
# scan_mode is static in both modes, so the gating check at each root mux never applies
set_disable_inferred_clock_gating [get_cells {u_*_clock_mux.u_mux}]

# receive data hold as the top sees it
# The top holds no receive register, so its rx_data budget counts from the rx_clk pin, not from this
# lane's mean register arrival. Hold is repaired here against the pin, so that the lane's inner clock
# latency is covered on the data path.
set_input_delay -clock rx_clk -min 0 [get_ports rx_data*]
