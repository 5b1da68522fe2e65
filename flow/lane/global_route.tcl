source [file join [file dirname [info script]] .. common.tcl]

set out_dir $::env(LANE_BUILD)

read_clocked_stage $out_dir/4_cts.odb $::env(LANE_SDC) $out_dir/5_1_grt.sdc.log
set_routing_layers -signal $min_layer-$lane_max_layer -clock $clock_min_layer-$lane_max_layer

global_route -congestion_report_file $out_dir/5_1_grt.congestion -verbose

# repair on the global routes, then route again what the repair moved
estimate_parasitics -global_routing
report_clock_slack $out_dir/5_1_grt.before_repair $flow_corners
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin $lane_hold_margin
detailed_placement
connect_supplies
check_placement
check_supplies
global_route -verbose

estimate_parasitics -global_routing
report_clock_slack $out_dir/5_1_grt.slack $flow_corners
report_clocks $out_dir/5_1_grt.clocks $flow_corners
report_checks -path_delay max -group_path_count 1 -endpoint_path_count 1 -scenes slow > $out_dir/5_1_grt.setup.rpt
report_checks -path_delay min -group_path_count 1 -endpoint_path_count 1 -scenes fast > $out_dir/5_1_grt.hold.rpt
report_design_area

save_stage $out_dir 5_1_grt
