source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] procedures.tcl]
source [file join [file dirname [info script]] eco_procedures.tcl]

set out_dir $::env(ECO_FLOW)
set frozen_dir $::env(TOP_BUILD)
set lane_dir $::env(LANE_BUILD)
set edit_file $::env(ECO_EDITS)
set eco_prefix $::env(ECO_PREFIX)
set steps {netlist place clock repair}
set sram_halo 4.0
set repeater_distance 100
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

# The rows above and below each SRAM held 65 to 86% of their tracks after the frozen route,
# and the layer over it carries the other wires that pass it. The incremental route gets no
# room there, so that changed nets pass the SRAMs over the lanes, where M6 and M7 are free.
# Without this the router left about 3,000 violations beside the middle SRAM.
set band_bottom [top_band_bottom]
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne "fakeregfile_32x46"} {
    continue
  }
  set box [$sram getBBox]
  set left [expr {[$box xMin] / double($dbu) - $sram_halo}]
  set right [expr {[$box xMax] / double($dbu) + $sram_halo}]
  set sram_bottom [expr {[$box yMin] / double($dbu)}]
  set sram_top [expr {[$box yMax] / double($dbu)}]
  foreach layer {M2 M4 M6} {
    set_global_routing_region_adjustment [list $left $band_bottom $right $sram_bottom] -layer $layer -adjustment 1.0
    set_global_routing_region_adjustment [list $left $sram_top $right $die_top] -layer $layer -adjustment 1.0
  }
  set_global_routing_region_adjustment [list $left $sram_bottom $right $sram_top] -layer M6 -adjustment 1.0
}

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
  relax_new_cells $sram_halo 20.0
  place_new_cells
  save_eco_step 2 place
}

# A new register takes the leaf net of its clock tree whose registers lie nearest to it. The
# tree builder is not run again, so the frozen trees stay as they are. It then joins the scan
# chain of a frozen flop on that leaf.
if {[eco_step clock]} {
  connect_new_clocks $edit_file
  scan_new_registers $edit_file
  save_eco_step 3 clock
}

# Timing is repaired on the new cells and the nets that they touch. Every frozen cell and
# every other net is held with dont_touch for it, and released again before the save.
if {[eco_step repair]} {
  estimate_parasitics -placement
  report_clock_slack $out_dir/eco_3_clock.slack $flow_corners
  buffer_frozen_drivers BUFx4f_ASAP7_75t_R 20.0
  hold_frozen
  # The repair aims 50 ps past setup, and keeps a fifth of the slew limit in hand, for the
  # detours that the route adds. Wires are cut at the frozen tree step's repeater distance.
  repair_design -max_wire_length $repeater_distance -slew_margin 20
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

global_route -end_incremental -allow_congestion

# The repair above saw wires as placement estimates them, but the changed nets' routes go round
# the SRAMs. It runs again on the global route's wires, and its cells join the route. The route
# then takes some of the new buffers round the congestion too, so the repair is repeated on the
# new route while the worst slack gains more than 10 ps, three times at most.
estimate_parasitics -global_routing
report_clock_slack $out_dir/eco_4_grt.slack $flow_corners
set best_slack [worst_slack_in $out_dir/eco_4_grt.slack]
for {set round 1} {$round <= 3} {incr round} {
  global_route -start_incremental
  hold_frozen
  repair_design -max_wire_length $repeater_distance -slew_margin 20
  repair_timing -setup -setup_margin 30
  repair_timing -hold -hold_margin 5
  place_new_cells
  release_frozen
  connect_supplies
  check_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  report_clock_slack $out_dir/eco_4_repair_grt_$round.slack $flow_corners
  set slack [worst_slack_in $out_dir/eco_4_repair_grt_$round.slack]
  puts "eco: repair round $round on the global route, worst slack $slack"
  set last_round $round
  if {$slack >= 0 || $slack < $best_slack + 10} {
    break
  }
  set best_slack $slack
}
file copy -force $out_dir/eco_4_repair_grt_$last_round.slack $out_dir/eco_4_repair_grt.slack

destroy_changed_wires $out_dir/eco_4_repair.nets
write_db $out_dir/eco_4_repair.odb
report_eco_cells $out_dir/eco_4_repair.cells
