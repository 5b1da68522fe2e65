Lane: clock tree and the chain exceptions
==========================================

The first run of the clock tree stage built good trees (insertion 138 to 229 ps at SS, skew 3 to
7 ps by the tree builder's own count, slowest register clock edge 33 ps), but after the tree
three functional clocks missed setup at one endpoint each, at both corners::

    Startpoint: scan_lockup_1_0 (negative level-sensitive latch clocked by core_clk)
    Endpoint: u_ring_station.position[0]$_SDFF_PP0_
    Path Group: ring_clk
            -469.19   slack (VIOLATED)

Every failing endpoint was the scan input of a flop behind a lockup latch of another tree. The
placement stage makes those crossings false when it stitches the chains, but that exception lived
only in the placement session. The clock tree stage reads the flow's constraints again, before the
tree and once more after it so that the port budgets count from the mean register arrival, and
the exception was gone.

The exception is now one procedure of the flow, ``chain_exceptions``, which the stitch calls and
every later stage calls again after reading the constraints. The same netlist (15,073 cells) and
placement, repaired after the tree at both corners:

==============  ====================  ====================
clock (SS)      setup before (ps)     setup after (ps)
==============  ====================  ====================
core_clk        +130.6                +134.0
ring_clk        -469.2                +4399.6
rx_clk          -180.0                +362.9
tx_clk          -170.9                +176.3
==============  ====================  ====================

Hold after repair is met on every clock at both corners (worst +6.0 ps at FF, on core_clk), with
304 hold buffers. The tree keeps every receive register within 225 ps of ``rx_clk`` at SS (limit
350 ps). The root mux of each tree, and the gate behind the core and transmit muxes, are placed at
their clock pin and fixed before the tree is built.

Two ends outside the clocks' own groups cannot be met and are left to the constraints: the held
elastic words' 700 ps bound also covers the path from the last flop of chain 0 to ``scan_out[0]``
(-1949 ps), and ``scan_mode``, which the flow leaves free, is timed as a clock gating check at the
root muxes (-4941 ps hold at FF). Both are properties of the flow's SDC, not of the layout.
