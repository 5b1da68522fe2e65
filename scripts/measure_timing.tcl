source [file join [file dirname [info script]] .. flow common.tcl]

set level $::env(MEASURE_LEVEL)
set mode $::env(MEASURE_MODE)
set out_file $::env(MEASURE_REPORT)
set lane_netlist $::env(MEASURE_LANE_NETLIST)
set lane_spef $::env(MEASURE_LANE_SPEF)
set sdc_dir sdc
if {[info exists ::env(MEASURE_SDC_DIR)]} {
  set sdc_dir $::env(MEASURE_SDC_DIR)
}
set lanes {0 1 2 3 4 5 6 7}
file mkdir [file dirname $out_file]
set report [open $out_file.partial w]

proc record {args} {
  puts $::report [join $args " "]
}

proc record_input {role path} {
  if {![file exists $path]} {
    error "missing input $path"
  }
  set stamp [clock format [file mtime $path] -format %Y-%m-%dT%H:%M:%S -gmt 1]
  set hash [lindex [exec sha256sum $path] 0]
  record input $role $path [file size $path] $stamp $hash
}

record measure $level mode $mode corner $corner
record_input lane_netlist $lane_netlist
record_input lane_spef $lane_spef

# design and wires
if {$level eq "lane"} {
  set sdc $sdc_dir/rtmr_lane.$mode.sdc
  read_platform
  read_verilog $lane_netlist
  link_design rtmr_lane
  read_spef $lane_spef
  record parasitics lane extracted
} else {
  set sdc $sdc_dir/rtmr_top.$mode.sdc
  set top_netlist $::env(MEASURE_TOP_NETLIST)
  set top_spef $::env(MEASURE_TOP_SPEF)
  record_input top_netlist $top_netlist
  record_input top_spef $top_spef
  record parasitics top $::env(MEASURE_TOP_PARASITICS)
  read_platform [list $sram_lef] [list $sram_liberty]
  read_verilog $top_netlist
  read_verilog $lane_netlist
  link_design -hier rtmr_top
  read_spef $top_spef
  foreach lane $lanes {
    read_spef -path u_lane$lane $lane_spef
  }
}
record_input sdc $sdc

# Port budget references, flat. At the top alone the lanes are macros, so the top's constraints
# count each port budget from the top's own registers. Flat, the lanes' registers would join the
# mean and move it by up to 45 ps on the unbalanced ring and scan trees, so the flat session takes
# the top's registers only. The receive clocks reach no register of the top and keep the lanes'
# registers, which are their ports' own.
set lane_port_clocks {rx_clk_*}
set skipped_masters {ICG* fakeregfile*}

proc matches {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc flat_reference {clock} {
  set_propagated_clock [get_clocks $clock]
  set top {}
  set lanes {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[matches $::skipped_masters $master]} {
      continue
    }
    set name [get_full_name $pin]
    set time [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    if {[regexp {^u_lane\d+/} $name]} {
      lappend lanes [list $name $time $pin]
    } else {
      lappend top [list $name $time $pin]
    }
  }

  if {[llength $top]} {
    set registers $top
    set side rtmr_top
  } elseif {[llength $lanes] && [matches $::lane_port_clocks $clock]} {
    set registers $lanes
    set side lanes
  } else {
    error "no register of the top on $clock for its port budgets ([llength $lanes] in the lanes)"
  }

  set mean [expr {[tcl::mathop::+ {*}[lmap item $registers {lindex $item 1}]] / [llength $registers]}]
  set ranked [lmap item [lsort -index 0 $registers] {
    list [expr {abs([lindex $item 1] - $mean)}] {*}$item
  }]
  lassign [lindex [lsort -real -index 0 $ranked] 0] offset name time pin
  set line [format "reference %s %s %d mean %.2f pin %s %.2f" $clock $side [llength $registers] $mean $name $time]
  puts $::reference_file $line
  puts $line
  return [list -clock $clock -reference_pin $pin]
}

# The constraints source sign-off's helper, which defines its own at_mean_arrival, so the flat
# session puts its own back after every source.
proc restore_reference {args} {
  proc ::at_mean_arrival {clock} {
    flat_reference $clock
  }
}

set ::clock_tree_built 1
if {$level eq "flat"} {
  set reference_file [open [file rootname $out_file].reference w]
  restore_reference
  trace add execution source leave restore_reference
}
read_sdc $sdc
if {$level eq "flat"} {
  trace remove execution source leave restore_reference
  close $reference_file
}
set_propagated_clock [all_clocks]

# Lane exceptions in the flat design. The lane's constraints are read in a separate
# interpreter that only records: each cell, pin or register query is placed under the instance,
# rx_clk becomes the lane's receive clock, and every other clock, port and delay setting is left
# to the top's constraints. A query stands for its result as a one-word handle, so that the
# constraints can test and pass it on. An exception that names a lane port is left to the top's
# constraints, since flat its paths run on across the port to the block's own registers and ports.
proc lane_exceptions {sdc instance rx_clock} {
  set recorder [interp create]
  $recorder eval {
    set recorded {}
    set count 0
    proc handle {text} {
      set name @query[incr ::count]
      set ::query($name) $text
      return $name
    }
    proc expand {word} {
      if {[info exists ::query($word)]} {
        return "\[$::query($word)\]"
      }
      return [list $word]
    }
    proc scoped {command arguments} {
      set words [list $command]
      set has_pattern 0
      set value_next 0
      foreach word $arguments {
        if {$value_next} {
          lappend words [expand $word]
          set value_next 0
        } elseif {$word in {-filter -of_objects}} {
          lappend words $word
          set value_next 1
        } elseif {[string match -* $word]} {
          lappend words $word
        } else {
          lappend words [list [lmap pattern $word {string cat $::instance/ $pattern}]]
          set has_pattern 1
        }
      }
      if {!$has_pattern && "-of_objects" ni $arguments} {
        lappend words [list $::instance/*]
      }
      return [handle [join $words " "]]
    }
    proc get_cells {args} { scoped get_cells $args }
    proc get_pins {args} { scoped get_pins $args }
    proc get_nets {args} { scoped get_nets $args }
    proc get_clocks {args} {
      set names [lmap name [lsearch -all -inline -not -glob $args -*] {
        expr {$name eq "rx_clk" ? $::rx_clock : $name}
      }]
      return [handle "get_clocks [list $names]"]
    }
    proc get_ports {args} { handle "lane_port $args" }
    proc all_inputs {args} { handle "lane_port inputs" }
    proc all_outputs {args} { handle "lane_port outputs" }
    proc all_registers {args} { handle "lane_registers $::instance $args" }
    proc all_clocks {args} { handle "all_clocks" }
    proc exception {args} {
      set line [join [lmap word $args {expand $word}] " "]
      set queries [lmap word $args {
        if {![info exists ::query($word)]} continue
        set ::query($word)
      }]
      set state [expr {[regexp {\[lane_port } $line] ? "boundary" : "placed"}]
      lappend ::recorded [list $state $line $queries]
    }
    foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing} {
      proc $command {args} "exception $command {*}\$args"
    }
    foreach command {create_clock create_generated_clock set_clock_uncertainty set_case_analysis
                     set_driving_cell set_load set_timing_derate set_input_delay set_output_delay
                     set_units source set_clock_groups set_clock_latency set_input_transition} {
      proc $command {args} {}
    }
    proc at_mean_arrival {clock} { return {} }
    proc get_lib_cells {args} { return {} }
  }
  $recorder eval [list set ::instance $instance]
  $recorder eval [list set ::rx_clock $rx_clock]
  set channel [open $sdc]
  $recorder eval [read $channel]
  close $channel
  set recorded [$recorder eval {set recorded}]
  interp delete $recorder
  return $recorded
}

# The registers of one lane instance, by the same options as all_registers. The whole design's
# registers are sorted by instance once for each set of options.
proc lane_registers {instance args} {
  if {![info exists ::lane_register_sets($args)]} {
    set sets {}
    foreach object [all_registers {*}$args] {
      if {[regexp {^(u_lane\d+)/} [get_full_name $object] -> owner]} {
        dict lappend sets $owner $object
      }
    }
    set ::lane_register_sets($args) $sets
  }
  if {[dict exists $::lane_register_sets($args) $instance]} {
    return [dict get $::lane_register_sets($args) $instance]
  }
  return {}
}

# Every lane exception is placed under each instance or stops the session with its line. A query
# that finds nothing under the instance counts as not placed, even a quiet one that the lane's
# constraints would skip, since the lane netlist read here is the one the lane was signed off on.
if {$level eq "flat"} {
  set lane_sdc $sdc_dir/rtmr_lane.$mode.sdc
  record_input lane_sdc $lane_sdc
  set unplaced {}
  foreach lane $lanes {
    foreach item [lane_exceptions $lane_sdc u_lane$lane rx_clk_$lane] {
      lassign $item state line queries
      if {$state eq "placed"} {
        set state applied
        foreach query $queries {
          if {[catch {llength [eval $query]} found] || $found == 0} {
            set state unplaced
            set reason "nothing found by $query"
          }
        }
        if {$state eq "applied" && [catch {eval $line} reason]} {
          set state unplaced
        }
      }
      record exception $state u_lane$lane $line
      if {$state eq "unplaced"} {
        lappend unplaced "unplaced lane exception u_lane$lane $line ($reason)"
      }
    }
  }
  if {[llength $unplaced]} {
    puts [join $unplaced \n]
    close $report
    error "[llength $unplaced] lane exceptions could not be placed under their instances"
  }
}

# The block's scan_out has no output delay in func, so the top times no path to it. The lane's
# held-word bounds name no endpoint and would run on through the chain ends to those ports, so
# here they end at the lane's own port, where the lane's sign-off holds them to 700 ps.
if {$level eq "flat" && $mode eq "func"} {
  set_false_path -to [get_ports scan_out*]
}

# slack by clock, and all path groups together, with the worst path of each group
set slack_file [file rootname $out_file].slack
report_clock_slack $slack_file
report_checks -path_delay max -group_path_count 1 -fields {capacitance slew fanout} > [file rootname $out_file].setup
report_checks -path_delay min -group_path_count 1 -fields {capacitance slew fanout} > [file rootname $out_file].hold
set channel [open $slack_file]
foreach line [lrange [split [string trim [read $channel]] \n] 1 end] {
  record slack {*}$line
}
close $channel

# failing endpoints, each with its worst path
foreach delay {max min} {
  foreach path [find_timing_paths -path_delay $delay -group_path_count 10000 -endpoint_path_count 1 \
                  -slack_max 0 -sort_by_slack] {
    record violation $delay [format %.1f [get_property $path slack]] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
  }
}

# worst slack of each kind of check, with its path: a path that ends at an asynchronous pin of a
# register is a recovery or removal check, or the bound that replaces it
set async_pins {}
foreach pin [all_registers -async_pins] {
  dict set async_pins [get_full_name $pin] 1
}
foreach {delay data_check async_check} {max setup recovery min hold removal} {
  set worst [dict create $data_check {} $async_check {}]
  foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
                  -sort_by_slack] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set check [expr {[dict exists $async_pins $endpoint] ? $async_check : $data_check}]
    if {[dict get $worst $check] eq ""} {
      dict set worst $check [list [format %.1f [get_property $path slack]] \
                               [get_full_name [get_property $path startpoint]] $endpoint]
    }
    if {[dict get $worst $data_check] ne "" && [dict get $worst $async_check] ne ""} {
      break
    }
  }
  dict for {check path} $worst {
    if {$path eq ""} {
      set path {- - -}
    }
    record check $check {*}$path
  }
}

# the partition that holds a pin, by its instance path
proc partition {name} {
  if {[regexp {^(u_lane\d+)/} $name -> instance]} {
    return $instance
  }
  return [expr {$::level eq "lane" ? "rtmr_lane" : "rtmr_top"}]
}

proc arrival_range {pin edges} {
  set early {}
  set late {}
  foreach edge $edges {
    lappend early [get_property $pin arrival_min_$edge]
    lappend late [get_property $pin arrival_max_$edge]
  }
  return [list [format %.2f [tcl::mathfunc::min {*}$early]] [format %.2f [tcl::mathfunc::max {*}$late]]]
}

# clock arrival at every rising-edge register, clock gates and macros aside
foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set skip 0
    foreach pattern $skipped_masters {
      if {[string match $pattern $master]} {
        set skip 1
      }
    }
    if {$skip} {
      continue
    }
    set name [get_full_name $pin]
    record arrival $clock [partition $name] {*}[arrival_range $pin rise] $name
  }
}

# clock pins of the lanes, where the receive insertion is counted from
if {$level eq "flat"} {
  foreach lane $lanes {
    foreach {clock port} [list rx_clk_$lane rx_clk core_clk core_clk tx_clk tx_clk] {
      set pin [get_pins u_lane$lane/$port]
      record clock_pin $clock u_lane$lane {*}[arrival_range $pin rise] [get_full_name $pin]
    }
  }
} else {
  foreach clock {rx_clk core_clk tx_clk} {
    record clock_pin $clock rtmr_lane 0.00 0.00 $clock
  }
}

# registers on both sides of every lane-to-top interface of core_clk and tx_clk
if {$level eq "flat"} {
  set interface_ports {core_rx_word* core_rx_lane* core_rx_idle core_wake core_tx_word* core_tx_lane*
                       core_link_idle core_training core_rst_n skp_* tx_rst_n}
  foreach lane $lanes {
    set pins [get_pins [lmap port $interface_ports {string cat u_lane$lane/ $port}]]
    set registers {}
    foreach path [find_timing_paths -through $pins -path_delay max -group_path_count 100000 \
                    -endpoint_path_count 20 -unique_paths_to_endpoint] {
      foreach end {startpoint endpoint} {
        set pin [get_property $path $end]
        if {![catch {get_cells -of_objects $pin} instance] && [llength $instance] == 1} {
          dict set registers [get_full_name $instance] 1
        }
      }
    }
    foreach register [lsort [dict keys $registers]] {
      record interface u_lane$lane [partition $register] $register
    }
  }
}

# Every multi-bit synchronizer: for each bit of the first stage, the register that launches
# it, the data-path delay from that register's clock pin, and the data arrival at the stage.
set first_stages [get_cells -quiet {*.stage[0]*}]
if {$level eq "flat"} {
  set first_stages [concat $first_stages [get_cells -quiet {u_lane*/*.stage[0]*}]]
}
set seen {}
foreach cell $first_stages {
  set name [get_full_name $cell]
  if {[dict exists $seen $name] || ![regexp {^(.*)\.stage\[0\]\[(\d+)\]} $name -> bus bit]} {
    continue
  }
  dict set seen $name 1
  set data_pin [get_pins -of_objects $cell -filter "name == D"]
  set path [lindex [find_timing_paths -to $data_pin -path_delay max] 0]
  if {$path eq ""} {
    record gray $bus $bit none none unconstrained 0 0 0 0
    continue
  }
  set source_cell [get_cells -of_objects [get_property $path startpoint]]
  set source [get_full_name $source_cell]
  set source_clock [get_name [get_property $path startpoint_clock]]
  set delay [format %.2f [get_property $path arrival]]
  set launch [get_pins -of_objects $source_cell -filter "is_register_clock == 1"]
  record gray $bus $bit $source $source_clock $delay {*}[arrival_range $data_pin {rise fall}] \
    {*}[arrival_range $launch rise]
}

record end
close $report
file rename -force $out_file.partial $out_file
