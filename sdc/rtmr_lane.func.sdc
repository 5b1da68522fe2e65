set_units -time ps -capacitance fF

# clocks
create_clock -name rx_clk -period 995 [get_ports rx_clk]
create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name tx_clk -period 1000 [get_ports tx_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 29.85 [get_clocks rx_clk]
set_clock_uncertainty -setup 28.24 [get_clocks core_clk]
set_clock_uncertainty -setup 30 [get_clocks tx_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [all_clocks]

# functional mode
# scan_mode selects the functional clock at every root mux and scan_en holds every flop on its functional input
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
if {![info exists ::skip_port_drivers] || !$::skip_port_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

source /opt/signoff/sdc.tcl

# receive PHY, abutted to the block's pins
set edge [at_mean_arrival rx_clk]
set_input_delay {*}$edge -max 430 [get_ports rx_data*]
set_input_delay {*}$edge -min 0 [get_ports rx_data*]

# core interface to the top
# the budget covers the top's register, its wire and the skew across partitions
set edge [at_mean_arrival core_clk]
set inputs [get_ports {core_rst_n core_tx_word* core_tx_lane* core_link_idle core_training}]
set outputs [get_ports {core_rx_word* core_rx_lane* core_rx_idle core_wake}]
set_input_delay {*}$edge -max 600 $inputs
set_input_delay {*}$edge -min 0 $inputs
set_output_delay {*}$edge -max 600 $outputs
set_output_delay {*}$edge -min 0 $outputs

# transmit PHY, abutted to the block's pins
set edge [at_mean_arrival tx_clk]
set_output_delay {*}$edge -max 440 [get_ports {tx_data* tx_idle}]
set_output_delay {*}$edge -min 0 [get_ports {tx_data* tx_idle}]

# transmit interface to the top, with the longest wire from lane 0 to the centre of the band
set inputs [get_ports {tx_rst_n skp_add skp_drop skp_start skp_stop skp_gate_en}]
set_input_delay {*}$edge -max 640 $inputs
set_input_delay {*}$edge -min 0 $inputs
set_output_delay {*}$edge -max 640 [get_ports skp_fill*]
set_output_delay {*}$edge -min 0 [get_ports skp_fill*]

# register ring
# ring_clk is not balanced across partitions, and the ring registers of neighbouring lanes arrive up
# to 31 ps apart at SS, so each side of a hop keeps 20 ps of hold beyond its own mean arrival.
set edge [at_mean_arrival ring_clk]
set inputs [get_ports {ring_rst_n ring_in_data* ring_in_frame}]
set outputs [get_ports {ring_out_data* ring_out_frame}]
set_input_delay {*}$edge -max 5000 $inputs
set_input_delay {*}$edge -min -20 $inputs
set_output_delay {*}$edge -max 5000 $outputs
set_output_delay {*}$edge -min -20 $outputs

# asynchronous inputs
# rx_rst_n reaches only reset synchronizers, which time its release
set_max_delay 700 -ignore_clock_latency -from [get_ports rx_rst_n]
set_false_path -hold -from [get_ports rx_rst_n]

# the chains are idle in functional mode, so their ports are bounded like any asynchronous pin
# The flow's variant times the chains on scan_clk instead and sets ::flow_shift_timed before reading this file.
if {![info exists ::flow_shift_timed]} {
    set_max_delay 700 -ignore_clock_latency -from [get_ports scan_in*]
    set_max_delay 700 -ignore_clock_latency -to [get_ports scan_out*]
    set_false_path -hold -from [get_ports scan_in*]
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

# held words, taken by the other side once a synchronized pointer or request shows them settled
# The bound runs from the held words alone, so it also covers the loop that holds each word.
# receive elastic store into the core read register
set held [get_cells u_rx_elastic.entry*]
set_max_delay 700 -ignore_clock_latency -from $held
set_false_path -hold -from $held -to [get_cells u_rx_elastic.core_rx_word*]

# transmit elastic store into the transmit read queue
set held [get_cells u_tx_elastic.memory*]
set_max_delay 700 -ignore_clock_latency -from $held
set_false_path -hold -from $held -to [get_cells u_tx_elastic.queue*]

# ring configuration offered to the core and receive sides
set held [get_cells {u_ring_station.core_offer* u_ring_station.rx_offer*}]
set_max_delay 700 -ignore_clock_latency -from $held
set_false_path -hold -from $held -to [get_cells {u_ring_station.core_lane_number* u_ring_station.rx_lane_number* u_ring_station.rx_polarity_*}]

# shift inputs of the scan flops
# scan_en is held at 0 in this mode, so no flop takes its SI pin and the chains are timed in mode scan.
# A chain may pass from one clock tree to another through a lockup latch, so each SI keeps the crossing
# bound without a hold check. The flops exist only after the flow's scan swap.
set shift_inputs [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDF*"] -filter "name == SI"]
if {[llength $shift_inputs] > 0 && ![info exists ::flow_shift_timed]} {
    set_max_delay 700 -ignore_clock_latency -to $shift_inputs
    set_false_path -hold -to $shift_inputs
}
