source [file join [file dirname [info script]] .. common.tcl]

set out_dir $::env(TOP_BUILD)
set lane_dir $::env(LANE_BUILD)

read_platform [list $sram_lef $lane_dir/rtmr_lane.lef]
read_db $out_dir/1_floorplan.odb

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_y [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set band_bottom $core_y
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rtmr_lane"} {
    set band_bottom [expr {max($band_bottom, double([[$inst getBBox] yMax]) / $dbu)}]
  }
}

# band: rails, M5 straps and two M6 pairs kept clear of the crossbar's tracks; an M8 and M9
# mesh over the whole block, M8 at 21.6 um so that every lane gets a drop within 25 um.
# M6 runs along M8, so the band's M5 straps take the stacked vias up to M8.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -number_of_straps 2 \
  -offset [expr {$band_bottom - $core_y + 4.32}]
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 6.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 43.2 -offset 10.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M5 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# the lanes' M5 supply pins take the M8 stripes straight down
define_pdn_grid -name lanes -macro -cells rtmr_lane -voltage_domains CORE
add_pdn_connect -grid lanes -layers {M5 M8}

# the SRAMs' M4 rails meet M5 straps of their own
define_pdn_grid -name srams -macro -cells fakeregfile_32x46 -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M5 M8}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage $out_dir 2_pdn
