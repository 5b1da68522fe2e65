source [file join [file dirname [info script]] .. common.tcl]

set out_dir $::env(TOP_BUILD)
set lane_dir $::env(LANE_BUILD)

read_platform [list $sram_lef $lane_dir/rtmr_lane.lef] [list $sram_liberty $lane_dir/rtmr_lane_slow.lib]
read_db $out_dir/2_pdn.odb
read_constraints $::env(TOP_SDC) $out_dir/3_place.sdc.log

global_placement -timing_driven -density $place_density

# the top's own chains are 32 to 35; the lanes' chains pass through it from port to port
set scan_first_chain 32
source $flow_dir/scan_stitch.tcl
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
# The lane's timing view has no check at rx_rst_n, whose release is bounded inside the lane by
# its own constraints, so those pins alone may stand unconstrained here.
check_constraints $out_dir/3_place.constraints {u_lane*/rx_rst_n}
report_clock_slack $out_dir/3_place.slack
report_checks -path_delay max -group_path_count 1 -endpoint_path_count 1 > $out_dir/3_place.setup.rpt
report_checks -path_delay min -group_path_count 1 -endpoint_path_count 1 > $out_dir/3_place.hold.rpt
report_design_area

save_stage $out_dir 3_place
