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
set lane_y ""
set sram_x {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "rtmr_lane"} {
    set lane_y [expr {double([$box yMin]) / $dbu}]
  } elseif {$master eq "fakeregfile_32x46"} {
    lappend sram_x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set sram_half [expr {double([$box getDX]) / 2 / $dbu}]
  }
}
if {$lane_y eq "" || [llength $sram_x] != 8} {
  error "expected the lanes and eight SRAMs in the floorplan"
}
set sram_x [lsort -real $sram_x]

# M8 rows keep their place on the lanes whatever the core's origin, so that the lane's own IR
# run, fed at these rows, stays true. The offset and pitch are those of a stripe's centre.
set m8_width 0.544
set m8_pitch 10.8
set m8_offset [expr {fmod($lane_y + 6.0 - $core_y, $m8_pitch)}]

# one M9 pair over each SRAM and one halfway to the next, so that no SRAM and no M8 run is
# more than a quarter of a lane pitch from its M9
set m9_width 1.6
set m9_spacing 1.0
set m9_pitch [expr {([lindex $sram_x 1] - [lindex $sram_x 0]) / 2}]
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
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing [expr {2.6 - $m8_width}] -pitch $m8_pitch \
  -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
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
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.5
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8} -cut_pitch 0.08

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage $out_dir 2_pdn
