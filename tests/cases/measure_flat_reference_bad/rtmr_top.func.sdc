set_units -time ps -capacitance fF

# a clock that reaches the lanes' registers only, under a name that is no receive clock
create_clock -name lane_clock -period 995 [get_ports rx_clk_0]

source /opt/signoff/sdc.tcl

set edge [at_mean_arrival lane_clock]
set_input_delay {*}$edge -max 400 [get_ports rx_data_0*]
set_input_delay {*}$edge -min 0 [get_ports rx_data_0*]
