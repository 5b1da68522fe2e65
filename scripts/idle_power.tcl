set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $kit/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib.gz]] 0]
  }
  read_liberty $kit/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
foreach extra [split [expr {[info exists ::env(POWER_LIBERTY)] ? $::env(POWER_LIBERTY) : ""}]] {
  read_liberty $extra
}

read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  puts "no parasitics: pin capacitance only"
}

# clocks as the window saw them, then the annotated register and port activity
set_power_activity -input -density 0.0 -duty 0.5
source $::env(POWER_ACTIVITY)
report_activity_annotation
report_power -digits 6 > $::env(POWER_REPORT)
report_power -digits 6
