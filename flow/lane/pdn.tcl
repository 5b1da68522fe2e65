source [file join [file dirname [info script]] .. common.tcl]

set out_dir $::env(LANE_BUILD)

read_platform
read_db $out_dir/1_floorplan.odb

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 that the top's mesh lands on
define_pdn_grid -name lane -voltage_domains CORE -pins M5
add_pdn_stripe -grid lane -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage $out_dir 2_pdn
