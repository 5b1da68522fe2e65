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
set cell_liberty {}
foreach flavour $flavours {
  lappend cell_lefs [platform_file lef/asap7sc7p5t_28_${flavour}_1x_*.lef]
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    # the kit holds a second, later SIMPLE RVT FF table; the platform's own list takes the first
    set found [lsort [glob -directory $platform_dir lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_*.lib*]]
    lappend cell_liberty [lindex $found 0]
  }
}

set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}

# floorplan rules shared by both levels
set row_height 0.270
set site_width 0.054
set lane_utilization 0.51
set lane_margin 1.08
set lane_count 8
set channel_width 4.0
set band_height 24.0
set top_aspect 2.5
# eight rows, and a whole number of M4 tracks, so that the lanes' pins stay on the top's tracks
set top_south_margin 2.16
set top_side_margin 4.5
set place_density 0.60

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
set sync_first_stage {*.stage\[0\]*}

# instance names as written in the netlist, without the escapes that the database adds
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc read_platform {{macro_lefs {}} {macro_liberty {}}} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
  foreach liberty $::cell_liberty {
    read_liberty $liberty
  }
  foreach liberty $macro_liberty {
    read_liberty $liberty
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

proc save_stage {directory name} {
  file mkdir $directory
  write_db $directory/$name.odb
  write_def $directory/$name.def
}

# worst and total slack of each clock's own path group
proc report_clock_slack {file} {
  set channel [open $file w]
  puts $channel [format "%-12s %10s %10s %10s %10s" clock setup_wns setup_tns hold_wns hold_tns]
  foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
    set row [list $clock]
    foreach delay {max min} {
      set worst ""
      set total 0.0
      foreach path [find_timing_paths -path_group $clock -path_delay $delay \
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
    puts $channel [format "%-12s %10s %10s %10s %10s" {*}$row]
  }
  close $channel
}

proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
}

# stop on a supply pin left open or an endpoint that no constraint reaches
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are not connected"
  }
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
