# the lanes' views and the SRAM's typical view, at the slow and the fast corner
proc top_macro_liberty {lane_dir} {
  return [list slow $::sram_liberty fast $::sram_liberty \
            slow $lane_dir/rtmr_lane_slow.lib fast $lane_dir/rtmr_lane_fast.lib]
}

proc top_band_bottom {} {
  set block [ord::get_db_block]
  set bottom 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rtmr_lane"} {
      set bottom [expr {max($bottom, [[$inst getBBox] yMax])}]
    }
  }
  return [expr {double($bottom) / [$block getDbUnitsPerMicron]}]
}

proc place_clock_cell {inst x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site_step [expr {round($::site_width * $dbu)}]
  set row_step [expr {round($::row_height * $dbu)}]
  set left [expr {round($x * $dbu) / $site_step * $site_step}]
  set left [expr {max([$core xMin], min($left, [$core xMax] - [[$inst getMaster] getWidth]))}]
  set bottom [expr {round($y * $dbu) / $row_step * $row_step}]
  set bottom [expr {max([$core yMin], min($bottom, [$core yMax] - $row_step))}]
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
}

# One level of a trunk: a buffer in front of the loads of a group of lanes, at the middle of
# their clock pins, then the two halves of the group behind it.
set trunk_insts {}
set trunk_nets {}
proc build_trunk {clock group level y} {
  set pins {}
  set x 0.0
  foreach lane $group {
    lappend pins {*}$::loads($clock,$lane)
    set x [expr {$x + $::lane_pin_x($lane) / [llength $group]}]
  }
  set name ${clock}_trunk${level}_[lindex $group 0]
  set buffer [insert_buffer -buffer_cell [lindex $::trunk_cells $level] -load_pins [get_pins $pins] \
                -location [list $x $y] -buffer_name $name -net_name $name]
  set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
  lappend ::trunk_insts $inst
  lappend ::trunk_nets [[$inst findITerm Y] getNet]
  if {[llength $group] > 1} {
    set half [expr {[llength $group] / 2}]
    build_trunk $clock [lrange $group 0 $half-1] [expr {$level + 1}] $y
    build_trunk $clock [lrange $group $half end] [expr {$level + 1}] $y
  }
}

# clock pins behind a net, through the buffers and inverters of the tree
proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# a pin of the timer by its instance in the database, brackets escaped against the pattern match
proc iterm_pin {iterm} {
  set name [string map {\[ \\\[ \] \\\]} [plain_name [$iterm getInst]]]
  return [get_pins "$name/[[$iterm getMTerm] getName]"]
}

# middle of a pin, in database units
proc iterm_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the leaf net of a tree whose register lies nearest to a pin, or the net some buffers above it
proc nearest_leaf_net {root iterm {levels_up 0}} {
  lassign [iterm_xy $iterm] x y
  set best ""
  foreach sink [clock_sinks $root] {
    lassign [iterm_xy $sink] sink_x sink_y
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set net [$sink getNet]
    }
  }
  for {set level 0} {$level < $levels_up} {incr level} {
    set driver [[$net getFirstOutput] getInst]
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# Late arrivals are the slow corner's and early ones the fast corner's, the two extremes that a
# session with both corners keeps for a pin. Callers hold scan_mode at 0, so that scan_clk's
# arrival behind the muxes does not count.
proc arrivals {iterms kind} {
  set values {}
  foreach iterm $iterms {
    lappend values [get_property [iterm_pin $iterm] arrival_${kind}_rise]
  }
  return $values
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# clock pins of the top's registers that exchange data with a lane on one of its clocks
proc interface_sinks {lane clock} {
  set block [ord::get_db_block]
  set patterns [expr {$clock eq "core_clk" ? {core_rst_n core_rx_* core_wake core_tx_* core_link_idle core_training} : {tx_rst_n skp_*}}]
  set cells {}
  foreach pattern $patterns {
    foreach pin [get_pins u_lane$lane/$pattern] {
      if {[get_property $pin direction] eq "output"} {
        set ends [get_fanout -from $pin -endpoints_only]
      } else {
        set ends [get_fanin -to $pin -startpoints_only]
      }
      foreach end $ends {
        if {![catch {get_cells -of_objects $end} cell] && $cell ne ""} {
          dict set cells [get_full_name $cell] $cell
        }
      }
    }
  }
  set sinks {}
  foreach cell [dict values $cells] {
    set inst [sta::sta_to_db_inst $cell]
    set iterm [$inst findITerm CLK]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# the given clock pins that hang on the tree behind a net
proc tree_members {net iterms} {
  set tree [clock_sinks $net]
  return [lmap iterm $iterms {expr {$iterm in $tree ? $iterm : [continue]}}]
}

# the clock tree path inside the lane at a given pin slew: {shortest longest}, rising edge
proc lane_clock_latency {liberty pin slew} {
  if {![info exists ::lane_latency($liberty,$pin)]} {
    set channel [open $liberty]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$pin\")" $text]
    set values {}
    foreach kind {min max} {
      set at [string first "timing_type : ${kind}_clock_tree_path" $text $start]
      regexp -start $at {cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)} $text -> template row
      regexp "lu_table_template\\($template\\) \{\[^\}\]*index_1\\(\"(\[^\"\]+)\"\\)" $text -> index
      lappend values [list [split $index ,] [split $row ,]]
    }
    set ::lane_latency($liberty,$pin) $values
  }
  set result {}
  foreach table $::lane_latency($liberty,$pin) {
    lassign $table index row
    set value [lindex $row end]
    for {set i 1} {$i < [llength $index]} {incr i} {
      if {$slew <= [lindex $index $i]} {
        set low [lindex $index $i-1]
        set share [expr {($slew - $low) / ([lindex $index $i] - $low)}]
        set value [expr {[lindex $row $i-1] + $share * ([lindex $row $i] - [lindex $row $i-1])}]
        break
      }
    }
    lappend result $value
  }
  return $result
}

# mean late arrival at a lane's own registers: the arrival at its pin and half way through its tree
proc lane_arrival {clock lane {kind max}} {
  set pin [get_pins u_lane$lane/$clock]
  set corner [expr {$kind eq "max" ? "slow" : "fast"}]
  lassign [lane_clock_latency $::lane_dir/rtmr_lane_$corner.lib $clock [get_property $pin slew_$kind]] shortest longest
  return [expr {[get_property $pin arrival_${kind}_rise] + ($shortest + $longest) / 2}]
}

# Buffers in front of a clock mux, or another clock pin, one at a time, until its input arrives
# the given time later, give or take half a buffer. A negative time takes buffers of an earlier
# chain out again.
proc pad_branch {mux_name delay {pin_name A1}} {
  set block [ord::get_db_block]
  set inst [$block findInst $mux_name]
  set input [$inst findITerm $pin_name]
  set pin [iterm_pin $input]
  set cell [get_cells [string map {\[ \\\[ \] \\\]} [plain_name $inst]]]
  unset_dont_touch $cell
  set start [get_property $pin arrival_max_rise]
  set gained 0.0
  set step $::pad_step
  set count 0
  lassign [$inst getOrigin] x y
  while {$delay - $gained > $step / 2} {
    set net [get_nets -of_objects $pin]
    unset_dont_touch $net
    set buffer [insert_buffer -buffer_cell $::pad_cell -load_pins $pin -buffer_name clock_pad -net_name clock_pad \
                  -location [list [expr {double($x) / 1000 - 1.0 - 0.3 * $count}] [expr {double($y) / 1000}]]]
    set_dont_touch $buffer
    set_dont_touch $net
    set_dont_touch [get_nets -of_objects $pin]
    lappend ::trunk_insts [$block findInst [get_full_name $buffer]]
    incr count
    estimate_parasitics {*}$::pad_estimate
    set step [expr {[get_property $pin arrival_max_rise] - $start - $gained}]
    set gained [expr {$gained + $step}]
  }
  while {$gained - $delay > $step / 2} {
    set net [$input getNet]
    set driver [[$net getFirstOutput] getInst]
    if {![string match clock_pad* [$driver getName]]} {
      break
    }
    set upstream [[$driver findITerm A] getNet]
    unset_dont_touch [get_cells [$driver getName]]
    unset_dont_touch [get_nets [$net getName]]
    unset_dont_touch [get_nets [$upstream getName]]
    $input disconnect
    $input connect $upstream
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set_dont_touch [get_nets [$upstream getName]]
    incr count -1
    estimate_parasitics {*}$::pad_estimate
    set step [expr {$gained - ([get_property $pin arrival_max_rise] - $start)}]
    set gained [expr {$gained - $step}]
  }
  set_dont_touch $cell
  puts [format "clock pad %-44s %3d buffers, %6.1f ps asked, %6.1f ps changed" $mux_name $count $delay $gained]
}

# A branch whose interface registers still come later than its lane's takes the trunk one level
# further up, ahead of the padding.
proc raise_late_branches {} {
  set block [ord::get_db_block]
  set_case_analysis 0 [get_ports scan_mode]
  foreach lane $::lanes {
    set mux [$block findInst "g_branch\\\[$lane\\\].u_core_branch.u_mux.u_mux"]
    set gate [$block findInst "g_branch\\\[$lane\\\].u_core_branch.u_gate.u_icg"]
    set members [tree_members [[$gate findITerm GCLK] getNet] [interface_sinks $lane core_clk]]
    if {[llength $members] == 0} {
      continue
    }
    set late [expr {[mean [arrivals $members max]] - [lane_arrival core_clk $lane]}]
    set input [$mux findITerm A1]
    set net [$input getNet]
    set driver [[$net getFirstOutput] getInst]
    if {$late < $::pad_step / 2 || ![string match *_trunk* [$driver getName]]} {
      continue
    }
    set upstream [[$driver findITerm A] getNet]
    set cell [get_cells [string map {\[ \\\[ \] \\\]} [plain_name $mux]]]
    unset_dont_touch $cell
    unset_dont_touch [get_nets [$net getName]]
    unset_dont_touch [get_nets [$upstream getName]]
    $input disconnect
    $input connect $upstream
    set_dont_touch [get_nets [$net getName]]
    set_dont_touch [get_nets [$upstream getName]]
    set_dont_touch $cell
    puts [format "clock branch %d %.1f ps late, moved from %s to %s" $lane $late [$net getName] [$upstream getName]]
  }
  unset_case_analysis [get_ports scan_mode]
}

# the register behind a branch gate's enable, through the inverters and buffers between them
proc branch_enable_register {lane} {
  set gate [[ord::get_db_block] findInst "g_branch\\\[$lane\\\].u_core_branch.u_gate.u_icg"]
  set net [[$gate findITerm ENA] getNet]
  while {1} {
    set inst [[$net getFirstOutput] getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}

# clock pins of the top's core_clk registers behind the central mux and the branch gates
proc top_core_registers {} {
  set block [ord::get_db_block]
  set nets [list [[[$block findInst u_core_mux.u_mux] findITerm Y] getNet]]
  foreach lane $::lanes {
    lappend nets [[[$block findInst "g_branch\\\[$lane\\\].u_core_branch.u_gate.u_icg"] findITerm GCLK] getNet]
  }
  set pins {}
  foreach net $nets {
    foreach iterm [clock_sinks $net] {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc spread_middle {values} {
  return [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
}

# Each branch, and the central trees, wait for the lanes' interface registers: the chain in
# front of each mux brings the mean arrival of its interface registers to the lane's.
proc balance_branches {} {
  set block [ord::get_db_block]
  set_case_analysis 0 [get_ports scan_mode]
  foreach lane $::lanes {
    set gate [[$block findInst "g_branch\\\[$lane\\\].u_core_branch.u_gate.u_icg"] findITerm GCLK]
    set members [tree_members [$gate getNet] [interface_sinks $lane core_clk]]
    if {[llength $members] == 0} {
      continue
    }
    pad_branch "g_branch\\\[$lane\\\].u_core_branch.u_mux.u_mux" \
      [expr {[lane_arrival core_clk $lane] - [mean [arrivals $members max]]}]
  }

  foreach {mux clock} {u_core_mux.u_mux core_clk u_tx_mux.u_mux tx_clk} {
    set net [[[$block findInst $mux] findITerm Y] getNet]
    set members {}
    set target {}
    foreach lane $::lanes {
      lappend members {*}[tree_members $net [interface_sinks $lane $clock]]
      lappend target [lane_arrival $clock $lane]
    }
    pad_branch $mux [expr {[mean $target] - [mean [arrivals $members max]]}]
  }
  unset_case_analysis [get_ports scan_mode]
}

# The enable registers stay on the ungated side of their gates. Each clock pin is padded once, on
# the tree's estimate, to the middle of the arrival range of the top's other core_clk registers,
# and then moves with its branch mux. The estimate from the global routes makes the trees' long
# wires slower than extraction does while the chain, being mostly cells, keeps its delay, so
# padding there left the registers late.
proc balance_enable_registers {} {
  set_case_analysis 0 [get_ports scan_mode]
  set target [spread_middle [arrivals [top_core_registers] max]]
  foreach lane $::lanes {
    set register [branch_enable_register $lane]
    set clock_pin [iterm_pin [$register findITerm CLK]]
    pad_branch [$register getName] [expr {$target - [get_property $clock_pin arrival_max_rise]}] CLK
  }
  unset_case_analysis [get_ports scan_mode]
}
set pad_cell BUFx2_ASAP7_75t_L
set pad_step 22.0
set pad_estimate -placement

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [format "%7.1f %7.1f %7.1f" $low [mean $values] $high]
}

# Arrival at each lane's pin and registers, and at the top's own registers of each branch and
# central tree, both clocks, late at SS and early at FF. The lane's registers are its pin plus
# its view's tree; the top's are given as min, mean and max over those that exchange data with
# the lane (interface) and over the whole tree. Across partitions takes the lanes' whole trees
# and the top's interface registers.
proc report_trunks {file} {
  set block [ord::get_db_block]
  set_case_analysis 0 [get_ports scan_mode]
  set channel [open $file w]
  puts $channel [format "%-8s %-4s %-8s %6s %6s %6s   %-23s   %-23s" clock edge tree pin lane_lo lane_hi \
                   "interface min/mean/max" "tree min/mean/max"]
  foreach clock {core_clk tx_clk} {
    set central_net [[[$block findInst [expr {$clock eq "core_clk" ? "u_core_mux.u_mux" : "u_tx_mux.u_mux"}]] findITerm Y] getNet]
    set central_interface {}
    foreach lane $::lanes {
      set interface($lane) [interface_sinks $lane $clock]
      lappend central_interface {*}[tree_members $central_net $interface($lane)]
    }
    foreach kind {max min} {
      set corner [expr {$kind eq "max" ? "slow" : "fast"}]
      set across {}
      set taps {}
      foreach lane $::lanes {
        set pin [get_pins u_lane$lane/$clock]
        set arrival [get_property $pin arrival_${kind}_rise]
        lappend taps $arrival
        lassign [lane_clock_latency $::lane_dir/rtmr_lane_$corner.lib $clock [get_property $pin slew_$kind]] shortest longest
        lappend across [expr {$arrival + $shortest}] [expr {$arrival + $longest}]
        set line [format "%-8s %-4s lane%-4s %6.1f %6.1f %6.1f" $clock $kind $lane $arrival \
                    [expr {$arrival + $shortest}] [expr {$arrival + $longest}]]
        if {$clock eq "core_clk"} {
          set branch [[[$block findInst "g_branch\\\[$lane\\\].u_core_branch.u_gate.u_icg"] findITerm GCLK] getNet]
          set members [tree_members $branch $interface($lane)]
          if {[llength $members] > 0} {
            set values [arrivals $members $kind]
            lappend across {*}$values
            append line "   [spread $values]"
          } else {
            append line [format "   %-23s" none]
          }
          append line "   [spread [arrivals [clock_sinks $branch] $kind]]"
        }
        puts $channel $line
      }
      set values [arrivals $central_interface $kind]
      lappend across {*}$values
      puts $channel [format "%-8s %-4s %-8s %20s   %s   %s" $clock $kind central "" [spread $values] \
                       [spread [arrivals [clock_sinks $central_net] $kind]]]
      if {$clock eq "core_clk"} {
        set enables [arrivals [lmap lane $::lanes {[branch_enable_register $lane] findITerm CLK}] $kind]
        set top [arrivals [top_core_registers] $kind]
        set all [concat $top $enables]
        puts $channel [format "%-8s %-4s enables %s" $clock $kind [join [lmap value $enables {format %.1f $value}]]]
        puts $channel [format "%-8s %-4s top registers %.1f to %.1f, with the enables %.1f to %.1f, within the top %.1f ps" \
                         $clock $kind [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top] \
                         [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
                         [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
      }
      puts $channel [format "%-8s %-4s taps within %.1f ps, across partitions %.1f ps, insertion up to %.1f ps" $clock $kind \
                       [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}] \
                       [expr {[tcl::mathfunc::max {*}$across] - [tcl::mathfunc::min {*}$across]}] \
                       [tcl::mathfunc::max {*}$across]]
    }
  }
  close $channel
  unset_case_analysis [get_ports scan_mode]
}

proc crossbar_source_registers {} {
  return [get_cells {g_deskew*.u_deskew.source_data* g_deskew*.u_deskew.source_valid*}]
}

proc crossbar_source_nets {} {
  return [get_nets -of_objects [get_pins -of_objects [crossbar_source_registers] -filter "direction == output"]]
}

# The crossbar's source registers and the cone behind them up to the destination registers:
# wire by layer, the slowest edge against its limit, and where the repeaters stand.
proc report_crossbar {file {routes -global_route}} {
  set sources [crossbar_source_registers]
  set outputs [get_pins -of_objects $sources -filter "direction == output"]
  set cone [get_fanout -from $outputs -pin_levels 40]
  set nets [lsort -unique [lmap pin $cone {get_full_name [get_nets -of_objects $pin]}]]
  set channel [open $file w]
  puts $channel "crossbar: [llength $sources] source registers, [llength $nets] nets up to the destination registers"

  set worst 0.0
  set worst_pin ""
  set names {}
  foreach pin $cone {
    set slew [get_property $pin slew_max]
    dict set names [get_full_name $pin] 1
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  with_output_to_variable violators {report_check_types -max_slew -max_capacitance -violators}
  set over 0
  foreach line [split $violators \n] {
    if {[string match *VIOLATED* $line] && [dict exists $names [lindex $line 0]]} {
      incr over
    }
  }
  puts $channel [format "slowest edge %.1f ps at %s; pins over their slew or capacitance limit: %d" $worst $worst_pin $over]

  set block [ord::get_db_block]
  set repeaters {}
  foreach pin $cone {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(BUF|INV)} [get_property $cell ref_name]]} {
      dict set repeaters [get_full_name $cell] 1
    }
  }
  set columns {}
  foreach name [dict keys $repeaters] {
    set inst [$block findInst [string map {\[ \\[ \] \\]} $name]]
    if {$inst ne "NULL"} {
      lappend columns [expr {[lindex [$inst getOrigin] 0] / 1000.0}]
    }
  }
  puts $channel "buffers and inverters of the cone by the lane they stand over: [llength $columns]"
  set bounds {}
  foreach lane $::lanes {
    lappend bounds [expr {[lindex [[$block findInst u_lane$lane] getOrigin] 0] / 1000.0}]
  }
  lappend bounds [expr {[[$block getDieArea] xMax] / 1000.0}]
  foreach lane $::lanes {
    set low [expr {$lane == 0 ? 0.0 : [lindex $bounds $lane]}]
    set high [lindex $bounds $lane+1]
    set count 0
    foreach x $columns {
      if {$x >= $low && $x < $high} {
        incr count
      }
    }
    puts $channel [format "  lane %d, x %5.1f to %5.1f um: %d" $lane $low $high $count]
  }
  close $channel
  report_wire_length -net $nets $routes -verbose -file $file.nets
}

# Delay through each port buffer and its wires, port to lane pin or lane pin to port, rising and
# falling, late at the slow corner and early at the fast one: the lanes' PHY budgets are the
# block's plus the largest late delay.
proc report_port_buffers {file} {
  set block [ord::get_db_block]
  set channel [open $file w]
  puts $channel [format "%-10s %6s %10s %10s %10s %10s" ports count late_max late_mean early_min early_mean]
  foreach {kind pattern} {receive rx_data_* clock rx_clk_* transmit {tx_data_* tx_idle_*}} {
    set late {}
    set early {}
    foreach port [get_ports $pattern] {
      set bterm [$block findBTerm [get_name $port]]
      set inst ""
      foreach iterm [[$bterm getNet] getITerms] {
        if {[string match port_buffer_* [[$iterm getInst] getName]]} {
          set inst [$iterm getInst]
        }
      }
      if {$inst eq ""} {
        error "[get_name $port] has no port buffer"
      }
      set lane_pin ""
      set buffer_pin [$inst findITerm [expr {[get_property $port direction] eq "input" ? "Y" : "A"}]]
      foreach iterm [[$buffer_pin getNet] getITerms] {
        if {[$iterm getInst] ne $inst} {
          set lane_pin [iterm_pin $iterm]
        }
      }
      foreach {list_name kind_name} {late max early min} {
        foreach edge {rise fall} {
          set at_port [get_property $port arrival_${kind_name}_$edge]
          set at_lane [get_property $lane_pin arrival_${kind_name}_$edge]
          lappend $list_name [expr {abs($at_lane - $at_port)}]
        }
      }
    }
    puts $channel [format "%-10s %6d %10.1f %10.1f %10.1f %10.1f" $kind [llength [get_ports $pattern]] \
                     [tcl::mathfunc::max {*}$late] [mean $late] [tcl::mathfunc::min {*}$early] [mean $early]]
  }
  close $channel
}

# the enable path of each branch gate, from its padded register to the gate's clock-gating check,
# setup at the slow corner and hold at the fast one, with scan_mode at 0
proc report_branch_gates {file} {
  set_case_analysis 0 [get_ports scan_mode]
  set channel [open $file w]
  puts $channel [format "%-6s %12s %12s" lane setup_slow hold_fast]
  foreach lane $::lanes {
    set pin [get_pins "g_branch\\\[$lane\\\].u_core_branch.u_gate.u_icg/ENA"]
    set row [list $lane]
    foreach {delay scene} {max slow min fast} {
      set paths [find_timing_paths -to $pin -path_delay $delay -scenes $scene]
      if {[llength $paths] == 0} {
        error "no timed enable path into $lane's branch gate"
      }
      lappend row [format %.1f [get_property [lindex $paths 0] slack]]
    }
    puts $channel [format "%-6s %12s %12s" {*}$row]
  }
  close $channel
  unset_case_analysis [get_ports scan_mode]
}
