source [file join [file dirname [info script]] .. common.tcl]

set out_dir $::env(TOP_BUILD)
set lane_dir $::env(LANE_BUILD)

read_platform [list $sram_lef $lane_dir/rtmr_lane.lef]
read_db $out_dir/1_floorplan.odb

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# lanes and SRAMs, found by master
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set core_y [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set core_width [expr {double([[$block getCoreArea] dx]) / $dbu}]
set lane_y ""
set sram_x {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "rtmr_lane"} {
    set lane_y [expr {double([$box yMin]) / $dbu}]
    set lane_top [expr {double([$box yMax]) / $dbu}]
  } elseif {$master eq "fakeregfile_32x46"} {
    lappend sram_x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set sram_half [expr {double([$box getDX]) / 2 / $dbu}]
    set sram_y [expr {double([$box yMin]) / $dbu}]
    set sram_height [expr {double([$box getDY]) / $dbu}]
  }
}
if {$lane_y eq "" || [llength $sram_x] != 8} {
  error "expected the lanes and eight SRAMs in the floorplan"
}
set sram_x [lsort -real $sram_x]

# M8 over the lanes keeps its rows on the lanes whatever the core's origin, so that the lane's
# own IR run, fed at these rows, stays true. Offsets and pitches are those of a stripe's centre.
set m8_width 0.544
set m8_spacing [expr {2.6 - $m8_width}]
set m8_pitch 10.8
set m8_offset [expr {fmod($lane_y + 6.0 - $core_y, $m8_pitch)}]
set lane_rows [expr {int(($lane_top - $lane_y - 6.0 - 2.6) / $m8_pitch) + 1}]

# The IR check feeds each lane's whole current in at the middle of each of its M5 pins, so two
# more pairs close in on the pair that straddles the lane's middle, one below and one above.
# Their rows leave 1.1 um gaps, because M8.S.8 asks 1.0 um beside long M8 edges and the grid
# generator drops a row at exactly 1.0 um without a message.
set mid_gap 1.1
set mid_step [expr {$m8_width + $mid_gap}]
set lane_middle [expr {($lane_y + $lane_top) / 2}]
set middle_vss [expr {$lane_y + 6.0 + floor(($lane_middle - $lane_y - 6.0) / $m8_pitch) * $m8_pitch}]
set mid_offset [expr {$middle_vss - 2 * $mid_step - $core_y}]
set mid_pitch [expr {2.6 + 3 * $mid_step}]

# two M8 pairs over the SRAMs, a quarter and three quarters up, so that every SRAM strap meets
# two rows of each net
set band_pitch [expr {$sram_height / 2}]
set band_offset [expr {$sram_y + $sram_height / 4 - 1.3 - $core_y}]

# one M9 pair over each SRAM, three more between it and the next and one at the east edge, so
# that no M8 row carries a lane's current more than an eighth of a lane pitch to its M9
set m9_width 1.6
set m9_spacing 1.0
set m9_pitch [expr {([lindex $sram_x 1] - [lindex $sram_x 0]) / 4}]
set m9_offset [expr {fmod([lindex $sram_x 0] - ($m9_width + $m9_spacing) / 2 - $core_x, $m9_pitch)}]

# Band straps on M5 at a sixth of the SRAM pitch, placed to pass beside each SRAM and its halo.
# A strap cut by an SRAM would leave a stub in the rows above it, which the grid generator then
# joins with short M8 pieces that break the M8 spacing rules.
set m5_pitch [expr {([lindex $sram_x 1] - [lindex $sram_x 0]) / 6}]
set sram_halo 1.0
set m5_offset [expr {fmod([lindex $sram_x 0] - $sram_half - $sram_halo - 0.44 - $core_x, $m5_pitch)}]

# rails, band straps, and the M8 and M9 mesh
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
  -offset $m8_offset -number_of_straps $lane_rows
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $band_pitch \
  -offset $band_offset -number_of_straps 2
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $mid_gap -pitch $mid_pitch \
  -offset $mid_offset -number_of_straps 2
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch \
  -offset [expr {$core_width - 2 * $m9_width - $m9_spacing}] -number_of_straps 1
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# V6 cuts at 0.08 um keep the 45 nm spacing of the kit's rules, where the LEF allows 34 nm
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.08
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# the lanes' M5 supply pins take every M8 row straight down
define_pdn_grid -name lanes -macro -cells rtmr_lane -voltage_domains CORE
add_pdn_connect -grid lanes -layers {M5 M8} -cut_pitch 0.08

# SRAM straps: M5 across the M4 rails, up to each M8 row that crosses the SRAM
define_pdn_grid -name srams -macro -cells fakeregfile_32x46 -voltage_domains CORE -halo $sram_halo
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 0.54 -offset 0.5
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8} -cut_pitch 0.08

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage $out_dir 2_pdn

# Drop of the mesh under the lanes and SRAMs alone, fed along the M9 pins, at full-load power:
# the routed lane's, and the SRAM's as the IR check counts it (its Liberty power and 2 mW more).
# The open solver runs it on the DEF, because this tool's own solver spreads a block's current
# over every via on its pins, where the IR check puts it in at the middle of each pin.
set ::env(GRID_DEF) $out_dir/2_pdn.def
set ::env(GRID_LEFS) [concat [list $tech_lef] $cell_lefs [list $sram_lef $lane_dir/rtmr_lane.lef]]
set ::env(GRID_OUT) $out_dir/2_pdn
set ::env(LANE_WATTS) 0.0138
set ::env(SRAM_WATTS) 0.00665
set ::env(GRID_LIMIT) 2.0
if {[catch {exec openroad -exit -no_init -no_splash -threads 1 $repo_dir/scripts/grid_drop.tcl 2>@1} report]} {
  puts $report
  error "the grid drops over the top's 2% under the lanes and SRAMs alone"
}
puts [join [lsearch -all -inline [split $report \n] {grid drop *}] \n]
