set_units -time ps -capacitance fF

# clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# shift mode
# every root mux selects scan_clk and every flop takes its scan input, so shift is the only path timed
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
if {![info exists ::skip_port_drivers] || !$::skip_port_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

source /opt/signoff/sdc.tcl

# tester
# every port but the clocks moves on scan_clk in shift, the functional ones included
set edge [at_mean_arrival scan_clk]
set inputs [get_ports {rx_data* core_rst_n core_tx_* core_link_idle core_training tx_rst_n skp_add skp_drop skp_start skp_stop skp_gate_en ring_rst_n ring_in_* scan_in*}]
set_input_delay {*}$edge -max 2500 $inputs
set_input_delay {*}$edge -min 0 $inputs
set_output_delay {*}$edge -max 2500 [all_outputs]
set_output_delay {*}$edge -min 0 [all_outputs]

# chain ends
# The block's tester inputs count from the mean over the top's own registers, up to 85 ps before a
# lane's mean at FF, so scan_in holds 90 ps past the lane's. The outputs keep 25 ps, the spread of
# the lanes' means about the block's.
set_input_delay {*}$edge -min -90 [get_ports scan_in*]
set_output_delay {*}$edge -min -25 [get_ports scan_out*]

# asynchronous resets
# the reset pins reach only the reset synchronizers' clear pins, as in func, and the tester holds them in shift
set resets [get_ports {rx_rst_n}]
set_max_delay 700 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# reset synchronizer clears
# The reset synchronizers are off the chains and their state is not shifted out. In shift a chain flop
# may drive a clear (an elastic buffer's view of the other side's run state), so only the release through
# the synchronizer's own stages matters.
set clears [all_registers -async_pins]
set_false_path -hold -from [all_registers -clock_pins] -to $clears

# synchronizer first stages
# The first stages are plain flops off the chains, and the second stage takes its SI pin in shift, so
# nothing a first stage holds is ever shifted out; their inputs keep the setup check only.
set first_stages [get_cells -quiet {*.stage[0]*}]
if {[llength $first_stages] > 0} {
    set_false_path -hold -to $first_stages
}

# functional inputs of the scan flops
# scan_en is held at 1 in this mode, so no scan flop takes its D pin and only the shift paths are real.
set functional_inputs [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDF*"] -filter "name == D"]
if {[llength $functional_inputs] > 0} {
    set_false_path -to $functional_inputs
}
