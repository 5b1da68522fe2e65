Runs
====

Every figure below is at the slow corner (SS, 0.63 V, 100 C) with the flow's constraints, 5% OCV
and the locked uncertainties, on wires estimated from the placement and with ideal clocks. Hold
before the clock tree is shown for completeness only. The top's figures rest on the lane's
placed timing view and on the SRAM's typical view, so they are estimates. No run has reached
routing yet, so no DRC count exists.

==========================  =====  =================  ========  =========  ========  ========  =====  ==========  ===========
run                         level  stage              WNS (ps)  TNS (ps)   hold (ps) overflow  DRC    area (um2)  utilization
==========================  =====  =================  ========  =========  ========  ========  =====  ==========  ===========
lane, free port registers   lane   global placement   +34.8     0          -12.5     0.100     --     2587        53.4%
lane, port register strips  lane   global placement   +37.7     0          -12.5     0.097     --     2588        53.4%
lane                        lane   global placement   +15.3     0          -8.1      0.098     --     2596        53.1%
top, deskew fences (trial)  top    global placement   -70.8     -669       -7.0      0.093     --     --          --
top                         top    global placement   -140.0    -19684     -7.0      0.100     --     2288        33.0% band
==========================  =====  =================  ========  =========  ========  ========  =====  ==========  ===========

WNS and TNS are the worst and the sum over all clocks. Area counts standard cells and taps, not
fill, and not the lanes or SRAMs in the top. Utilization is over the rows: the lane's core, and
for the top the band, which alone carries rows.

Slack by clock of the last run of each level:

=========  ============  ============  ===========  ===========
clock      lane setup    lane hold     top setup    top hold
=========  ============  ============  ===========  ===========
rx_clk     +151.3        -8.1          +516.2       -7.0
core_clk   +134.1        -8.1          -140.0       +42.9
tx_clk     +15.3         -6.7          +187.9       +56.3
ring_clk   +4529.2       -7.9          +480.4       +54.4
scan_clk   +427.5        +18.4         +480.4       +39.1
=========  ============  ============  ===========  ===========

The records of the runs that decided something are in ``lane_port_registers.rst`` and
``top_placement.rst``.
