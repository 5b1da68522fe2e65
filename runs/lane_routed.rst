Lane: first routed layout
=========================

The lane was taken from its placement to a filled, routed layout and a merged GDS, on the
netlist of 15,073 cells (3,967 registers) that synthesis gave at the time. The outline was derived
from that netlist by the floorplan (42.44 x 124.20 um, core 40.28 x 122.04 um). The clock tree
stage repairs setup and hold at SS and FF together, global routing repairs once more on its own
estimates, and detailed routing is then timed on extracted wires.

Global routing ended without overflow. The busiest gcells reach 76% of what the detailed router
can fill, and M4 is the busiest layer at 23%::

    Total           757180        135643           17.91%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (33.1, 69.5) (35.3, 71.8) um: 76% of what detailed routing can fill

The detailed router closed in its fifth pass with no violation, the antenna check found none (the
kit's LEF has no antenna rules) and the wiring check found no open. After fill the router's own
check of the whole layout reported no violation, and no pin breaks a slew, capacitance or fanout
limit.

Slack by clock, worst setup and hold, on the global routes and after detailed routing:

==========  ===================  ===================  ===================  ===================
clock       global route, SS     global route, FF     routed, SS           routed, FF
==========  ===================  ===================  ===================  ===================
core_clk    +96.6 / +46.1        +206.3 / +12.6       +107.1 / +44.1       +210.9 / +11.3
rx_clk      +353.2 / +49.5       +465.9 / +13.3       +356.1 / +52.5       +462.4 / +14.7
tx_clk      +163.5 / +40.5       +242.3 / +9.2        +171.4 / +37.3       +249.6 / +10.9
ring_clk    +4401.1 / +35.3      +4560.3 / +6.9       +4423.6 / +38.3      +4569.2 / +8.5
scan_clk    +468.0 / +22.4       +580.5 / +6.4        +491.7 / +22.7       +594.1 / +6.0
==========  ===================  ===================  ===================  ===================

No clock has a negative TNS. The worst setup path of ``core_clk`` is the core reset input into
its port register, behind four hold buffers, because its input budget counts from the mean
register arrival with a minimum of 0.

Clock trees on the routed layout (latency at the registers with 5% derates, skew as the spread of
those arrivals, without credit for the common path):

==========  ==============  ============  ==============  ============
clock       latency SS      skew SS (ps)  latency FF      skew FF (ps)
==========  ==============  ============  ==============  ============
core_clk    178 to 235      56.5          103 to 136      33.0
rx_clk      164 to 209      44.5          97 to 123       26.4
tx_clk      169 to 219      49.8          101 to 126      24.6
ring_clk    110 to 143      32.9          63 to 83        19.4
scan_clk    261 to 336      74.8          152 to 193      41.7
==========  ==============  ============  ==============  ============

The slowest register clock edge is 34.5 ps at SS. The lane holds 16,613 cells, 2,636 um2 without
taps and fill, 54% of the core with the taps. The layout picture is ``rtmr_lane_routed.png``.

Not checked: the kit's DRC deck, LVS and sign-off's own extraction and timing were not run on
this GDS. The typical corner was written as a view only and not repaired. The two constraint ends
described in ``lane_clock_tree.rst`` (``scan_out[0]`` and the root mux gating checks) still fail
and are excluded from the clock figures above. The fast-corner SIMPLE RVT Liberty lacks one arc
group of the XOR and XNOR cells that the slow one has (STA-1122), so those arcs are passed by at
FF. The RTL was still changing, so the lane is to be rerun on the next netlist.
