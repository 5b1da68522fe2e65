source [file join [file dirname [info script]] common.tcl]

set level $::env(VIEW_LEVEL)
set view $::env(VIEW_NAME)
set out_dir $::env(LANE_BUILD)
set rcx_rules [platform_file rcx_patterns.rules]

# one corner a session, so that no other corner's delays leak into the view
read_platform
read_db $out_dir/6_final.odb

# The view is read from the functional constraints without the port drivers, which would
# count the driving cell into every arc of the clock ports.
set skip_port_drivers 1
set ::clock_tree_built 1
read_constraints sdc/$level.func.sdc $out_dir/views_$view.sdc.log
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $rcx_rules -for_timing
write_timing_model -library_name ${level}_$view -cell_name $level $out_dir/${level}_$view.lib
