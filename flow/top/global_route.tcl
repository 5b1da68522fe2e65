source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] procedures.tcl]

set out_dir $::env(TOP_BUILD)
set lane_dir $::env(LANE_BUILD)
set lanes {0 1 2 3 4 5 6 7}

read_clocked_stage $out_dir/4_cts.odb $::env(TOP_SDC) $out_dir/5_1_grt.sdc.log \
  [list $sram_lef $lane_dir/rtmr_lane.lef] [top_macro_liberty $lane_dir]
set_routing_layers -signal $min_layer-$top_max_layer -clock $clock_min_layer-$top_max_layer

global_route -congestion_report_file $out_dir/5_1_grt.congestion -verbose

# The routed clock wires move the arrivals from the tree's estimate, so the branches and the
# central trees are balanced again on the global routes.
estimate_parasitics -global_routing
report_trunks $out_dir/5_1_grt.trunks_before
set pad_estimate -global_routing
balance_branches
estimate_parasitics -global_routing
report_trunks $out_dir/5_1_grt.trunks_balanced

# repair on the global routes, then route again what the repair moved
report_clock_slack $out_dir/5_1_grt.before_repair $flow_corners
report_crossbar $out_dir/5_1_grt.crossbar_before
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
connect_supplies
check_placement
check_supplies
global_route -verbose

estimate_parasitics -global_routing
report_clock_slack $out_dir/5_1_grt.slack $flow_corners
report_clocks $out_dir/5_1_grt.clocks $flow_corners
report_trunks $out_dir/5_1_grt.trunks
report_crossbar $out_dir/5_1_grt.crossbar
report_checks -path_delay max -group_path_count 1 -endpoint_path_count 1 -scenes slow > $out_dir/5_1_grt.setup.rpt
report_checks -path_delay min -group_path_count 1 -endpoint_path_count 1 -scenes fast > $out_dir/5_1_grt.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/5_1_grt.limits
report_design_area

save_stage $out_dir 5_1_grt
