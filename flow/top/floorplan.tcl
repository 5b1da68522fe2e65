source [file join [file dirname [info script]] .. common.tcl]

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

set core_margin [expr {4 * $row_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $top_width $top_height] \
  -core_area [list $core_margin $south_margin [expr {$top_width - $core_margin}] [expr {$top_height - $core_margin}]]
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

# rows in the band only: the lanes, the channels and the margin under them carry none
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] < ($band_bottom + 2 * $row_height) * $dbu} {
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

source $flow_dir/scan_swap.tcl

save_stage $out_dir 1_floorplan
