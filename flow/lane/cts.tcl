source [file join [file dirname [info script]] .. common.tcl]

set out_dir $::env(LANE_BUILD)

read_platform {} {} $flow_corners
read_db $out_dir/3_place.odb
read_constraints $::env(LANE_SDC) $out_dir/4_cts.sdc.log
chain_exceptions

# Clock wires are estimated as routed on M5, which has about 19 ohm/um, not the
# platform's 51 ohm/um, which would overstate insertion and skew.
set_wire_rc -clock -layer M5

# root mux and gate of each tree at the clock pin
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_step [expr {round($row_height * $dbu)}]
set site_step [expr {round($site_width * $dbu)}]

proc driven_cell {net pin_name pattern} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq $pin_name && [string match $pattern [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  return NULL
}

set root_cells {}
foreach port {rx_clk core_clk tx_clk ring_clk} {
  set bterm [$block findBTerm $port]
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  if {[$pin yMin] <= [$core yMin]} {
    set y [$core yMin]
  } else {
    set y [expr {[$core yMax] - $row_step}]
  }

  set mux [driven_cell [$bterm getNet] A1 AO22*]
  set chain [list $mux]
  set gate [driven_cell [[$mux findITerm Y] getNet] CLK ICG*]
  if {$gate ne "NULL"} {
    lappend chain $gate
  }
  foreach inst $chain {
    set width [[$inst getMaster] getWidth]
    set left [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
    set left [expr {[$core xMin] + ($left - [$core xMin]) / $site_step * $site_step}]
    $inst setLocation $left $y
    $inst setPlacementStatus PLACED
    set x [expr {$left + $width}]
    lappend root_cells $inst
  }
}
detailed_placement
foreach inst $root_cells {
  $inst setPlacementStatus FIRM
  set_dont_touch [get_cells [plain_name $inst]]
  lassign [$inst getOrigin] x y
  puts [format "root %-28s %-22s at %.3f %.3f" [plain_name $inst] [[$inst getMaster] getName] \
          [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -max_skew 50
report_cts -out_file $out_dir/4_cts.tree

# port budgets now count from the mean arrival at the port registers
set ::clock_tree_built 1
read_constraints $::env(LANE_SDC) $out_dir/4_cts.resdc.log
chain_exceptions
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_slack $out_dir/4_cts.tree_slack $flow_corners

# repair at both corners
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin $lane_hold_margin
detailed_placement
connect_supplies
check_placement
check_supplies

estimate_parasitics -placement
report_clock_slack $out_dir/4_cts.slack $flow_corners
report_clocks $out_dir/4_cts.clocks $flow_corners
report_checks -path_delay max -group_path_count 1 -endpoint_path_count 1 -scenes slow > $out_dir/4_cts.setup.rpt
report_checks -path_delay min -group_path_count 1 -endpoint_path_count 1 -scenes fast > $out_dir/4_cts.hold.rpt
report_design_area

save_stage $out_dir 4_cts
