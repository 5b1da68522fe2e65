Runs
====

Setup figures are at the slow corner (SS, 0.63 V, 100 C) and hold figures at the worse of the
slow and the fast corner (FF), with the flow's constraints, 5% OCV and the locked uncertainties.
Up to placement the clocks are ideal and the wires estimated from the placement, and hold there is
shown for completeness only. From the clock tree on the clocks are propagated, the port budgets
count from the mean register arrival, and the wires are estimated from the placement, then from
the global routes, then extracted from the routed layout. The top's figures rest on the lane's
placed timing view and on the SRAM's typical view, so they are estimates.

==========================  =====  =================  ========  =========  =========  ========  =====  ==========  ===========
run                         level  stage              WNS (ps)  TNS (ps)   hold (ps)  overflow  DRC    area (um2)  utilization
==========================  =====  =================  ========  =========  =========  ========  =====  ==========  ===========
lane, free port registers   lane   global placement   +34.8     0          -12.5      0.100     --     2587        53.4%
lane, port register strips  lane   global placement   +37.7     0          -12.5      0.097     --     2588        53.4%
lane                        lane   global placement   +15.3     0          -8.1       0.098     --     2596        53.1%
lane, new netlist           lane   global placement   +132.0    0          -8.1       0.098     --     2615        53.2%
lane, no chain exceptions   lane   clock tree         -469.2    -820.1     +2.2       --        --     2657        54.0%
lane                        lane   clock tree         +134.0    0          +6.0       --        --     2662        54.1%
lane                        lane   global route       +96.6     0          +6.4       0         --     2668        54.3%
lane                        lane   routed, filled     +107.1    0          +6.0       0         0      2668        54.3%
top, deskew fences (trial)  top    global placement   -70.8     -669       -7.0       0.093     --     --          --
top                         top    global placement   -140.0    -19684     -7.0       0.100     --     2288        33.0% band
top, routed lane views      top    global placement   -167.2    -4530      +25.7      0.100     --     --          --
top, tree balance only      top    global route       -248.8    -26697     +0.9       0         --     --          --
top, depth-48 lane views    top    global placement   -196.6    -603       +33.8      --        --     2810        --
top                         top    clock tree         +63.5     0          -123.3     --        --     3012        37.0% band
top                         top    global route       -49.4     -141       -122.8     0         --     3408        41.9% band
top                         top    routed, filled     +14.0     0          -123.0     0         0      3427        42.2% band
top, netlist of 16,284      top    global placement   +7.5      0          +41.8      --        --     --          --
top, netlist of 16,284      top    clock tree         +43.4     0          -123.3     --        --     --          --
top, netlist of 16,284      top    global route       -0.5      -0.5       -122.8     0         --     --          --
top, netlist of 16,284      top    routed, filled     +1.8      0          -123.0     0         0      3491        42.9% band
lane, depth 48, final        lane   routed, filled     +107.4    0          +13.8      0         0      3738        56.0%
top, commit 3355a74         top    routed, filled     +5.1      0          +7.0       0         0      3468        --
lane, cells recovered       lane   routed, filled     +64.3     0          +10.7      0         0      3684        58.0%
top, on that lane           top    routed, filled     +4.4      0          +5.8       0         0      3464        --
top, two-mode lane views    top    routed, filled     +3.1      0          +7.4       0         0      3445        --
top ECO, deskew patch       top    routed, filled     -558.6    -34002     +8.4       --        0      --          --
lane, repaired RTL          lane   routed, filled     +73.8     0          +8.0       0         0      3756        58.0%
top, repaired RTL           top    global route       +12.5     0          +5.4       0         --     --          --
top, repaired RTL           top    routed, filled     +15.2     0          +7.0       0         0      3671        --
top, 25 ps setup in hand    top    routed, filled     +30.8     0          +7.0       0         0      3672        --
lane, ring count baseline   lane   routed, filled     +56.0     0          +9.9       0         0      3769        58.0%
top, on that lane           top    global route       +21.1     0          +6.9       0         --     --          --
top, on that lane           top    routed, filled     +27.1     0          +7.7       0         0      3674        --
lane, pin reset views       lane   routed, filled     +60.0     0          +7.1       0         0      3749        57.9%
top, on that lane           top    global route       -162.6    -631       +3.7       0         --     --          --
top, on that lane           top    routed, filled     +34.1     0          +8.4       0         0      3658        --
top, rejoin repair          top    global route       -50.6     -160       +6.9       0         --     --          --
top, rejoin repair          top    routed, filled     +32.1     0          +7.5       0         0      3620        --
lane, relock error bit      lane   global route       +55.3     0          +9.8       0         --     --          --
lane, relock error bit      lane   routed, filled     +54.6     0          +8.6       0         0      3757        58.0%
top, on that lane           top    global route       -113.6    -376       +6.5       0         --     --          --
top, on that lane           top    routed, filled     +33.0     0          +7.5       0         0      3625        --
==========================  =====  =================  ========  =========  =========  ========  =====  ==========  ===========

WNS and TNS are the worst and the sum over the clocks' own path groups. Two ends outside them,
which the flow's constraints cannot meet, are described in ``lane_clock_tree.rst``. Overflow is
the placer's density overflow up to placement and the global router's track overflow after it. Area counts standard cells and taps, not
fill, and not the lanes or SRAMs in the top. Utilization is over the rows: the lane's core, and
for the top the band, which alone carries rows.

Slack by clock of the runs ``lane`` and ``top`` at global placement above (the routed lane is in
``lane_routed.rst``):

=========  ============  ============  ===========  ===========
clock      lane setup    lane hold     top setup    top hold
=========  ============  ============  ===========  ===========
rx_clk     +151.3        -8.1          +516.2       -7.0
core_clk   +134.1        -8.1          -140.0       +42.9
tx_clk     +15.3         -6.7          +187.9       +56.3
ring_clk   +4529.2       -7.9          +480.4       +54.4
scan_clk   +427.5        +18.4         +480.4       +39.1
=========  ============  ============  ===========  ===========

The top's rows from the clock tree on rest on the routed depth-48 lane's views. Their hold
column is the receive input check at the lanes' ``rx_data`` pins, whose budget still counts from
the clock pin (``top_routed.rst``). The top's own register paths hold by at least +5.2 ps after
the tree and +5.7 ps routed (+5.9 and +15.9 ps on the newer netlist); on the global routes
scan_clk missed by 9.1 ps at FF. The row
"tree balance only" is the transmit port failure described in ``top_clock_tree.rst``, on the
depth-32 views.

The records of the runs that decided something are in ``lane_port_registers.rst``,
``top_placement.rst``, ``lane_clock_tree.rst``, ``lane_routed.rst``, ``top_clock_tree.rst``,
``top_routed.rst``, ``placement_guards.rst``, ``lane_outline.rst``, ``lane_cell_growth.rst`` and
``lane_hold_budgets.rst``.
