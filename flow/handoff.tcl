source [file join [file dirname [info script]] common.tcl]

set level $::env(HANDOFF_LEVEL)
set view $::env(HANDOFF_VIEW)
set out_dir $::env(HANDOFF_DIR)
set lane_dir $::env(LANE_BUILD)
set lane_lef $lane_dir/rtmr_lane.lef

# the routed level, with its parasitics from the finish stage
if {$level eq "rtmr_top"} {
  set level_dir $::env(HANDOFF_TOP_BUILD)
  set lane_view [dict get {SS slow TT typical FF fast} $corner]
  read_platform [list $sram_lef $lane_lef] [list $sram_liberty $lane_dir/rtmr_lane_$lane_view.lib]
} else {
  set level_dir $lane_dir
  read_platform
}
read_db $level_dir/final.odb
set ::clock_tree_built 1

# The reference pins of the port budgets are taken from the tree's arrivals as the constraints are
# read, so the parasitics come first.
read_spef $level_dir/final.spef

if {$view eq "abstract"} {
  # outline, pins and the layers that the routed level occupies
  write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef

} elseif {$view in {func scan}} {
  # written out with the reference pins of the port budgets resolved
  read_constraints sdc/$level.$view.sdc $out_dir/$level.$view.sdc.log
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $out_dir/$level.$view.sdc

} elseif {$view eq "clocks"} {
  # insertion of each clock, and the mean register arrival from which its port budgets count
  set report $out_dir/${level}_clocks_[string tolower $corner].txt
  read_constraints sdc/$level.func.sdc $report.sdc.log
  set_propagated_clock [all_clocks]
  report_clocks $report [lmap scene [sta::scenes] {$scene name}]
  set channel [open $report a]
  puts $channel [format "\n%-12s %10s  %s" clock mean reference]
  foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
    set reference [at_mean_arrival $clock]
    set pin [expr {[llength $reference] == 4 ? [get_full_name [lindex $reference 3]] : "the clock pin"}]
    puts $channel [format "%-12s %10.1f  %s" $clock [mean_clock_arrival $clock] $pin]
  }
  close $channel

} else {
  # One corner and one mode a session, given as CORNER.MODE; the modes' views are merged after.
  # The port drivers stay out, since they would count the driving cell into every arc of the
  # clock ports.
  lassign [split $view .] view_corner mode
  set skip_port_drivers 1
  read_constraints sdc/$level.$mode.sdc $out_dir/${level}_${view_corner}_$mode.sdc.log
  if {$mode eq "scan"} {
    # no scan flop takes its D pin in shift; the model writer leaves out the false path given
    # with -to, so the checks are disabled instead
    set_disable_timing -from CLK -to D [get_cells -filter "ref_name =~ SDF*"]
  }
  set_propagated_clock [all_clocks]
  write_timing_model -library_name ${level}_$view_corner -cell_name $level $out_dir/${level}_$view.lib
}
