set_units -time ps -capacitance fF

# placed under every instance
set clears [all_registers -async_pins]
set_false_path -hold -to $clears

# a register the lane netlist does not hold, as after a rename in the RTL
set_false_path -hold -to [get_cells u_rx_elastic.read_pointer_copy*]
