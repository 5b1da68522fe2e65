source [file join [file dirname [info script]] .. common.tcl]

set out_dir $::env(LANE_BUILD)

read_platform
read_db $out_dir/2_pdn.odb
read_constraints $::env(LANE_SDC) $out_dir/3_place.sdc.log

global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density

# chains follow the placement, then the new latches and buffers are legalized with the rest
set scan_buffer_fanout $lane_scan_buffer_fanout
source $flow_dir/scan_stitch.tcl

# a buffer at every switching port, chain ends included, so that no port meets logic directly
buffer_ports -inputs -outputs

# the chains' latches and long scan nets come after the placer's own repair
estimate_parasitics -placement
repair_design
global_placement -incremental -density $place_density
detailed_placement
connect_supplies

# a kept bad case, to show that the checks below stop the run
if {[info exists ::env(FLOW_PLACE_CASE)]} {
  source $::env(FLOW_PLACE_CASE)
}
check_macros
check_supplies
check_placement

estimate_parasitics -placement
check_constraints $out_dir/3_place.constraints
report_clock_slack $out_dir/3_place.slack
report_checks -path_delay max -group_path_count 1 -endpoint_path_count 1 > $out_dir/3_place.setup.rpt
report_checks -path_delay min -group_path_count 1 -endpoint_path_count 1 > $out_dir/3_place.hold.rpt
report_design_area

save_stage $out_dir 3_place
write_verilog -remove_cells {TAPCELL*} $out_dir/3_place.v
