set repo_dir [file normalize [file join [file dirname [info script]] ..]]
set flow_dir $repo_dir/flow
set platform_dir [file normalize $::env(FLOW_HOME)/platforms/asap7]

set flow_threads 4
if {[info exists ::env(FLOW_THREADS)]} {
  set flow_threads $::env(FLOW_THREADS)
}
set_thread_count $flow_threads

# platform files
proc platform_file {pattern} {
  set found [lsort [glob -nocomplain -directory $::platform_dir {*}$pattern]]
  if {[llength $found] != 1} {
    error "expected one platform file for $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

set tech_lef [platform_file lef/asap7_tech_1x_*.lef]
set sram_lef [platform_file lef/fakeregfile_32x46.lef]
set sram_liberty [platform_file lib/NLDM/fakeregfile_32x46.lib]
set rc_script [platform_file setRC.tcl]
set tracks_script [platform_file openRoad/make_tracks.tcl]

# slow corner unless a view of another corner is written
set corner SS
if {[info exists ::env(FLOW_CORNER)]} {
  set corner $::env(FLOW_CORNER)
}

# LVT first, as in synthesis, so that taps, fill and hold buffers come from it
set flavours {L R SL}
set cell_lefs {}
foreach flavour $flavours {
  lappend cell_lefs [platform_file lef/asap7sc7p5t_28_${flavour}_1x_*.lef]
}

proc corner_liberty {tag} {
  set files {}
  foreach flavour $::flavours {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      # the kit holds a second, later SIMPLE RVT FF table; the platform's own list takes the first
      set found [lsort [glob -directory $::platform_dir lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${tag}_nldm_*.lib*]]
      lappend files [lindex $found 0]
    }
  }
  return $files
}
set cell_liberty [corner_liberty $corner]

# corners of the stages from the clock tree on, each repaired and reported on its own
array set corner_tags {slow SS typical TT fast FF}
set flow_corners {slow fast}

set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}

# floorplan rules shared by both levels
set row_height 0.270
set site_width 0.054
# Share of the core that the synthesized cells with scan take. Routing adds taps, the clock tree
# and repair: with the repair of the present flow 52.8% gave 56.75% routed, so
# 0.528 x 58 / 56.75 = 0.540 gives the 58% routed target of the plan (Utilization).
set lane_utilization 0.540
set lane_margin 1.08
set lane_count 8
set channel_width 4.0
set band_height 24.0
set top_aspect 2.5
# eight rows, and a whole number of M4 tracks, so that the lanes' pins stay on the top's tracks
set top_south_margin 2.16
set top_side_margin 4.5
set place_density 0.60
# Hold repair aims 10 ps past the check. The routed lane's hold at FF read within 1 ps of sign-off's,
# so a wider margin only pads the chains, and the ports carry their own hold budgets.
set lane_hold_margin 10

# routing layers
set lane_max_layer M5
set top_max_layer M7
set min_layer M2
set clock_min_layer M4

# scan
set scan_chains 4
set scan_first_chain 0
set scan_chain_limit 1500
set scan_lockup_master DLLx1_ASAP7_75t_L
set scan_buffer_master BUFx4f_ASAP7_75t_L
set scan_buffer_fanout 24
# The lane's enable is static in both signed-off modes, so its tree is sized for slew and load alone.
set lane_scan_buffer_fanout 48
set sync_first_stage {*.stage\[0\]*}

# instance names as written in the netlist, without the escapes that the database adds
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc read_platform {{macro_lefs {}} {macro_liberty {}} {corners {}}} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
  if {$corners eq ""} {
    foreach liberty [concat $::cell_liberty $macro_liberty] {
      read_liberty $liberty
    }
    return
  }

  # with several corners the macros' views are given as {corner file ...}
  define_corners {*}$corners
  foreach name $corners {
    foreach liberty [corner_liberty $::corner_tags($name)] {
      read_liberty -corner $name $liberty
    }
    foreach {macro_corner liberty} $macro_liberty {
      if {$macro_corner eq $name} {
        read_liberty -corner $name $liberty
      }
    }
  }
}

# a constraint that finds no object stops the flow, as the timer only warns of it
proc read_constraints {sdc {log ""}} {
  if {$log eq ""} {
    read_sdc $sdc
  } else {
    log_begin $log
    read_sdc $sdc
    log_end
    set channel [open $log]
    set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*(not found|does nothing)} [read $channel]]
    close $channel
    if {$unmatched > 0} {
      error "$unmatched constraints in $sdc match nothing, see $log"
    }
  }
  source $::rc_script
  set_dont_use $::dont_use
}

# a stage behind the clock tree, at both corners, with the port budgets on the tree's arrivals
proc read_clocked_stage {odb sdc log {macro_lefs {}} {macro_liberty {}}} {
  read_platform $macro_lefs $macro_liberty $::flow_corners
  read_db $odb
  set ::clock_tree_built 1
  read_constraints $sdc $log
  chain_exceptions
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer M5
}

proc save_stage {directory name} {
  file mkdir $directory
  write_db $directory/$name.odb
  write_def $directory/$name.def
}

# worst and total slack of each clock's own path group, at each corner given
proc report_clock_slack {file {corners {}}} {
  set channel [open $file w]
  puts $channel [format "%-8s %-12s %10s %10s %10s %10s" corner clock setup_wns setup_tns hold_wns hold_tns]
  if {$corners eq ""} {
    set corners [list {}]
  }
  foreach corner $corners {
    set scene_option [expr {$corner eq "" ? {} : [list -scenes $corner]}]
    # the last row takes every path group, exceptions and asynchronous checks too
    foreach clock [concat [lsort [lmap item [all_clocks] {get_name $item}]] all] {
      set row [list [expr {$corner eq "" ? "-" : $corner}] $clock]
      set group_option [expr {$clock eq "all" ? {} : [list -path_group $clock]}]
      foreach delay {max min} {
        set worst ""
        set total 0.0
        foreach path [find_timing_paths {*}$group_option -path_delay $delay {*}$scene_option \
                        -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
          set slack [get_property $path slack]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
          if {$slack < 0} {
            set total [expr {$total + $slack}]
          }
        }
        if {$worst eq ""} {
          lappend row - -
        } else {
          lappend row [format %.1f $worst] [format %.1f $total]
        }
      }
      puts $channel [format "%-8s %-12s %10s %10s %10s %10s" {*}$row]
    }
  }
  close $channel
}

# Insertion of each clock's rising tree at each corner, its skew (the spread of the arrivals at
# the registers, with derates and without common path credit) and the slowest clock pin edge.
proc report_clocks {file corners} {
  set channel [open $file w]
  puts $channel [format "%-8s %-12s %12s %12s %10s %10s" corner clock latency_min latency_max skew pin_slew]
  foreach corner $corners {
    with_output_to_variable text [list report_clock_latency -corner $corner]
    set clock ""
    set section ""
    set latency {}
    foreach line [split $text \n] {
      if {[regexp {^Clock (\S+)} $line -> clock]} {
        set section ""
      } elseif {[regexp {^(rise|fall) -> } $line -> section]} {
      } elseif {$section eq "rise" && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$} $line -> low high]} {
        dict set latency $clock [list $low $high]
      }
    }
    foreach clock [lsort [dict keys $latency]] {
      set slew 0.0
      foreach pin [all_registers -clock $clock -clock_pins] {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
      }
      lassign [dict get $latency $clock] low high
      puts $channel [format "%-8s %-12s %12.1f %12.1f %10.1f %10.1f" $corner $clock $low $high [expr {$high - $low}] $slew]
    }
  }
  close $channel
}

# Shift runs on scan_clk alone. The flow leaves scan_en free so that shift paths get hold repair,
# which would also time every tree crossing of a chain on the functional clocks: those are false.
# The exception is made again after every reading of the constraints.
proc chain_exceptions {} {
  set functional_clocks [lsearch -all -inline -not [lmap clock [all_clocks] {get_name $clock}] scan_clk]
  set_false_path -from [get_clocks $functional_clocks] \
    -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == SI"]
}

proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
}

# stop on a supply pin left open or tied to the wrong kind of net
proc check_supplies {} {
  set faults 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [$iterm getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        if {$faults < 20} {
          set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
          puts "supply fault: [$inst getName]/[[$iterm getMTerm] getName] ($kind) on $net_name"
        }
        incr faults
      }
    }
  }
  if {$faults > 0} {
    error "$faults supply pins are not on their supply nets"
  }
}

# stop on a block that is movable, turned, off the die or the grid, or covered by another cell
proc check_macros {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set x_step [expr {round($::site_width * $dbu)}]
  set y_step [expr {round($::row_height * $dbu)}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }

  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ne "R0"} {
      lappend faults "$name is turned [$inst getOrient]"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend faults "$name reaches past the die"
    }
    if {[$box xMin] % $x_step != 0 || [$box yMin] % $y_step != 0} {
      lappend faults "$name is off the site grid at ([$box xMin], [$box yMin])"
    }
  }

  # overlaps among blocks, and standard cells over a block
  for {set first 0} {$first < [llength $macros]} {incr first} {
    set box [[lindex $macros $first] getBBox]
    foreach inst [$block getInsts] {
      if {$inst eq [lindex $macros $first] || ![$inst isPlaced]} {
        continue
      }
      set is_block [[$inst getMaster] isBlock]
      if {$is_block && [lsearch -exact [lrange $macros 0 $first] $inst] >= 0} {
        continue
      }
      set other [$inst getBBox]
      if {[$other xMin] < [$box xMax] && [$other xMax] > [$box xMin] && [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} {
        lappend faults "[$inst getName] overlaps [[lindex $macros $first] getName]"
      }
    }
  }

  foreach fault [lrange $faults 0 19] {
    puts "macro fault: $fault"
  }
  if {[llength $faults] > 0} {
    error "[llength $faults] macro placement faults"
  }
  puts "macros: [llength $macros] placed legally"
}

proc check_constraints {file {allowed {}}} {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops > $file
  set channel [open $file]
  set gaps 0
  foreach line [split [read $channel] \n] {
    if {![string match "Warning*" $line] && [string trim $line] ne ""} {
      set known 0
      foreach pattern $allowed {
        if {[string match $pattern [string trim $line]]} {
          set known 1
        }
      }
      if {!$known} {
        incr gaps
      }
    }
  }
  close $channel
  if {$gaps > 0} {
    error "$gaps constraint gaps, see $file"
  }
}
