set_units -time ps -capacitance fF
