source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] procedures.tcl]

set out_dir $::env(TOP_BUILD)
set lane_dir $::env(LANE_BUILD)

read_platform [list $sram_lef $lane_dir/rtmr_lane.lef] [top_macro_liberty $lane_dir] $flow_corners
read_db $out_dir/3_place.odb
read_constraints $::env(TOP_SDC) $out_dir/4_cts.sdc.log
chain_exceptions
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set repeater_distance 100
set lanes {0 1 2 3 4 5 6 7}

# Repair keeps every port buffer. The PHY nets run from the lanes' south pins through the fixed
# buffers in the margin to the ports under them, so no repair may buffer them again.
foreach inst [$block getInsts] {
  if {![string match port_buffer_* [$inst getName]]} {
    continue
  }
  set_dont_touch [get_cells [$inst getName]]
  if {[$inst getPlacementStatus] ne "FIRM"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      set_dont_touch [get_nets [[$iterm getNet] getName]]
    }
  }
}

# The crossbar's source wires run east and west on M6 and come down on M7, and the long nets of
# the band get their repeaters, before the tree.
set_net_routing -layers M6-M7 [crossbar_source_nets]
estimate_parasitics -placement
repair_design -max_wire_length $repeater_distance -slew_margin 20
detailed_placement

# central muxes at their pins, fixed before the trunks are cut in
set band_y [expr {[top_band_bottom] + $row_height}]
set trunk_y [expr {$band_y + $row_height}]
foreach {mux port} {u_core_mux.u_mux core_clk u_tx_mux.u_mux tx_clk u_ring_mux.u_mux ring_clk} {
  set pin [[$block findBTerm $port] getBBox]
  set x [expr {double([$pin xMin] + [$pin xMax]) / 2 / $dbu}]
  set y [expr {double([$pin yMin]) / $dbu}]
  if {$port eq "ring_clk"} {
    set x 2.0
  } else {
    set y [expr {double([[$block getCoreArea] yMax]) / $dbu - $row_height}]
  }
  place_clock_cell [$block findInst $mux] $x $y
  lappend trunk_insts [$block findInst $mux]
}
detailed_placement

# Trunks: a binary tree of equal cells from the middle of the lanes' clock pins to a tap above
# each lane's pin.
set trunk_cells {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L}
foreach lane $lanes {
  set loads(core_clk,$lane) [list u_lane$lane/core_clk]
  set loads(tx_clk,$lane) [list u_lane$lane/tx_clk]
  set lane_pin_x($lane) [expr {double([lindex [iterm_xy [[$block findInst u_lane$lane] findITerm core_clk]] 0]) / $dbu}]
}
foreach clock {core_clk tx_clk} {
  set y [expr {$clock eq "core_clk" ? $trunk_y : $trunk_y + $row_height}]
  build_trunk $clock $lanes 0 $y
}

# The top's branch for a lane has its mux and gate beside the lane's tap, but takes the trunk one
# level above it: its own mux, gate and tree are slower than the lane's, and it is padded to the
# lane's arrival once the trees stand.
foreach lane $lanes {
  set mux [$block findInst "g_branch\\\[$lane\\\].u_core_branch.u_mux.u_mux"]
  set gate [$block findInst "g_branch\\\[$lane\\\].u_core_branch.u_gate.u_icg"]
  set tap [[[[$block findInst u_lane$lane] findITerm core_clk] getNet] getFirstOutput]
  set input [$mux findITerm A1]
  $input disconnect
  $input connect [[[$tap getInst] findITerm A] getNet]
  place_clock_cell $mux [expr {$lane_pin_x($lane) + 1.0}] $band_y
  place_clock_cell $gate [expr {$lane_pin_x($lane) + 2.0}] $band_y
  lappend trunk_insts $mux $gate

  # The gate's enable register shares the mux output with the gate, so it and the inverter behind
  # its QN stand beside them.
  foreach iterm [[[$mux findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $gate} {
      place_clock_cell [$iterm getInst] [expr {$lane_pin_x($lane) + 3.0}] $band_y
    }
  }
  place_clock_cell [[[[$gate findITerm ENA] getNet] getFirstOutput] getInst] [expr {$lane_pin_x($lane) + 4.0}] $band_y
}
detailed_placement
foreach inst $trunk_insts {
  $inst setPlacementStatus FIRM
  set_dont_touch [get_cells [plain_name $inst]]
}
foreach net $trunk_nets {
  set_dont_touch [get_nets $net]
}

# The SRAMs' clock pins leave their nets while the tree is built, so that the tree builder
# does not give them a macro tree of their own, and join the register tree next to them after.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} {
    continue
  }
  set pins {}
  foreach pin_name {wclk rclk} {
    set iterm [$inst findITerm $pin_name]
    lappend pins $iterm [$iterm getNet]
    $iterm disconnect
  }
  lappend srams $inst $pins
}

# trees below the muxes and gates, and on the ring and scan clocks
set tree_roots {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set net [[$inst findITerm GCLK] getNet]
  } elseif {[string match AO22* $master] && [string match {*mux.u_mux} [$inst getName]]} {
    set net [[$inst findITerm Y] getNet]
  } else {
    continue
  }
  if {[llength [$net getITerms]] > 3} {
    lappend tree_roots [$net getName]
  }
}
lappend tree_roots ring_clk
set sram_clock_cell BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -clk_nets $tree_roots -max_skew 50

# scan_clk reaches the top's registers through the root muxes and the trees below them, and the
# lanes' registers through the lanes' scan_clk pins, whose views give the insertion inside the lane.
# Its tree balances the muxes' inputs and the lanes' pins alone, as the shift budgets assume: the
# lanes' registers then come after the top's mean arrival, so their outputs hold past it, and the
# lane's scan_in keeps 90 ps of hold for that (the lane's scan constraints). Balanced on the lanes'
# insertion, the lanes' registers came before the top's mean and the functional outputs missed
# hold in shift by up to 33 ps in flat timing.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -clk_nets scan_clk -max_skew 50 -no_insertion_delay
report_cts -out_file $out_dir/4_cts.tree

# The two clock pins of an SRAM (25 fF each) would slow a whole leaf, so they take a buffer of
# their own on the net above the nearest leaf, which keeps their arrival at the leaves'.
foreach {inst pins} $srams {
  set parent [nearest_leaf_net [lindex $pins 1] [lindex $pins 0] 1]
  set names {}
  foreach {iterm net} $pins {
    $iterm connect $parent
    lappend names [iterm_pin $iterm]
  }
  lassign [iterm_xy [lindex $pins 0]] x y
  insert_buffer -buffer_cell $sram_clock_cell -load_pins $names -buffer_name sram_clock -net_name sram_clock \
    -location [list [expr {double($x) / $dbu - 2.0}] [expr {double($y) / $dbu}]]
}

# port budgets now count from the mean arrival at the port registers
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC) $out_dir/4_cts.resdc.log
chain_exceptions
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_trunks $out_dir/4_cts.trunks_before

raise_late_branches
estimate_parasitics -placement
balance_branches
detailed_placement
estimate_parasitics -placement
balance_enable_registers
detailed_placement
estimate_parasitics -placement
report_trunks $out_dir/4_cts.trunks_balanced
report_clock_slack $out_dir/4_cts.tree_slack $flow_corners

# repair at both corners
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5
detailed_placement
connect_supplies
check_placement
check_supplies

estimate_parasitics -placement
report_clock_slack $out_dir/4_cts.slack $flow_corners
report_clocks $out_dir/4_cts.clocks $flow_corners
report_trunks $out_dir/4_cts.trunks
report_checks -path_delay max -group_path_count 1 -endpoint_path_count 1 -scenes slow > $out_dir/4_cts.setup.rpt
report_checks -path_delay min -group_path_count 1 -endpoint_path_count 1 -scenes fast > $out_dir/4_cts.hold.rpt
report_design_area

save_stage $out_dir 4_cts
