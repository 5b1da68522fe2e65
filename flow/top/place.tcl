source [file join [file dirname [info script]] .. common.tcl]

set out_dir $::env(TOP_BUILD)
set lane_dir $::env(LANE_BUILD)

read_platform [list $sram_lef $lane_dir/rtmr_lane.lef] [list $sram_liberty $lane_dir/rtmr_lane_slow.lib]
read_db $out_dir/2_pdn.odb
read_constraints $::env(TOP_SDC) $out_dir/3_place.sdc.log
source $repo_dir/tools/top_layout.tcl

global_placement -timing_driven -density $place_density

# the top's own chains are 32 to 35; the lanes' chains pass through it from port to port
set scan_first_chain 32
source $flow_dir/scan_stitch.tcl
global_placement -incremental -density $place_density

# Port buffers of the other edges: every port but a clock that still meets a lane pin or a logic
# cell, the chain ends among them, gets a buffer at its pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$port getSigType] in {POWER GROUND} || [$port getName] in $clock_ports
      || [llength [$net getITerms]] == 0} {
    continue
  }
  set buffered 1
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 0
    }
  }
  if {$buffered} {
    continue
  }
  set box [$port getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
  set name port_buffer_[string map {[ _ ] {}} [$port getName]]
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [$net getName]] -location [list $x $y] \
                -buffer_name $name -net_name ${name}_net]
  set inst [$block findInst [get_full_name $buffer]]
  $inst rename $name
  [[$inst findITerm [expr {[$port getIoType] eq "INPUT" ? "Y" : "A"}]] getNet] rename ${name}_net
}
detailed_placement
connect_supplies

# a kept bad case, to show that the checks below stop the run
if {[info exists ::env(FLOW_PLACE_CASE)]} {
  source $::env(FLOW_PLACE_CASE)
}
check_macros
check_supplies
check_placement

estimate_parasitics -placement
# The lane's timing view has no check at rx_rst_n, whose release is bounded inside the lane by
# its own constraints, so those pins alone may stand unconstrained here.
check_constraints $out_dir/3_place.constraints {u_lane*/rx_rst_n}
report_clock_slack $out_dir/3_place.slack
report_checks -path_delay max -group_path_count 1 -endpoint_path_count 1 > $out_dir/3_place.setup.rpt
report_checks -path_delay min -group_path_count 1 -endpoint_path_count 1 > $out_dir/3_place.hold.rpt
report_design_area

save_stage $out_dir 3_place
