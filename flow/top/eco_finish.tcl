source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] procedures.tcl]
source [file join [file dirname [info script]] eco_procedures.tcl]

set out_dir $::env(ECO_FLOW)
set lane_dir $::env(LANE_BUILD)
set rcx_rules [platform_file rcx_patterns.rules]

read_clocked_stage $out_dir/eco_5_route.odb $::env(TOP_SDC) $out_dir/eco_6_final.sdc.log \
  [list $sram_lef $lane_dir/rtmr_lane.lef] [top_macro_liberty $lane_dir]
set block [ord::get_db_block]
read_frozen_cells $out_dir/eco_frozen.cells

# fill as in the frozen finish
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
connect_supplies
check_placement
check_supplies
check_macros
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# the router's own rules on the filled layout
drt::check_drc -output_file $out_dir/eco_6_final.drc
set channel [open $out_dir/eco_6_final.drc]
set drc_count [regexp -all -line {^\s*violation type} [read $channel]]
close $channel

save_stage $out_dir eco_6_final
file copy -force $out_dir/eco_6_final.def $out_dir/final.def
file copy -force $out_dir/eco_6_final.odb $out_dir/final.odb
write_verilog -remove_cells {DECAP* FILLER* TAPCELL*} $out_dir/final.v

extract_parasitics -ext_model_file $rcx_rules -for_timing
write_spef $out_dir/final.spef
report_clock_slack $out_dir/eco_6_final.slack $flow_corners
report_clocks $out_dir/eco_6_final.clocks $flow_corners
report_checks -path_delay max -group_path_count 1 -endpoint_path_count 1 -scenes slow > $out_dir/eco_6_final.setup.rpt
report_checks -path_delay min -group_path_count 1 -endpoint_path_count 1 -scenes fast > $out_dir/eco_6_final.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/eco_6_final.limits

# what the ECO changed, against the frozen database
report_eco_cells $out_dir/eco_6_final.cells
set channel [open $out_dir/eco_4_repair.nets]
set rerouted [llength [lsearch -all -inline -not [split [read $channel] \n] {}]]
close $channel
set channel [open $out_dir/eco_6_final.cells a]
puts $channel ""
puts $channel [format "%-26s %8d" nets_routed_anew $rerouted]
puts $channel [format "%-26s %8s" router_drc $drc_count]
close $channel
