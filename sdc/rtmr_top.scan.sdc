set_units -time ps -capacitance fF

# clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# shift mode
# every root mux selects scan_clk and every flop takes its scan input, so shift is the only path timed
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds the functional clocks still in shift. The lanes' timing views hide their root
# muxes, so the lanes' clock pins would otherwise read as register clocks with no clock.
set_case_analysis 0 [get_ports {rx_clk_* core_clk tx_clk ring_clk}]

# drivers and loads
if {![info exists ::skip_port_drivers] || !$::skip_port_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM has a typical view only
set sram [get_lib_cells */fakeregfile_32x46]
set_timing_derate -cell_delay -early 0.90 $sram
set_timing_derate -cell_delay -late 1.10 $sram
set_timing_derate -cell_check -early 1.10 $sram
set_timing_derate -cell_check -late 1.10 $sram

source /opt/signoff/sdc.tcl

# tester
# every port but the clocks moves on scan_clk in shift, the functional ones included
set edge [at_mean_arrival scan_clk]
set inputs [get_ports {rx_data_* ring_in_* scan_in*}]
set_input_delay {*}$edge -max 2500 $inputs
set_input_delay {*}$edge -min 0 $inputs
set_output_delay {*}$edge -max 2500 [all_outputs]
set_output_delay {*}$edge -min 0 [all_outputs]

# asynchronous resets
# the reset pins reach only the reset synchronizers' clear pins, as in func, and the tester holds them in shift
set resets [get_ports {rx_rst_n_* core_rst_n tx_rst_n ring_rst_n}]
set_max_delay 700 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# synchronizer first stages
# The first stages are plain flops off the chains, and the second stage takes its SI pin in shift, so
# nothing a first stage holds is ever shifted out; their inputs keep the setup check only.
set first_stages [get_cells -quiet {*.stage[0]*}]
if {[llength $first_stages] > 0} {
    set_false_path -hold -to $first_stages
}

# functional inputs of the scan flops
# scan_en is held at 1 in this mode, so no scan flop takes its D pin and only the shift paths are real;
# the top's handshake words reach D pins of flops clocked, in shift, by the same scan_clk.
set functional_inputs [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDF*"] -filter "name == D"]
if {[llength $functional_inputs] > 0} {
    set_false_path -to $functional_inputs
}
