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

# the fastest flavour of a cell's master, or nothing where it has it already
proc fastest_flavour {master_name} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master_name -> base]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
}

# Every cell on a setup path that misses at the slow corner takes its fastest flavour, until a
# round finds none to swap. The swapped cells are listed.
proc swap_late_cells {file} {
  set swapped {}
  for {set round 1} {$round <= 4} {incr round} {
    set count 0
    foreach path [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -slack_max 0.0 -scenes slow] {
      foreach point [get_property $path points] {
        set inst [$::block findInst [get_full_name [get_property [get_property $point pin] instance]]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
          continue
        }
        set faster [fastest_flavour [[$inst getMaster] getName]]
        if {$faster ne "NULL"} {
          lappend swapped "[$inst getName] [[$inst getMaster] getName] [$faster getName]"
          $inst swapMaster $faster
          incr count
        }
      }
    }
    if {$count == 0} {
      break
    }
    extract_parasitics -ext_model_file $::rcx_rules -for_timing
  }
  set channel [open $file w]
  puts $channel [join $swapped \n]
  close $channel
  puts "eco: [llength $swapped] cells on late paths took their fastest flavour"
}

# Cells on paths that still miss setup on the extracted wires take the fastest threshold
# flavour of their master. The flavours share layout and pins, so no wire changes.
extract_parasitics -ext_model_file $rcx_rules -for_timing
swap_late_cells $out_dir/eco_6_final.swapped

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
