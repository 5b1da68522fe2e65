source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] procedures.tcl]
source [file join [file dirname [info script]] eco_procedures.tcl]

set out_dir $::env(ECO_FLOW)
set frozen_dir $::env(TOP_BUILD)
set lane_dir $::env(LANE_BUILD)
set edit_file $::env(ECO_EDITS)
set eco_prefix $::env(ECO_PREFIX)
set steps {netlist place clock repair}
set first_step netlist
if {[info exists ::env(ECO_FROM)] && $::env(ECO_FROM) ne ""} {
  set first_step $::env(ECO_FROM)
}
if {[lsearch -exact $steps $first_step] < 0} {
  error "ECO_FROM is one of $steps, not $first_step"
}
file mkdir $out_dir

# the frozen database, or the one saved before the step that the run starts from
set start_db $frozen_dir/6_final.odb
if {$first_step ne "netlist"} {
  set start_db $out_dir/eco_[lsearch -exact $steps $first_step]_[lindex $steps [lsearch -exact $steps $first_step]-1].odb
}
read_clocked_stage $start_db $::env(TOP_SDC) $out_dir/eco_$first_step.sdc.log \
  [list $sram_lef $lane_dir/rtmr_lane.lef] [top_macro_liberty $lane_dir]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_layer-$top_max_layer -clock $clock_min_layer-$top_max_layer

if {$first_step eq "netlist"} {
  write_frozen_cells $out_dir/eco_frozen.cells
  remove_fillers
}
read_frozen_cells $out_dir/eco_frozen.cells

# The incremental global route follows every net whose pins change from here on. A run that
# starts from a saved step gives the nets still without wires to it again.
global_route -start_incremental
if {$first_step ne "netlist"} {
  mark_unrouted_nets
}

# cones of the new netlist, and the frozen gates that they leave without loads
if {[eco_step netlist]} {
  apply_edits $edit_file
  sweep_dead_cells
  remove_registers $edit_file
  sweep_dead_cells
  save_eco_step 1 netlist
}

# New cells are placed next to what they connect to and legalized with every other cell held.
if {[eco_step place]} {
  set_start_locations
  place_new_cells
  save_eco_step 2 place
}

# A new register takes the leaf net of its clock tree whose registers lie nearest to it. The
# tree builder is not run again, so the frozen trees stay as they are.
if {[eco_step clock]} {
  connect_new_clocks $edit_file
  save_eco_step 3 clock
}

# Timing is repaired on the new cells and the nets that they touch. Every frozen cell and
# every other net is held with dont_touch for it, and released again before the save.
if {[eco_step repair]} {
  estimate_parasitics -placement
  report_clock_slack $out_dir/eco_3_clock.slack $flow_corners
  hold_frozen
  # Setup after the route read 38 ps below the placement estimate on the new cones, so the
  # repair aims 50 ps past the check.
  repair_design
  repair_timing -setup -setup_margin 50
  repair_timing -hold -hold_margin 5
  place_new_cells
  release_frozen
  connect_supplies
  check_placement
  check_supplies
  estimate_parasitics -placement
  report_clock_slack $out_dir/eco_4_repair.slack $flow_corners
}

global_route -end_incremental
destroy_changed_wires $out_dir/eco_4_repair.nets
write_db $out_dir/eco_4_repair.odb
report_eco_cells $out_dir/eco_4_repair.cells
