source [file join [file dirname [info script]] .. flow common.tcl]

# The top's netlist and wires from a placed or globally routed database, for flat timing
# until the routed top writes its own final.v and final.spef. The wires are estimated.
set database $::env(MEASURE_TOP_DB)
set out_dir $::env(MEASURE_OUT)
set lane_view $::env(MEASURE_LANE_LIB)
file mkdir $out_dir

read_platform {} [list $sram_liberty $lane_view]
read_db $database
source $rc_script

set stage [file rootname [file tail $database]]
if {[string match *grt* $stage] || [string match *route* $stage]} {
  estimate_parasitics -global_routing -spef_file $out_dir/top_estimated.spef
} else {
  estimate_parasitics -placement -spef_file $out_dir/top_estimated.spef
}
write_verilog $out_dir/top_estimated.v
puts "top parasitics estimated from $stage"
