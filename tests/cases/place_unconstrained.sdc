source [file join [file dirname [info script]] .. .. sdc rtmr_lane.flow.sdc]

# tx_idle left without its output budget
unset_output_delay -clock tx_clk [get_ports tx_idle]
