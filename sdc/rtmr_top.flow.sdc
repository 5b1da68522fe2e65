# the chains are timed on scan_clk here, so the functional file leaves out their bounds
set ::flow_shift_timed 1
source [file join [file dirname [info script]] rtmr_top.func.sdc]

# shift paths
# the flow leaves scan_mode and scan_en free so that it repairs hold on the chains too
unset_case_analysis [get_ports {scan_mode scan_en scan_clk}]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# scan_clk meets the functional clocks only at the root muxes, whose select is static
set_clock_groups -logically_exclusive -group [get_clocks scan_clk] -group [get_clocks {rx_clk_* core_clk tx_clk ring_clk}]

# tester
set edge [at_mean_arrival scan_clk]
set inputs [get_ports {scan_in* scan_en scan_mode}]
set_input_delay {*}$edge -max 2500 $inputs
set_input_delay {*}$edge -min 0 $inputs
set_output_delay {*}$edge -max 2500 [get_ports scan_out*]
set_output_delay {*}$edge -min 0 [get_ports scan_out*]

# root mux selects
# scan_mode is static in both modes, so the gating check at each root mux never applies
set_disable_inferred_clock_gating [get_cells {u_*_mux.u_mux *_branch.u_mux.u_mux}]

# held words into the tester port
# The held-word bound of the functional file starts at the stores alone; in shift the last flop of
# a chain may be such a store, and its path to scan_out is timed by the tester budget above.
set_false_path -from [get_cells {*_send.hold*}] -to [get_ports scan_out*]

# functional inputs of the scan flops on scan_clk
# In shift scan_en is 1 and no scan flop takes its D pin, as the scan mode's constraints say, and
# capture is not a signed-off mode. The lanes' views carry their outputs' arcs on scan_clk, which
# arrive apart from the top's own scan_clk tree; without this the flow pads functional paths from the
# lanes for a hold check on scan_clk that no shift cycle makes. The flops exist only after the scan swap.
set functional_inputs [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDF*"] -filter "name == D"]
if {[llength $functional_inputs] > 0} {
    set_false_path -from [get_clocks scan_clk] -to $functional_inputs
}

# shift inputs of the scan flops in func
# The functional file bounds every SI pin at 700 ps, and leaves that out here because the chains'
# tester ends are timed on scan_clk. The hops from one flop to the next keep the bound, so that
# repair buffers a long hop as sign-off times it; a 941 ps core_clk check alone passed a 726 ps one.
set shift_inputs [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDF*"] -filter "name == SI"]
if {[llength $shift_inputs] > 0} {
    set_max_delay 700 -ignore_clock_latency -from [all_registers] -to $shift_inputs
}
