source [file join [file dirname [info script]] common.tcl]

set level $::env(VIEW_LEVEL)
set view $::env(VIEW_NAME)
set mode $::env(VIEW_MODE)
set out_dir $::env(LANE_BUILD)
set rcx_rules [platform_file rcx_patterns.rules]

# one corner and one mode a session, so that no other corner's delays leak into the view
read_platform
read_db $out_dir/6_final.odb

# The view is read from the mode's constraints without the port drivers, which would count the
# driving cell into every arc of the clock ports.
set skip_port_drivers 1
set ::clock_tree_built 1
read_constraints sdc/$level.$mode.sdc $out_dir/views_${view}_$mode.sdc.log

# In shift no scan flop takes its D pin, which the constraints of the mode say by a false path to
# those pins. The model writer leaves out exceptions given with -to, so the D pins' checks are
# disabled here instead; otherwise every functional input of the lane would carry setup and hold
# checks on scan_clk that no shift cycle makes.
if {$mode eq "scan"} {
  set scan_flops [get_cells -filter "ref_name =~ SDF*"]
  puts "view $view $mode: D pin checks disabled on [llength $scan_flops] scan flops"
  set_disable_timing -from CLK -to D $scan_flops
}

set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $rcx_rules -for_timing
write_timing_model -library_name ${level}_$view -cell_name $level $out_dir/${level}_$view.$mode.lib
