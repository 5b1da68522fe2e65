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
  record input $role $path [file size $path] $stamp [lindex [exec sha256sum $path] 0]
}

record measure $level mode $mode corner $corner
record_input lane_netlist $lane_netlist
record_input lane_spef $lane_spef

# design and wires, as the timing measurement reads them
if {$level eq "lane"} {
  set sdc $sdc_dir/rtmr_lane.$mode.sdc
  read_platform
  read_verilog $lane_netlist
  link_design rtmr_lane
  read_spef $lane_spef
} else {
  set sdc $sdc_dir/rtmr_top.$mode.sdc
  record_input top_netlist $::env(MEASURE_TOP_NETLIST)
  record_input top_spef $::env(MEASURE_TOP_SPEF)
  read_platform [list $sram_lef] [list $sram_liberty]
  read_verilog $::env(MEASURE_TOP_NETLIST)
  read_verilog $lane_netlist
  link_design -hier rtmr_top
  read_spef $::env(MEASURE_TOP_SPEF)
  foreach lane {0 1 2 3 4 5 6 7} {
    read_spef -path u_lane$lane $lane_spef
  }
}
record_input sdc $sdc
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

proc rise_range {pin} {
  return [list [format %.2f [get_property $pin arrival_min_rise]] [format %.2f [get_property $pin arrival_max_rise]]]
}

# The driver pins from a register clock pin back to the clock source, nearest first. A mux or
# gate is followed through its clock input, and the walk crosses the lane boundary.
proc clock_drivers {clock_pin} {
  set drivers {}
  set pin $clock_pin
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    lappend drivers $driver
    set cell [get_cells -of_objects $driver]
    set next ""
    foreach name {A CLK A1} {
      set next [get_pins -quiet -of_objects $cell -filter "name == $name"]
      if {$next ne ""} {
        break
      }
    }
    if {$next eq ""} {
      break
    }
    set pin $next
  }
  return $drivers
}

# every multi-bit synchronizer: the launch clock path of each bit and the part all bits share
set seen {}
foreach cell [get_cells -quiet -hierarchical {*.stage[0]*}] {
  set name [get_full_name $cell]
  if {[dict exists $seen $name] || ![regexp {^(.*)\.stage\[0\]\[(\d+)\]} $name -> bus bit]} {
    continue
  }
  dict set seen $name 1
  set data_pin [get_pins -of_objects $cell -filter "name == D"]
  set path [lindex [find_timing_paths -to $data_pin -path_delay max] 0]
  if {$path eq ""} {
    record branch $bus $bit none none 0 0
    continue
  }
  set launch [get_pins -of_objects [get_cells -of_objects [get_property $path startpoint]] -filter "is_register_clock == 1"]
  set chain [lreverse [lmap driver [clock_drivers $launch] {get_full_name $driver}]]
  dict lappend chains $bus $chain
  record branch $bus $bit [get_full_name $launch] [llength $chain] {*}[rise_range $launch]
}

foreach bus [lsort [dict keys $chains]] {
  set shared [lindex [dict get $chains $bus] 0]
  foreach chain [lrange [dict get $chains $bus] 1 end] {
    set length 0
    while {$length < [llength $shared] && $length < [llength $chain] && [lindex $shared $length] eq [lindex $chain $length]} {
      incr length
    }
    set shared [lrange $shared 0 [expr {$length - 1}]]
  }
  if {$shared eq ""} {
    record common $bus none 0 0
    continue
  }
  set point [lindex $shared end]
  record common $bus $point {*}[rise_range [get_pins $point]]
}

record end
close $report
file rename -force $out_file.partial $out_file
