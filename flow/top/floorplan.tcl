source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] procedures.tcl]

set out_dir $::env(TOP_BUILD)
set lane_dir $::env(LANE_BUILD)

read_platform [list $sram_lef $lane_dir/rtmr_lane.lef] [list $sram_liberty $lane_dir/rtmr_lane_slow.lib]
read_verilog $::env(FLOW_TOP_NETLIST)
link_design rtmr_top

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# outline from the lane's abstract: the lanes in a row at the south edge, the band above them
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane_master [$db findMaster rtmr_lane]
set lane_width [expr {double([$lane_master getWidth]) / $dbu}]
set lane_height [expr {double([$lane_master getHeight]) / $dbu}]

# lanes land on the sites and on the M5 tracks of the top, so their pins meet its tracks
set lane_step [expr {8 * $site_width}]
set lane_pitch [snap [expr {$lane_width + $channel_width}] $lane_step]
set south_margin $top_south_margin
set band_bottom [expr {$south_margin + $lane_height}]
set top_height [expr {$band_bottom + [snap $band_height $row_height]}]
set top_width [snap [expr {$top_aspect * $top_height}] $lane_step]
set row_span [expr {($lane_count - 1) * $lane_pitch + $lane_width}]
set west_margin [snap [expr {($top_width - $row_span) / 2}] $lane_step]
if {$west_margin < 2.0} {
  error "the lanes leave [format %.2f $west_margin] um at the side edges"
}
puts [format "top outline: %.3f x %.3f um, lane pitch %.3f um, channels %.3f um, band from %.3f um" \
        $top_width $top_height $lane_pitch [expr {$lane_pitch - $lane_width}] $band_bottom]

# The core reaches down into the south margin, one row above the die edge, so that the margin
# under each lane can carry rows for the port buffers.
set core_margin [expr {4 * $row_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $top_width $top_height] \
  -core_area [list $core_margin $row_height [expr {$top_width - $core_margin}] [expr {$top_height - $core_margin}]]
source $tracks_script
set_routing_layers -signal $min_layer-$top_max_layer -clock $clock_min_layer-$top_max_layer

# lanes in order along the south edge, all R0
foreach lane [get_cells -filter "ref_name == rtmr_lane" *] {
  set name [get_name $lane]
  regexp {(\d+)$} $name -> index
  place_macro -macro_name $name -location [list [expr {$west_margin + $index * $lane_pitch}] $south_margin] -orientation R0 -exact
  set lane_x($index) [expr {$west_margin + $index * $lane_pitch}]
}

# each lane's SRAM in the band above the middle of its lane, pins facing the lane's receive half
set sram_master [$db findMaster fakeregfile_32x46]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
# The SRAM's M4 pins sit on the top's M4 tracks only where its bottom edge is a multiple of the
# track pitch as well as of the row height, which is every 2.16 um.
set sram_step 2.16
set sram_y [expr {floor(($top_height - $core_margin - $sram_height - 1.0) / $sram_step) * $sram_step}]
foreach sram [get_cells -filter "ref_name == fakeregfile_32x46" *] {
  set name [get_name $sram]
  regexp {\[(\d+)\]} $name -> index
  place_macro -macro_name $name -location [list [snap [expr {$lane_x($index) + $lane_width / 2}] $lane_step] $sram_y] -orientation R0 -exact
}

# Rows in the band, and in the south margin under each lane for its port buffers. The lanes and
# the channels carry none.
set site_master [[lindex [$block getRows] 0] getSite]
set margin_rows {}
foreach row [$block getRows] {
  set row_y [[$row getBBox] yMin]
  if {$row_y < ($south_margin - 2 * $row_height) * $dbu} {
    lappend margin_rows $row_y [$row getOrient]
  }
  if {$row_y < ($band_bottom + 2 * $row_height) * $dbu} {
    odb::dbRow_destroy $row
  }
}
for {set index 0} {$index < $lane_count - 1} {incr index} {
  create_blockage -region [list [expr {$lane_x($index) + $lane_width}] 0 $lane_x([expr {$index + 1}]) $band_bottom]
}

# PHY pins straight under the lane pins they feed, on the same layer
foreach lane [get_cells -filter "ref_name == rtmr_lane" *] {
  set inst [$block findInst [get_name $lane]]
  set origin_x [lindex [$inst getOrigin] 0]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
      continue
    }
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    if {[$shape yMin] != 0} {
      continue
    }
    set port [lindex [$net getBTerms] 0]
    set x [expr {double($origin_x + ([$shape xMin] + [$shape xMax]) / 2) / $dbu}]
    place_pin -pin_name [$port getName] -layer [[$shape getTechLayer] getName] -location [list $x 0] -force_to_die_boundary
  }
}

# clocks at the middle of the north edge, ring, status, scan and resets at the band's west end
set middle [expr {$top_width / 2}]
set_io_pin_constraint -pin_names [get_ports {core_clk tx_clk}] -region top:[expr {$middle - 10}]-[expr {$middle + 10}]
set_io_pin_constraint -pin_names [get_ports {ring_* mgmt_* scan_* core_rst_n tx_rst_n}] -region left:$band_bottom-$top_height
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1.0

# taps and end caps, clear of the SRAMs
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x 1.0 -halo_width_y 1.0

# The margin rows under each lane are made after the taps, which keep a halo from every block,
# and get taps of their own at both ends and in the middle. The two rows against the lane stay
# out: the grid's M5 straps end 0.55 um short of the lane, so their upper rails would float.
set site_step [expr {round($site_width * $dbu)}]
set tap [$db findMaster $tap_master]
foreach index [lsort -integer [array names lane_x]] {
  set lane_sites [expr {int(floor($lane_width / $site_width))}]
  set row_x [expr {round($lane_x($index) * $dbu)}]
  foreach {row_y orient} $margin_rows {
    odb::dbRow_create $block margin_${index}_$row_y $site_master $row_x $row_y $orient HORIZONTAL $lane_sites $site_step
    set row_end [expr {$row_x + $lane_sites * $site_step - [$tap getWidth]}]
    foreach tap_x [list $row_x [expr {($row_x + $row_end) / 2 / $site_step * $site_step}] $row_end] {
      set inst [odb::dbInst_create $block $tap margin_tap_${index}_${row_y}_$tap_x]
      $inst setOrient $orient
      $inst setLocation $tap_x $row_y
      $inst setPlacementStatus FIRM
    }
  }
}

# Port buffers: each PHY port meets a buffer of the block in the margin right under its lane pin,
# the nearest free place in the rows closest to the lane.
set port_buffer BUFx2_ASAP7_75t_L
set port_clock_buffer BUFx4_ASAP7_75t_L
set port_buffer_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $south_margin * $dbu} {
    lappend port_buffer_rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
  }
}
set port_buffer_rows [lsort -integer -decreasing -index 0 $port_buffer_rows]
foreach row $port_buffer_rows {
  set taken([lindex $row 0]) {}
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[info exists taken([$box yMin])]} {
    lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
  }
}

proc free_place {row_y left width} {
  foreach span $::taken($row_y) {
    if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

set port_buffers 0
foreach lane [get_cells -filter "ref_name == rtmr_lane" *] {
  set inst [$block findInst [get_name $lane]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
      continue
    }
    set port [lindex [$net getBTerms] 0]
    if {[[$port getBBox] yMin] != 0} {
      continue
    }
    set clock [expr {[$port getSigType] eq "CLOCK" || [string match rx_clk_* [$port getName]]}]
    set master [$db findMaster [expr {$clock ? $port_clock_buffer : $port_buffer}]]
    set width [$master getWidth]
    lassign [iterm_xy $iterm] pin_x
    set wanted [expr {($pin_x - $width / 2) / $site_step * $site_step}]
    set placed ""
    foreach shift {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 8 -8 10 -10 12 -12 16 -16 20 -20 30 -30 40 -40} {
      foreach row $port_buffer_rows {
        lassign $row row_y row_left row_right orient
        set left [expr {$wanted + $shift * $site_step}]
        if {$left >= $row_left && $left + $width <= $row_right && [free_place $row_y $left $width]} {
          set placed [list $left $row_y $orient]
          break
        }
      }
      if {$placed ne ""} {
        break
      }
    }
    if {$placed eq ""} {
      error "no room in the margin for the buffer of [$port getName]"
    }
    lassign $placed left row_y orient
    set name port_buffer_[string map {[ _ ] {}} [$port getName]]
    if {[$port getIoType] eq "INPUT"} {
      set buffer [insert_buffer -buffer_cell [$master getName] -load_pins [iterm_pin $iterm] \
                    -buffer_name $name -net_name ${name}_net]
    } else {
      set buffer [insert_buffer -buffer_cell [$master getName] -net [get_nets [$net getName]] \
                    -buffer_name $name -net_name ${name}_net]
    }
    set buffer_inst [$block findInst [get_full_name $buffer]]
    $buffer_inst rename $name
    [[$buffer_inst findITerm [expr {[$port getIoType] eq "INPUT" ? "Y" : "A"}]] getNet] rename ${name}_net
    $buffer_inst setOrient $orient
    $buffer_inst setLocation $left $row_y
    $buffer_inst setPlacementStatus FIRM
    lappend taken($row_y) [list $left [expr {$left + $width}]]
    incr port_buffers
  }
}
puts "port buffers: $port_buffers in the south margin"

# nothing else is placed in the margin
foreach index [array names lane_x] {
  create_blockage -region [list $lane_x($index) 0 [expr {$lane_x($index) + $lane_width}] $south_margin] -soft
}

source $flow_dir/scan_swap.tcl

save_stage $out_dir 1_floorplan
