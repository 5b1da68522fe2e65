# The solver puts a hardened block's whole current in at the middle of each of its supply pin
# shapes, as the IR check does, so the lanes are counted here the way sign-off counts them.

foreach lef $::env(GRID_LEFS) {
  read_lef $lef
}
read_def $::env(GRID_DEF)

# Ohm a square and ohm a cut, from the platform's RC settings at each layer's minimum width.
# They leave out M8 and M9, which take M7's value here, as the IR check takes them.
set tech [ord::get_db_tech]
set ohms {
  M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
  M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401
}
foreach {layer value} $ohms {
  [$tech findLayer $layer] setResistance $value
}

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set watts 0.0
  switch [[$inst getMaster] getName] {
    rtmr_lane { set watts $::env(LANE_WATTS) }
    fakeregfile_32x46 { set watts $::env(SRAM_WATTS) }
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
}

set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

set worst 0.0
foreach net {VDD VSS} {
  set file $::env(GRID_OUT).$net.csv
  analyze_power_grid -net $net -source_type FULL -voltage_file $file

  set channel [open $file]
  gets $channel
  set net_worst 0.0
  set where ""
  set pins 0
  while {[gets $channel line] >= 0} {
    incr pins
    set fields [split $line ,]
    set volts [lindex $fields end]
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {$drop > $net_worst} {
      set net_worst $drop
      set where "[lindex $fields 0] ([lindex $fields 3], [lindex $fields 4])"
    }
  }
  close $channel
  if {$pins == 0} {
    puts "grid drop $net: no pin voltages in $file"
    exit 1
  }
  set percent [expr {$net_worst / $supply * 100}]
  puts [format "grid drop %s: %.2f%% (%.1f mV) at %s" $net $percent [expr {$net_worst * 1000}] $where]
  set worst [expr {max($worst, $percent)}]
}

if {$worst > $::env(GRID_LIMIT)} {
  puts [format "grid drop over the limit: %.2f%% against %s%%" $worst $::env(GRID_LIMIT)]
  exit 1
}
