# steps of the ECO run, the ones before the first step being skipped
proc eco_step {name} {
  return [expr {[lsearch -exact $::steps $name] >= [lsearch -exact $::steps $::first_step]}]
}

# Each saved database holds no wires on the nets changed so far, so that a run started from
# it finds them again as nets without wires.
proc save_eco_step {number name} {
  destroy_changed_wires
  write_db $::out_dir/eco_${number}_$name.odb
}

# a cell or port of the database by its name in the netlist
proc db_name {name} {
  return [string map {\[ \\\[ \] \\\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "no cell $name in the database"
  }
  return $inst
}

proc find_port {name} {
  set bterm [$::block findBTerm [db_name $name]]
  if {$bterm eq "NULL"} {
    set bterm [$::block findBTerm $name]
  }
  if {$bterm eq "NULL"} {
    error "no port $name in the database"
  }
  return $bterm
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc signal_iterms {inst} {
  return [lsearch -all -inline -not -regexp [lmap iterm [$inst getITerms] {
    expr {[$iterm getSigType] in {POWER GROUND} ? "-" : $iterm}
  }] {^-$}]
}

# cells of the frozen database, with their master and place, for the report and for restarts
proc write_frozen_cells {file} {
  set channel [open $file w]
  foreach inst [$::block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    puts $channel [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getPlacementStatus] [$inst isDoNotTouch]]
  }
  close $channel
}

proc read_frozen_cells {file} {
  set ::frozen_cells [dict create]
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[llength $line] == 6} {
      dict set ::frozen_cells [lindex $line 0] [lrange $line 1 end]
    }
  }
  close $channel
}

proc is_frozen {inst} {
  return [dict exists $::frozen_cells [$inst getName]]
}

# nets whose pins change, rerouted at the end
set changed_nets [dict create]
proc note_changed {net} {
  if {$net ne "NULL"} {
    dict set ::changed_nets [$net getName] 1
  }
}

# A net that lost its wire in an earlier run gets a pin reconnected, which the incremental
# global route counts as a change.
proc mark_unrouted_nets {} {
  set count 0
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] + [llength [$net getBTerms]] < 2 || [llength $iterms] == 0} {
      continue
    }
    set iterm [lindex $iterms 0]
    $iterm disconnect
    $iterm connect $net
    note_changed $net
    incr count
  }
  puts "eco: $count nets without wires given to the global route again"
}

# the net of a source in the edit list: an output pin of a cell, or a port behind its buffer
proc source_net {source} {
  lassign $source kind name pin
  if {$kind eq "port"} {
    set net [[find_port $name] getNet]
    while {[llength [$net getITerms]] == 1} {
      set inst [[lindex [$net getITerms] 0] getInst]
      if {![string match port_buffer_* [$inst getName]]} {
        break
      }
      set net [[$inst findITerm Y] getNet]
    }
    return $net
  }
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$name has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [new_net_name]]
    $iterm connect $net
  }
  return $net
}

set net_count 0
proc new_net_name {} {
  while {[$::block findNet $::eco_prefix[incr ::net_count]] ne "NULL"} {}
  return $::eco_prefix$::net_count
}

# the pin that an output port's cone ends on, ahead of the port's buffers
proc output_root {port} {
  set bterm [find_port $port]
  set net [$bterm getNet]
  set root $bterm
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver [$net getFirstOutput]
    if {![is_buffer [$driver getInst]]} {
      break
    }
    set root [[$driver getInst] findITerm A]
    set net [$root getNet]
  }
  return $root
}

# Port buffers and the nets of fixed cells are dont_touch, and the database refuses to change
# their pins. The flag is lifted for the change alone and put back on all but the old net.
proc reconnect {terminal net} {
  set old [$terminal getNet]
  if {$old eq $net} {
    return
  }
  set held {}
  set objects [list $net $old]
  if {![catch {$terminal getMTerm}]} {
    lappend objects [$terminal getInst]
  }
  foreach object $objects {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    $terminal disconnect
    lappend ::sweep_nets [$old getName]
    note_changed $old
  }
  $terminal connect $net
  note_changed $net
  foreach object $held {
    if {$object ne $old} {
      $object setDoNotTouch 1
    }
  }
}

# Cells and registers first, with a net on each output, then every connection. Clock pins and
# removed registers come in later steps.
set sweep_nets {}
proc apply_edits {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set counts [dict create register 0 cell 0 connect 0 output 0 open 0 clock 0 remove 0]
  foreach line $lines {
    if {[llength $line] == 0} {
      continue
    }
    set kind [lindex $line 0]
    dict incr counts $kind
    switch -- $kind {
      register - cell {
        set master [[ord::get_db] findMaster [lindex $line 2]]
        if {$master eq "NULL"} {
          error "no master [lindex $line 2]"
        }
        set inst [odb::dbInst_create $::block $master [db_name [lindex $line 1]]]
        if {$kind eq "cell"} {
          set net [odb::dbNet_create $::block [new_net_name]]
          [$inst findITerm [lindex $line 3]] connect $net
        }
      }
      connect {
        set iterm [[find_inst [lindex $line 1]] findITerm [lindex $line 2]]
        reconnect $iterm [source_net [lrange $line 3 end]]
      }
      output {
        reconnect [output_root [lindex $line 1]] [source_net [lrange $line 2 end]]
      }
      open {
        set iterm [[find_inst [lindex $line 1]] findITerm [lindex $line 2]]
        lappend ::sweep_nets [[$iterm getNet] getName]
        note_changed [$iterm getNet]
        $iterm disconnect
      }
      clock {
      }
      remove {
      }
      default {
        error "unknown edit '$line'"
      }
    }
  }
  puts "eco: edits [dict get $counts register] registers, [dict get $counts cell] cells,\
    [expr {[dict get $counts connect] + [dict get $counts output] + [dict get $counts open]}] connections and roots,\
    [dict get $counts clock] clock pins, [dict get $counts remove] registers removed"
}

# Registers that the new netlist lacks go once their cones' old gates are swept.
proc remove_registers {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set registers {}
  foreach line $lines {
    if {[lindex $line 0] eq "remove"} {
      lappend registers [find_inst [lindex $line 1]]
    }
  }

  # their data inputs first, since they may feed one another
  foreach inst $registers {
    set iterm [$inst findITerm D]
    if {[$iterm getNet] ne "NULL"} {
      lappend ::sweep_nets [[$iterm getNet] getName]
      note_changed [$iterm getNet]
      $iterm disconnect
    }
  }
  sweep_dead_cells
  foreach inst $registers {
    remove_register $inst
  }
}

# A removed scan register hands its scan input to whatever its output fed in the chain.
set chain_bridges 0
proc remove_register {inst} {
  set input [$inst findITerm SI]
  set output [$inst findITerm QN]
  if {$input ne "NULL" && [$input getNet] ne "NULL" && [$output getNet] ne "NULL"} {
    set chain_net [$input getNet]
    foreach iterm [[$output getNet] getITerms] {
      if {$iterm eq $output} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$pin ni {SI D} && ![is_buffer [$iterm getInst]]} {
        error "[$inst getName] still drives [[$iterm getInst] getName]/$pin"
      }
      reconnect $iterm $chain_net
    }
    foreach bterm [[$output getNet] getBTerms] {
      reconnect $bterm $chain_net
    }
    incr ::chain_bridges
  }
  foreach iterm [signal_iterms $inst] {
    if {[$iterm getNet] ne "NULL"} {
      lappend ::sweep_nets [[$iterm getNet] getName]
      note_changed [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
}

# Gates left without loads go, back through their inputs. Blocks, registers, fixed cells and
# the clock trees stay.
proc sweep_dead_cells {} {
  set removed 0
  set nets $::sweep_nets
  while {[llength $nets] > 0} {
    set nets [lassign $nets name]
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getBTerms]] > 0 || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      continue
    }
    if {$driver eq ""} {
      dict unset ::changed_nets [$net getName]
      odb::dbNet_destroy $net
      continue
    }
    set master [$driver getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|DLL|DHL|ICG)} [$master getName]]
        || [$driver getPlacementStatus] in {FIRM FIXED} || [$driver isDoNotTouch]} {
      continue
    }
    set outputs {}
    set live 0
    foreach iterm [signal_iterms $driver] {
      set other [$iterm getNet]
      if {![$iterm isOutputSignal] || $other eq "NULL"} {
        continue
      }
      lappend outputs $other
      if {[llength [$other getBTerms]] > 0 || [llength [$other getITerms]] > 1} {
        set live 1
      }
    }
    if {$live} {
      continue
    }
    foreach iterm [signal_iterms $driver] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getNet] getName]
        note_changed [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach output $outputs {
      dict unset ::changed_nets [$output getName]
      odb::dbNet_destroy $output
    }
    incr removed
  }
  puts "eco: $removed cells without loads removed, $::chain_bridges scan chain places closed"
}

# A new cell starts at the mean of the placed cells it connects to, new cells that are placed
# already counting too, so that a cone grows out from its frozen ends.
proc set_start_locations {} {
  set waiting {}
  foreach inst [$::block getInsts] {
    if {![is_frozen $inst] && ![$inst isPlaced]} {
      lappend waiting $inst
    }
  }
  set placed_now [dict create]
  while {[llength $waiting] > 0} {
    set still {}
    set progress 0
    foreach inst $waiting {
      set xs {}
      set ys {}
      foreach iterm [signal_iterms $inst] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst || !([is_frozen $other_inst] || [dict exists $placed_now $other_inst])} {
            continue
          }
          lassign [$other_inst getLocation] x y
          lappend xs $x
          lappend ys $y
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          lappend xs [$box xMin]
          lappend ys [$box yMin]
        }
      }
      if {[llength $xs] == 0} {
        lappend still $inst
        continue
      }
      place_clock_cell $inst [expr {[mean $xs] / $::dbu}] [expr {[mean $ys] / $::dbu}]
      dict set placed_now $inst 1
      set progress 1
    }
    if {!$progress} {
      error "[llength $still] new cells connect to nothing placed, such as [[lindex $still 0] getName]"
    }
    set waiting $still
  }
  puts "eco: [dict size $placed_now] new cells given start places"
}

# From their start places the new cells are moved, a pass at a time, to the mean of the
# other pins on each of their nets, each net counting once, until a pass moves them less than
# a micron in all. Nets of more than 24 pins are left out, since their pins spread over the
# band and would pull a cone away from its ends.
proc relax_new_cells {sram_halo side_reach {most_passes 200}} {
  set positions [dict create]
  set cell_nets [dict create]
  set net_fixed [dict create]
  set net_members [dict create]
  set net_fixed_xs [dict create]
  foreach inst [$::block getInsts] {
    if {[is_frozen $inst]} {
      continue
    }
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    dict set positions $inst [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
    set nets {}
    foreach iterm [signal_iterms $inst] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net isSpecial]} {
        continue
      }
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 24} {
        continue
      }
      lappend nets $net
      if {![dict exists $net_fixed $net]} {
        set sum_x 0
        set sum_y 0
        set count 0
        set members {}
        set fixed_xs {}
        foreach other [$net getITerms] {
          if {[is_frozen [$other getInst]]} {
            lassign [iterm_xy $other] pin_x pin_y
            lappend fixed_xs $pin_x
            set sum_x [expr {$sum_x + $pin_x}]
            set sum_y [expr {$sum_y + $pin_y}]
            incr count
          } else {
            lappend members [$other getInst]
          }
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          lappend fixed_xs [expr {([$box xMin] + [$box xMax]) / 2}]
          set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
          set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
          incr count
        }
        dict set net_fixed $net [list $sum_x $sum_y $count]
        dict set net_fixed_xs $net $fixed_xs
        dict set net_members $net $members
      }
    }
    dict set cell_nets $inst $nets
  }

  set shift $::dbu
  for {set pass 0} {$pass < $most_passes && $shift >= $::dbu} {incr pass} {
    set shift 0
    dict for {inst nets} $cell_nets {
      set sum_x 0.0
      set sum_y 0.0
      set weight 0
      foreach net $nets {
        lassign [dict get $net_fixed $net] net_x net_y count
        foreach member [dict get $net_members $net] {
          if {$member ne $inst} {
            lassign [dict get $positions $member] member_x member_y
            set net_x [expr {$net_x + $member_x}]
            set net_y [expr {$net_y + $member_y}]
            incr count
          }
        }
        if {$count > 0} {
          set sum_x [expr {$sum_x + double($net_x) / $count}]
          set sum_y [expr {$sum_y + double($net_y) / $count}]
          incr weight
        }
      }
      if {$weight > 0} {
        lassign [dict get $positions $inst] old_x old_y
        set new_x [expr {$sum_x / $weight}]
        set new_y [expr {$sum_y / $weight}]
        set shift [expr {$shift + abs($new_x - $old_x) + abs($new_y - $old_y)}]
        dict set positions $inst [list $new_x $new_y]
      }
    }
  }

  # Wires that pass an SRAM have only the narrow rows above and below it and the layer over it,
  # and the link controllers sit beside the middle SRAMs. A new cell within reach of an SRAM
  # therefore goes to the side of it that leaves fewer of its nets passing it, and a cell that
  # lands on the SRAM, or in the rows above and below, goes to that side.
  set halo [expr {round($sram_halo * $::dbu)}]
  set reach [expr {round($side_reach * $::dbu)}]
  set flipped 0
  foreach sram [$::block getInsts] {
    if {[[$sram getMaster] getName] ne "fakeregfile_32x46"} {
      continue
    }
    set box [$sram getBBox]
    set left [expr {[$box xMin] - $halo}]
    set right [expr {[$box xMax] + $halo}]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]

    set sides [dict create]
    dict for {inst position} $positions {
      dict set sides $inst [expr {[lindex $position 0] < $middle ? 0 : 1}]
    }
    set candidates {}
    dict for {inst position} $positions {
      lassign $position x y
      if {$x > $left - $reach && $x < $right + $reach && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
        lappend candidates $inst
      }
    }
    set counts [dict create]
    foreach inst $candidates {
      foreach net [dict get $cell_nets $inst] {
        if {[dict exists $counts $net]} {
          continue
        }
        set west 0
        set east 0
        foreach pin_x [dict get $net_fixed_xs $net] {
          if {$pin_x < $middle} {
            incr west
          } else {
            incr east
          }
        }
        foreach member [dict get $net_members $net] {
          if {[dict get $sides $member]} {
            incr east
          } else {
            incr west
          }
        }
        dict set counts $net [list $west $east]
      }
    }
    set moved {}
    for {set round 0} {$round < 20} {incr round} {
      set changes 0
      foreach inst $candidates {
        set side [dict get $sides $inst]
        set gain 0
        foreach net [dict get $cell_nets $inst] {
          set same [lindex [dict get $counts $net] $side]
          set other [lindex [dict get $counts $net] [expr {1 - $side}]]
          if {$other > 0 && $same == 1} {
            incr gain
          } elseif {$other == 0 && $same > 1} {
            incr gain -1
          }
        }
        if {$gain <= 0} {
          continue
        }
        foreach net [dict get $cell_nets $inst] {
          lassign [dict get $counts $net] west east
          if {$side} {
            dict set counts $net [list [incr west] [incr east -1]]
          } else {
            dict set counts $net [list [incr west -1] [incr east]]
          }
        }
        dict set sides $inst [expr {1 - $side}]
        lappend moved $inst
        incr changes
      }
      if {$changes == 0} {
        break
      }
    }
    foreach inst [lsort -unique $moved] {
      lassign [dict get $positions $inst] x y
      set width [[$inst getMaster] getWidth]
      if {[dict get $sides $inst] && $x < $middle} {
        dict set positions $inst [list [expr {$right + max($width, $left - $x)}] $y]
        incr flipped
      } elseif {![dict get $sides $inst] && $x >= $middle} {
        dict set positions $inst [list [expr {$left - max($width, $x - $right)}] $y]
        incr flipped
      }
    }

    dict for {inst position} $positions {
      lassign $position x y
      if {$x > $left && $x < $right && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
        set width [[$inst getMaster] getWidth]
        set x [expr {$x - $left < $right - $x ? $left - $width : $right + $width}]
        dict set positions $inst [list $x $y]
      }
    }
  }

  dict for {inst position} $positions {
    set master [$inst getMaster]
    lassign $position x y
    place_clock_cell $inst [expr {($x - [$master getWidth] / 2) / $::dbu}] [expr {($y - [$master getHeight] / 2) / $::dbu}]
  }
  puts [format "eco: %d new cells relaxed in %d passes, the last moving them %.2f um in all, %d moved to the other side of an SRAM" \
    [dict size $positions] $pass [expr {$shift / $::dbu}] $flipped]
}

# Only cells that are not frozen move: the frozen ones are LOCKED for the legalizer and get
# their own status back after it.
proc place_new_cells {} {
  set held {}
  foreach inst [$::block getInsts] {
    if {[is_frozen $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach inst [$::block getInsts] {
    if {![is_frozen $inst]} {
      foreach iterm [signal_iterms $inst] {
        note_changed [$iterm getNet]
      }
    }
  }
}

# the leaf net of a tree whose frozen register lies nearest to a pin
proc nearest_register_leaf {root iterm} {
  lassign [iterm_xy $iterm] x y
  set best ""
  foreach sink [clock_sinks $root] {
    set inst [$sink getInst]
    if {![is_frozen $inst] || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      continue
    }
    lassign [iterm_xy $sink] sink_x sink_y
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set net [$sink getNet]
    }
  }
  if {$best eq ""} {
    error "no register on the tree of [$root getName] for [[$iterm getInst] getName]"
  }
  return $net
}

proc connect_new_clocks {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set leaves [dict create]
  foreach line $lines {
    if {[lindex $line 0] ne "clock"} {
      continue
    }
    set iterm [[find_inst [lindex $line 1]] findITerm [lindex $line 2]]
    set leaf [nearest_register_leaf [source_net [lrange $line 3 end]] $iterm]
    reconnect $iterm $leaf
    dict incr leaves [$leaf getName]
  }
  puts "eco: new registers joined [dict size $leaves] leaf nets of their trees"
}

# A frozen driver keeps its size, and many are of the smallest drive. Where a changed net of
# one reaches new loads far from it, a buffer beside the driver takes those loads, so that the
# repair can size and buffer their wire.
proc buffer_frozen_drivers {master reach} {
  set limit [expr {$reach * [$::block getDbUnitsPerMicron]}]
  set count 0
  foreach name [dict keys $::changed_nets] {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![is_frozen [$driver getInst]] || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    lassign [iterm_xy $driver] x y
    set far {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [is_frozen $inst] || ![regexp {^[A-Za-z0-9_]+$} [$inst getName]]} {
        continue
      }
      lassign [iterm_xy $iterm] load_x load_y
      if {abs($load_x - $x) + abs($load_y - $y) > $limit} {
        lappend far [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
    if {$far eq ""} {
      continue
    }
    set dbu [$::block getDbUnitsPerMicron]
    set buffer [insert_buffer -buffer_cell $master -load_pins [get_pins $far] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name eco_split -net_name eco_split]
    foreach iterm [signal_iterms [$::block findInst [get_full_name $buffer]]] {
      note_changed [$iterm getNet]
    }
    incr count
  }
  puts "eco: $count frozen drivers of changed nets buffered for new loads over $reach um away"
}

# Each new register becomes a scan flop of its drive and flavour, under its own name, and joins
# the chain just ahead of the nearest frozen scan flop on its clock leaf. The frozen flop's scan
# input, with any hold buffers on it, feeds the new flop, whose output feeds the frozen flop.
proc scan_new_registers {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set count 0
  foreach line $lines {
    if {[lindex $line 0] ne "register"} {
      continue
    }
    set inst [find_inst [lindex $line 1]]
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} {
      error "new register [$inst getName] is a $master, which has no scan twin here"
    }
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]

    # the nearest frozen scan flop in a chain on the same clock leaf
    set leaf [[$inst findITerm CLK] getNet]
    lassign [iterm_xy [$inst findITerm CLK]] x y
    set best ""
    foreach sink [$leaf getITerms] {
      set other [$sink getInst]
      if {![is_frozen $other] || ![string match SDF* [[$other getMaster] getName]]} {
        continue
      }
      set chain_net [[$other findITerm SI] getNet]
      if {$chain_net eq "NULL" || [[$other findITerm SE] getNet] eq "NULL"} {
        continue
      }
      lassign [iterm_xy $sink] sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set next $other
      }
    }
    if {$best eq ""} {
      error "no frozen scan flop on the clock leaf [$leaf getName] of [$inst getName]"
    }

    set name [$inst getName]
    set location [$inst getLocation]
    set nets [dict create]
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $::block $scan_master $name]
    $scan setLocation {*}$location
    $scan setPlacementStatus PLACED
    if {[dict get $nets QN] eq "NULL"} {
      dict set nets QN [odb::dbNet_create $::block [new_net_name]]
    }
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    set chain_net [[$next findITerm SI] getNet]
    reconnect [$next findITerm SI] [dict get $nets QN]
    [$scan findITerm SI] connect $chain_net
    [$scan findITerm SE] connect [[$next findITerm SE] getNet]
    note_changed $chain_net
    note_changed [[$next findITerm SE] getNet]
    incr count
  }
  puts "eco: $count new registers made scan flops and put in the chains"
}

# dont_touch on every frozen cell and on every net that the ECO leaves alone, for the repair.
# The frozen cells are also LOCKED, because the repair makes room for its buffers by moving
# the cells beside them.
proc hold_frozen {} {
  set ::held_cells {}
  set ::locked_cells {}
  set ::held_nets {}
  foreach inst [$::block getInsts] {
    if {![is_frozen $inst]} {
      continue
    }
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend ::held_cells $inst
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend ::locked_cells $inst
    }
  }
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} {
      continue
    }
    if {![dict exists $::changed_nets [$net getName]] || [$net getSigType] eq "CLOCK"} {
      $net setDoNotTouch 1
      lappend ::held_nets [$net getName]
    }
  }
  puts "eco: [llength $::held_cells] cells and [llength $::held_nets] nets held for the repair"
}

proc release_frozen {} {
  foreach inst $::held_cells {
    $inst setDoNotTouch 0
  }
  foreach inst $::locked_cells {
    $inst setPlacementStatus PLACED
  }
  foreach name $::held_nets {
    set net [$::block findNet $name]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
    }
  }
}

# Every net whose pins changed, or that touches a cell that is not frozen, loses its wires and
# is routed again. The list goes to the route and the report.
proc destroy_changed_wires {{file ""}} {
  foreach inst [$::block getInsts] {
    if {![is_frozen $inst]} {
      foreach iterm [signal_iterms $inst] {
        note_changed [$iterm getNet]
      }
    }
  }
  set names {}
  foreach name [lsort [dict keys $::changed_nets]] {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend names $name
  }
  if {$file ne ""} {
    set channel [open $file w]
    puts $channel [join $names \n]
    close $channel
    puts "eco: [llength $names] nets to route again"
  }
}

# the worst setup or hold slack of the rows of every path group in a slack report
proc worst_slack_in {file} {
  set channel [open $file]
  set worst ""
  foreach line [split [read $channel] \n] {
    if {[lindex $line 1] ne "all"} {
      continue
    }
    foreach value [list [lindex $line 2] [lindex $line 4]] {
      if {$value ne "-" && ($worst eq "" || $value < $worst)} {
        set worst $value
      }
    }
  }
  close $channel
  if {$worst eq ""} {
    error "no slack rows in $file"
  }
  return $worst
}

# cells added, removed, resized and moved against the frozen database
proc report_eco_cells {file} {
  set added 0
  set resized 0
  set moved 0
  set present [dict create]
  set added_by_master [dict create]
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP)} $master]} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $::frozen_cells $name]} {
      incr added
      dict incr added_by_master [regsub {x[0-9p]+f?_ASAP7_75t_(L|R|SL)$} $master ""]
      continue
    }
    dict set present $name 1
    lassign [dict get $::frozen_cells $name] frozen_master x y
    if {$frozen_master ne $master} {
      incr resized
    }
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y} {
      incr moved
    }
  }
  set removed [expr {[dict size $::frozen_cells] - [dict size $present]}]
  set channel [open $file w]
  puts $channel [format "%-14s %8s" cells count]
  puts $channel [format "%-14s %8d" added $added]
  puts $channel [format "%-14s %8d" removed $removed]
  puts $channel [format "%-14s %8d" resized $resized]
  puts $channel [format "%-14s %8d" moved $moved]
  puts $channel ""
  puts $channel [format "%-14s %8s" added_kind count]
  foreach kind [lsort [dict keys $added_by_master]] {
    puts $channel [format "%-14s %8d" $kind [dict get $added_by_master $kind]]
  }
  close $channel
}
