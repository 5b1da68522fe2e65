source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] procedures.tcl]

set out_dir $::env(TOP_BUILD)
set lane_dir $::env(LANE_BUILD)
set rcx_rules [platform_file rcx_patterns.rules]
set lanes {0 1 2 3 4 5 6 7}

read_clocked_stage $out_dir/5_2_route.odb $::env(TOP_SDC) $out_dir/6_final.sdc.log \
  [list $sram_lef $lane_dir/rtmr_lane.lef] [top_macro_liberty $lane_dir]

# fill of each threshold voltage, so that every gap takes the implant of the cells beside it
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
connect_supplies
check_placement
check_supplies
check_macros
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# the router's own rules on the filled layout
drt::check_drc -output_file $out_dir/6_final.drc
check_wiring

save_stage $out_dir 6_final
file copy -force $out_dir/6_final.def $out_dir/final.def
file copy -force $out_dir/6_final.odb $out_dir/final.odb
write_verilog -remove_cells {DECAP* FILLER* TAPCELL*} $out_dir/final.v

extract_parasitics -ext_model_file $rcx_rules -for_timing
write_spef $out_dir/final.spef
report_clock_slack $out_dir/6_final.slack $flow_corners
report_clocks $out_dir/6_final.clocks $flow_corners
report_trunks $out_dir/6_final.trunks
report_port_buffers $out_dir/6_final.port_buffers
report_branch_gates $out_dir/6_final.branch_gates
report_checks -path_delay max -group_path_count 1 -endpoint_path_count 1 -scenes slow > $out_dir/6_final.setup.rpt
report_checks -path_delay min -group_path_count 1 -endpoint_path_count 1 -scenes fast > $out_dir/6_final.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/6_final.limits
report_design_area
set logic_cells 0
set logic_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
    incr logic_cells
    set logic_area [expr {$logic_area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
}
puts [format "top cells: %d, %.1f um2 without lanes, SRAMs, taps and fill" $logic_cells $logic_area]
