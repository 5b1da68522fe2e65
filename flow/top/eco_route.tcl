source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] procedures.tcl]
source [file join [file dirname [info script]] eco_procedures.tcl]

set out_dir $::env(ECO_FLOW)
set lane_dir $::env(LANE_BUILD)
set rcx_rules [platform_file rcx_patterns.rules]

read_clocked_stage $out_dir/eco_4_repair.odb $::env(TOP_SDC) $out_dir/eco_5_route.sdc.log \
  [list $sram_lef $lane_dir/rtmr_lane.lef] [top_macro_liberty $lane_dir]
set_routing_layers -signal $min_layer-$top_max_layer -clock $clock_min_layer-$top_max_layer

# The router keeps the frozen wires and routes the nets that lost theirs, on the guides of
# the incremental global route.
set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "eco: $unrouted nets to route"

# A call that leaves violations is followed by another from its wires, while the count falls.
set drc_count ""
for {set call 1} {$call <= 3} {incr call} {
  detailed_route -output_drc $out_dir/eco_5_route.drc -bottom_routing_layer $min_layer \
    -top_routing_layer $top_max_layer -verbose 1
  set channel [open $out_dir/eco_5_route.drc]
  set count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  puts "eco: route call $call leaves $count violations"
  set falling [expr {$drc_count eq "" || $count < $drc_count}]
  set drc_count $count
  if {$drc_count == 0 || !$falling} {
    break
  }
}
if {$drc_count > 0} {
  write_db $out_dir/eco_5_route.failed.odb
  error "the route leaves $drc_count violations, see $out_dir/eco_5_route.drc"
}
set antenna_faults [check_antennas -report_file $out_dir/eco_5_route.antenna]
if {$antenna_faults > 0} {
  error "$antenna_faults nets break the antenna rules, see $out_dir/eco_5_route.antenna"
}

# the database is written before extraction, which drops the router's patches
write_db $out_dir/eco_5_route.odb

# A miss on the extracted wires gets the routed repair, on the ECO's own cells and nets.
extract_parasitics -ext_model_file $rcx_rules -for_timing
report_clock_slack $out_dir/eco_5_route.slack $flow_corners
set forced [expr {[info exists ::env(ECO_ROUTED_REPAIR)] && $::env(ECO_ROUTED_REPAIR) eq "1"}]
if {[worst_slack_in $out_dir/eco_5_route.slack] < 0 || $forced} {
  read_frozen_cells $out_dir/eco_frozen.cells
  foreach inst [$block getInsts] {
    if {![is_frozen $inst]} {
      foreach iterm [signal_iterms $inst] {
        note_changed [$iterm getNet]
      }
    }
  }
  # Frozen nets that lost a pin were routed again too, and their drivers may now need a buffer.
  set channel [open $out_dir/eco_4_repair.nets]
  foreach name [split [read $channel] \n] {
    note_changed [$block findNet $name]
  }
  close $channel
  hold_frozen
  source [file join [file dirname [info script]] .. .. tools eco_routed_repair.tcl]
  release_frozen
  write_db $out_dir/eco_5_route.odb
  extract_parasitics -ext_model_file $rcx_rules -for_timing
  report_clock_slack $out_dir/eco_5_route.repaired_slack $flow_corners
  puts "eco: routed repair run, worst slack [worst_slack_in $out_dir/eco_5_route.repaired_slack]"
} else {
  puts "eco: no routed repair needed, worst slack [worst_slack_in $out_dir/eco_5_route.slack]"
}
