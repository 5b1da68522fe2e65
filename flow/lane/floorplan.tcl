source [file join [file dirname [info script]] .. common.tcl]

set netlist $::env(FLOW_LANE_NETLIST)
set out_dir $::env(LANE_BUILD)

read_platform
read_verilog $netlist
link_design rtmr_lane

# outline from the synthesized area with scan
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set scan_growth 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFF(H|L)QNx([0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> edge drive flavour]
      && ![string match $sync_first_stage [plain_name $inst]]} {
    set twin [$db findMaster SDF${edge}x${drive}_$flavour]
    set scan_growth [expr {$scan_growth + ([$twin getWidth] - [$master getWidth]) * [$master getHeight] / 1e6}]
    incr flops
  }
}
set scan_buffer_fanout $lane_scan_buffer_fanout
set buffer [$db findMaster $scan_buffer_master]
set buffer_area [expr {[$buffer getWidth] * [$buffer getHeight] / 1e6}]
set scan_area [expr {$cell_area + $scan_growth + ceil($flops / double($scan_buffer_fanout - 1)) * $buffer_area}]
set core_target [expr {$scan_area / $lane_utilization}]

# Widen the lane a site at a time, with its height tied to the width so that the top keeps its
# aspect ratio: eight lanes and seven channels span the top, whose height is the lane plus the band.
set sites 0
while {1} {
  incr sites
  set core_width [expr {$sites * $site_width}]
  set lane_width [expr {$core_width + 2 * $lane_margin}]
  set top_width [expr {$lane_count * $lane_width + ($lane_count - 1) * $channel_width + 2 * $top_side_margin}]
  set lane_height [expr {$top_width / $top_aspect - $band_height - $top_south_margin}]
  set rows [expr {int(floor(($lane_height - 2 * $lane_margin) / $row_height))}]
  if {$sites * $site_width * $rows * $row_height >= $core_target} {
    break
  }
}
set core_height [expr {$rows * $row_height}]
set lane_height [expr {$core_height + 2 * $lane_margin}]
puts [format "lane outline: %.3f x %.3f um, core %.3f x %.3f um, %d sites x %d rows" \
        $lane_width $lane_height $core_width $core_height $sites $rows]
puts [format "lane cells %.1f um2, with scan %.1f um2 (%d flops), %.1f%% of the core" \
        $cell_area $scan_area $flops [expr {100.0 * $scan_area / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $lane_width $lane_height] \
  -core_area [list $lane_margin $lane_margin [expr {$lane_margin + $core_width}] [expr {$lane_margin + $core_height}]]
source $tracks_script
set_routing_layers -signal $min_layer-$lane_max_layer -clock $clock_min_layer-$lane_max_layer

# pins: PHY on the south edge, receive west and transmit east, top side on the north edge
set half [expr {$lane_width / 2}]
set_io_pin_constraint -pin_names [get_ports {rx_clk rx_rst_n rx_data*}] -region bottom:0-$half
set_io_pin_constraint -pin_names [get_ports {tx_data* tx_idle}] -region bottom:$half-$lane_width
set_io_pin_constraint -pin_names [get_ports {core_rx_* core_wake}] -region top:0-$half
set_io_pin_constraint -pin_names [get_ports {core_tx_* skp_*}] -region top:$half-$lane_width
set_io_pin_constraint -pin_names [get_ports {core_clk core_rst_n core_link_idle core_training tx_clk tx_rst_n ring_clk ring_rst_n scan_*}] -region top:*
foreach bus {rx_data tx_data} {
  set_io_pin_constraint -pin_names [get_ports $bus*] -group -order
}

# ring pins face each other across the channel, each ring_in level with its ring_out
set ring_y [expr {$lane_height / 2}]
foreach port [lsort -dictionary [lmap item [get_ports ring_in_*] {get_name $item}]] {
  set ring_y [expr {$ring_y + 0.192}]
  place_pin -pin_name $port -layer M4 -location [list 0 $ring_y] -force_to_die_boundary
  place_pin -pin_name [string map {ring_in ring_out} $port] -layer M4 -location [list $lane_width $ring_y] -force_to_die_boundary
}
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1.0

# taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

source $flow_dir/scan_swap.tcl

# port registers in a strip along the edge of their pin, so every port is registered next to it
proc port_registers {net direction {depth 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {($direction eq "INPUT" && ![$iterm isInputSignal]) || ($direction eq "OUTPUT" && ![$iterm isOutputSignal])} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        lappend found $inst
      }
    } elseif {$depth == 0} {
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] == ($direction eq "INPUT") && [$other getNet] ne "NULL" && [$other getSigType] eq "SIGNAL"} {
          set found [concat $found [port_registers [$other getNet] $direction 1]]
        }
      }
    }
  }
  return $found
}

set dbu [$block getDbUnitsPerMicron]
set strip [expr {int(8 * $row_height * $dbu)}]
set core [$block getCoreArea]
set ring_low [expr {int(($lane_height / 2 - 2) * $dbu)}]
set ring_high [expr {int(($ring_y + 2) * $dbu)}]
dict set strips south [list [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $strip}]]
dict set strips north [list [$core xMin] [expr {[$core yMax] - $strip}] [$core xMax] [$core yMax]]
dict set strips west [list [$core xMin] $ring_low [expr {[$core xMin] + $strip}] $ring_high]
dict set strips east [list [expr {[$core xMax] - $strip}] $ring_low [$core xMax] $ring_high]
dict for {side box} $strips {
  set region [odb::dbRegion_create $block ${side}_ports]
  odb::dbBox_create $region {*}$box
  dict set groups $side [odb::dbGroup_create $region ${side}_ports]
}
set die [$block getDieArea]
set port_count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set box [$bterm getBBox]
  if {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
  } else {
    set side east
  }
  foreach inst [port_registers $net [$bterm getIoType]] {
    if {[$inst getGroup] eq "NULL"} {
      [dict get $groups $side] addInst $inst
      incr port_count
    }
  }
}
puts "lane port registers: $port_count held next to their pins"

save_stage $out_dir 1_floorplan
