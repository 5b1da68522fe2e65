set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the root of a flop's clock tree: the first cell behind its clock pin that is no buffer, inverter or gate
proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
}

proc place_new {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# flops by clock tree, each tree in a serpentine over bands of rows
set band [expr {int(8 * $row_height * $dbu)}]
set trees [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [inst_centre $inst] x y
  set row [expr {$y / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  dict lappend trees [clock_root $inst] [list $row $key $inst]
}
set order {}
foreach root [lsort [dict keys $trees]] {
  set sorted [lsort -integer -index 1 [dict get $trees $root]]
  foreach item [lsort -integer -index 0 $sorted] {
    lappend order [list [lindex $item 2] $root]
  }
}
set flop_count [llength $order]

# chains of equal length, cut from the sequence; a lockup latch where a chain changes tree
set lockup [$db findMaster $scan_lockup_master]
set port_buffer [$db findMaster BUFx2_ASAP7_75t_L]
set latches 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chains}]
  set last [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
  if {$last - $first + 1 > $scan_chain_limit} {
    puts "scan stitch: chain $chain holds [expr {$last - $first + 1}] flops, over $scan_chain_limit"
  }

  set port [expr {$scan_first_chain + $chain}]
  set source_net [[$block findBTerm "scan_in\[$port\]"] getNet]
  set previous_root ""
  set previous_flop NULL
  foreach item [lrange $order $first $last] {
    lassign $item flop root
    if {$previous_root ne "" && $root ne $previous_root} {
      set latch [odb::dbInst_create $block $lockup scan_lockup_${chain}_$latches]
      set latch_net [odb::dbNet_create $block scan_lockup_${chain}_${latches}_q]
      [$latch findITerm D] connect $source_net
      [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      lassign [inst_centre $flop] x y
      place_new $latch $x $y
      set source_net $latch_net
      incr latches
    }
    [$flop findITerm SI] connect $source_net
    set source_net [[$flop findITerm QN] getNet]
    if {$source_net eq "NULL"} {
      set source_net [odb::dbNet_create $block scan_chain_${chain}_[$flop getId]]
      [$flop findITerm QN] connect $source_net
    }
    set previous_root $root
    set previous_flop $flop
  }

  # the chain's end replaces whatever held the scan output low
  set out_net [[$block findBTerm "scan_out\[$port\]"] getNet]
  set old_driver [net_driver $out_net]
  if {$old_driver ne "NULL"} {
    set old_inst [$old_driver getInst]
    set tied {}
    foreach iterm [$old_inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend tied [$iterm getNet]
      }
    }
    odb::dbInst_destroy $old_inst
    foreach net $tied {
      if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set tie [[lindex [$net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
      }
    }
  }
  set out_buffer [odb::dbInst_create $block $port_buffer scan_out_buffer_$chain]
  [$out_buffer findITerm A] connect $source_net
  [$out_buffer findITerm Y] connect $out_net
  lassign [inst_centre $previous_flop] x y
  place_new $out_buffer $x $y
}

# scan enable: a buffer tree over clusters of nearby flops, split along the longer side
proc split_pins {pins} {
  set keyed {}
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [inst_centre [$pin getInst]] x y
    lappend keyed [list $x $y $pin]
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted {}
  foreach item [lsort -integer -index [expr {$width > $height ? 0 : 1}] $keyed] {
    lappend sorted [lindex $item 2]
  }
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

proc clusters {pins} {
  if {[llength $pins] <= $::scan_buffer_fanout} {
    return [list $pins]
  }
  lassign [split_pins $pins] low high
  return [concat [clusters $low] [clusters $high]]
}

proc buffer_level {pins} {
  global block db scan_buffer_master scan_buffer_fanout tree_buffers
  if {[llength $pins] <= $scan_buffer_fanout} {
    return $pins
  }
  set inputs {}
  foreach group [clusters $pins] {
    set name scan_enable_buffer_$tree_buffers
    set buffer [odb::dbInst_create $block [$db findMaster $scan_buffer_master] $name]
    set net [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach pin $group {
      $pin connect $net
      lassign [inst_centre [$pin getInst]] px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
    place_new $buffer [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    lappend inputs [$buffer findITerm A]
    incr tree_buffers
  }
  return [buffer_level $inputs]
}

set tree_buffers 0
set enable_pins {}
foreach item $order {
  lappend enable_pins [[lindex $item 0] findITerm SE]
}
set enable_net [[$block findBTerm scan_en] getNet]
foreach root_input [buffer_level $enable_pins] {
  $root_input connect $enable_net
}

puts "scan stitch: $flop_count flops in $scan_chains chains over [dict size $trees] clock trees,\
      $latches lockup latches, $tree_buffers scan enable buffers"

chain_exceptions
