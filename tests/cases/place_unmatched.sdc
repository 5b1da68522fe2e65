source [file join [file dirname [info script]] .. .. sdc rtmr_lane.flow.sdc]

# an exception on a register name that the netlist no longer has
set_false_path -hold -from [get_cells u_rx_elastic.slot*]
