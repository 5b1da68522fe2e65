source [file join [file dirname [info script]] common.tcl]

set level $::env(HANDOFF_LEVEL)
set view $::env(HANDOFF_VIEW)
set out_dir $::env(HANDOFF_DIR)
set lane_dir $::env(LANE_BUILD)
set lane_lef $lane_dir/rtmr_lane.lef

# the routed level, with its parasitics from the finish stage
if {$level eq "rtmr_top"} {
  set level_dir $::env(TOP_BUILD)
  set lane_view [expr {$view in {slow typical fast} ? $view : "slow"}]
  read_platform [list $sram_lef $lane_lef] [list $sram_liberty $lane_dir/rtmr_lane_$lane_view.lib]
} else {
  set level_dir $lane_dir
  read_platform
}
read_db $level_dir/6_final.odb

set ::clock_tree_built 1

if {$view eq "abstract"} {
  # outline, pins and the layers that the routed level occupies
  write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef

} elseif {$view in {func scan}} {
  # Port budgets count from the mean register arrival of the routed trees, so the constraints are
  # read behind the tree and written out with that arrival's reference pin resolved.
  read_constraints sdc/$level.$view.sdc $out_dir/$level.$view.sdc.log
  set_propagated_clock [all_clocks]
  read_spef $level_dir/final.spef
  write_sdc -no_timestamp $out_dir/$level.$view.sdc

} else {
  # One corner a session. The port drivers stay out, since they would count the driving cell into
  # every arc of the clock ports.
  set skip_port_drivers 1
  read_constraints sdc/$level.func.sdc $out_dir/${level}_$view.sdc.log
  set_propagated_clock [all_clocks]
  read_spef $level_dir/final.spef
  write_timing_model -library_name ${level}_$view -cell_name $level $out_dir/${level}_$view.lib
}
