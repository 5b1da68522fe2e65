source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] procedures.tcl]

set out_dir $::env(TOP_BUILD)
set lane_dir $::env(LANE_BUILD)
set rcx_rules [platform_file rcx_patterns.rules]
set lanes {0 1 2 3 4 5 6 7}

read_clocked_stage $out_dir/5_1_grt.odb $::env(TOP_SDC) $out_dir/5_2_route.sdc.log \
  [list $sram_lef $lane_dir/rtmr_lane.lef] [top_macro_liberty $lane_dir]
set_routing_layers -signal $min_layer-$top_max_layer -clock $clock_min_layer-$top_max_layer
global_route

# The router cures antenna faults itself. The kit's LEF has no antenna rules and no diode, so
# the check after it finds nothing unless the LEF changes.
detailed_route -output_drc $out_dir/5_2_route.drc -bottom_routing_layer $min_layer \
  -top_routing_layer $top_max_layer -verbose 1
set antenna_faults [check_antennas -report_file $out_dir/5_2_route.antenna]
if {$antenna_faults > 0} {
  error "$antenna_faults nets break the antenna rules, see $out_dir/5_2_route.antenna"
}
check_wiring

# The last hold and setup repair, on extracted wires, with the router after each round. It keeps
# 25 ps of setup in hand, because the flat timing refers the port budgets to a top register near
# the mean arrival, which can capture up to 23 ps earlier than the pin that the top's own timing picks.
repair_routed_timing -extract_args "-ext_model_file $rcx_rules" -setup_margin 25 -hold_margin 2
set antenna_faults [check_antennas -report_file $out_dir/5_2_route.antenna]
if {$antenna_faults > 0} {
  error "$antenna_faults nets break the antenna rules after repair, see $out_dir/5_2_route.antenna"
}
check_wiring

# the database is written before extraction, which drops the router's patches
save_stage $out_dir 5_2_route

extract_parasitics -ext_model_file $rcx_rules -for_timing
report_clock_slack $out_dir/5_2_route.slack $flow_corners
report_clocks $out_dir/5_2_route.clocks $flow_corners
report_trunks $out_dir/5_2_route.trunks
report_crossbar $out_dir/5_2_route.crossbar -detailed_route
report_checks -path_delay max -group_path_count 1 -endpoint_path_count 1 -scenes slow > $out_dir/5_2_route.setup.rpt
report_checks -path_delay min -group_path_count 1 -endpoint_path_count 1 -scenes fast > $out_dir/5_2_route.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/5_2_route.limits
