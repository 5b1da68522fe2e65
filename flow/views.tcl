source [file join [file dirname [info script]] common.tcl]

set level $::env(VIEW_LEVEL)
set view $::env(VIEW_NAME)
set out_dir $::env(LANE_BUILD)

# one corner a session, so that no other corner's delays leak into the view
read_platform
read_db $out_dir/3_place.odb

# The view is read from the functional constraints without the port drivers, which would
# count the driving cell into every arc of the clock ports.
set skip_port_drivers 1
read_constraints sdc/$level.func.sdc $out_dir/views_$view.sdc.log
estimate_parasitics -placement
write_timing_model -library_name ${level}_$view -cell_name $level $out_dir/${level}_$view.lib
