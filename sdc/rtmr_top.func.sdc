set_units -time ps -capacitance fF

# clocks
set lanes {0 1 2 3 4 5 6 7}
foreach lane $lanes {
    create_clock -name rx_clk_$lane -period 995 [get_ports rx_clk_$lane]
    set_clock_uncertainty -setup 29.85 [get_clocks rx_clk_$lane]
}
create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name tx_clk -period 1000 [get_ports tx_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28.24 [get_clocks core_clk]
set_clock_uncertainty -setup 30 [get_clocks tx_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [all_clocks]

# functional mode
# scan_mode selects the functional clock at every root mux and scan_en holds every flop on its functional input
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The tester holds scan_clk still in func. With scan_mode at 0 no root mux passes it, but the lanes'
# timing views hide their root muxes, so the lanes' scan_clk pins would otherwise read as register
# clocks with no clock.
set_case_analysis 0 [get_ports scan_clk]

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

# receive PHY
foreach lane $lanes {
    set edge [at_mean_arrival rx_clk_$lane]
    set_input_delay {*}$edge -max 400 [get_ports rx_data_$lane*]
    set_input_delay {*}$edge -min 0 [get_ports rx_data_$lane*]
}

# transmit PHY
set edge [at_mean_arrival tx_clk]
set_output_delay {*}$edge -max 400 [get_ports {tx_data_* tx_idle_*}]
set_output_delay {*}$edge -min 0 [get_ports {tx_data_* tx_idle_*}]

# management status
set edge [at_mean_arrival core_clk]
set_output_delay {*}$edge -max 470 [get_ports mgmt_*]
set_output_delay {*}$edge -min 0 [get_ports mgmt_*]

# register ring
set edge [at_mean_arrival ring_clk]
set_input_delay {*}$edge -max 5000 [get_ports {ring_in_data* ring_in_frame}]
set_input_delay {*}$edge -min 0 [get_ports {ring_in_data* ring_in_frame}]
set_output_delay {*}$edge -max 5000 [get_ports {ring_out_data* ring_out_frame}]
set_output_delay {*}$edge -min 0 [get_ports {ring_out_data* ring_out_frame}]

# asynchronous inputs
# every reset pin reaches only a reset synchronizer, at the top or in its lane, which times its release
set resets [get_ports {core_rst_n tx_rst_n ring_rst_n rx_rst_n_*}]
set_max_delay 700 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# scan chain ports
# In func the chain ports carry nothing that is sampled: scan_en holds every flop on its D pin, the
# tester drives no scan_in and nothing outside reads scan_out. Each keeps a bound all the same, as
# every asynchronous port does, taken from the shift timing that the same wires meet in mode scan:
# one scan_clk period less the tester's 2.5 ns budget (specification, Port budgets). The bound from
# scan_in also covers the top's own chain heads, whose paths from the port had no bound before; the
# 700 ps bounds on SI pins, held words and the rest below are unchanged. The flow times the chains on
# scan_clk instead and sets ::flow_shift_timed before reading this file.
set chain_bound 7500
if {![info exists ::flow_shift_timed]} {
    set_max_delay $chain_bound -ignore_clock_latency -from [get_ports scan_in*]
    set_false_path -hold -from [get_ports scan_in*]
    set_max_delay $chain_bound -ignore_clock_latency -to [get_ports scan_out*]
    set_false_path -hold -to [get_ports scan_out*]
}

# clock domain crossings
# the first stage of every synchronizer samples a foreign signal, so it is bounded to the Gray pointer limit and has no hold check
set first_stages [get_cells {*.stage[0]*}]
set_max_delay 700 -ignore_clock_latency -to $first_stages
set_false_path -hold -to $first_stages

# every asynchronous clear belongs to a reset synchronizer, whose own stages time the release
set clears [all_registers -async_pins]
set_max_delay 700 -ignore_clock_latency -to $clears
set_false_path -hold -to $clears

# ring configuration and link status held by the sending side of a handshake, taken only once
# the synchronized request shows them settled
# The bound runs from the held words alone, so it also covers the loop that holds each word.
set held [get_cells {*_send.hold*}]
set_max_delay 700 -ignore_clock_latency -from $held
set_false_path -hold -from $held -to [get_cells {*_take.data* *_take.changed*}]

# shift inputs of the scan flops
# scan_en is held at 0 in this mode, so no flop takes its SI pin and the chains are timed in mode scan.
# A chain may pass from one clock tree to another through a lockup latch, so each SI keeps the crossing
# bound without a hold check. The flops exist only after the flow's scan swap.
set shift_inputs [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDF*"] -filter "name == SI"]
if {[llength $shift_inputs] > 0 && ![info exists ::flow_shift_timed]} {
    set_max_delay 700 -ignore_clock_latency -to $shift_inputs
    set_false_path -hold -to $shift_inputs
}
