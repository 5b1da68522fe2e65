Top: clock trunks, branches and their balance
==============================================

The core and transmit clocks are built by ``flow/top/cts.tcl`` as the plan sets them out in
section Clocking. A binary trunk of equal buffers (BUFx12, BUFx8, BUFx6f, BUFx4) runs from the
middle of the lanes' clock pins along the bottom rows of the band to a tap above each lane's
north-edge pin. The tree builder then builds only the trees behind the muxes and gates, and the
ring and scan clocks from their pins. Each top branch (``g_branch[N]``) and each central tree
then gets a chain of BUFx2 in front of its mux that brings the mean arrival of its interface
registers (those with a path to or from the lane's pins on that clock) to the mean arrival of the
lane's own registers, taken as the arrival at the lane's pin plus half way through the clock tree
path of the lane's view. The balance is made again on the global routes, where chains can also
lose buffers.

The steps below were judged at the clock tree stage on the lane's depth-32 views and the top
netlist of 16,121 cells. Arrivals are late ones at SS; "across partitions" is the spread between
the lanes' registers (pin plus the view's shortest and longest tree path) and the top's interface
registers of the same clock.

================================================  =============  ===============  ============
step                                              core across    central core     core setup
                                                  (ps)           interface (ps)   SS (ps)
================================================  =============  ===============  ============
trees below the muxes, no padding                 333.5          206 (lanes 432)  --
central trees and early branches padded           121.3          420              +49.5
SRAM clock pins on a buffer of their own          83.0           420              +49.8
branches one level above the tap                  61.6           420              +97.3
the branch still late (lane 7, 43.5 ps) raised    43.6           421              +38.2
================================================  =============  ===============  ============

On the lane's depth-48 views the same flow gave 43.3 ps across at the tree stage. The enable
registers placed beside their gates (below) brought it to 32.4 ps, with core setup +63.5 ps.

The first attempt at the trees did not list the central muxes' outputs, because the name pattern
missed ``u_core_mux.u_mux``. The tree builder then took the 1,087 central core registers as sinks
of the ``scan_clk`` net behind an unbuffered mux, with a 5.4 ns edge::

    [INFO CTS-0901]  Latency 949.9 - 2632.7 ps, skew 1682.8 ps, largest slew at a register 5412.7 ps

Hanging both SRAM clock pins (25 fF each) on the nearest leaf slowed that leaf's registers, which
are the deskew input registers, to a 159 ps edge. They now take a BUFx12 of their own on the net
one buffer above that leaf, which keeps their arrival at the leaves' and the registers' edge at
30 ps.

Each branch's registers spread from its lane towards the centre of the band (lane 0's from x = 20
to 235 um), so a branch tree is 93 to 180 ps deep against the lane's own 186 to 221 ps. Fed from
the tap, the branches of lanes 0 and 7 came 40 to 65 ps after their lanes, so every branch now
takes the trunk at the level above its tap and is padded from there. Part of the remaining delay
was the branch's enable register, which the placer had put up to 100 um from its gate on the same
mux output, so the gate's clock input had a slow edge (93.8 ps at SS at that register). With the
register and the inverter behind it placed beside the gate, no branch comes late any more, and
the step that moved a late branch one more trunk level up no longer acts. Moving the mux and gate
to the middle of their registers instead (tried once) unbalanced the taps by 13.5 ps and gained
little (116.7 ps across), so it was not kept.

Arrivals on the global routes differ from the tree's estimate by 20 to 60 ps, the central
transmit tree most (395 to 454 ps at SS). Balancing only at the tree stage left the transmit
ports' hold 34 ps short at FF, and hold repair then put five buffers on every ``tx_data`` net.
Those nets run from the lanes' south pins to the ports under them, where the die has no rows, so
the buffers stood in the band 124 um away, with 540 ps edges, and cost 249 ps of transmit setup::

    u_lane7/tx_data[30] (rtmr_lane)   528.76  761.95
    hold13368/Y (BUFx4_ASAP7_75t_R)   165.26  927.21
    ...
    -248.77   slack (VIOLATED)

The PHY nets are now kept from every repair, and the branches are balanced again on the global
routes before repair. Transmit setup at global route went from -248.8 to +38.5 ps.

Result on the lane's depth-48 views (final run), after the tree and after routing, in ps:

=========  ========================  ============  ============  ============  ============
clock      figure                    tree, SS      tree, FF      routed, SS    routed, FF
=========  ========================  ============  ============  ============  ============
core_clk   taps within               0.8           0.8           14.1          9.1
core_clk   across partitions         32.4          45.7          71.6          53.5
core_clk   insertion, largest        473.3         266.6         476.4         254.2
tx_clk     taps within               2.0           1.6           12.4          8.0
tx_clk     across partitions         29.9          42.5          40.4          32.9
tx_clk     insertion, largest        466.8         261.9         449.8         245.0
=========  ========================  ============  ============  ============  ============

Insertion counts from the block pin, root mux and gate included, to the latest register of
either side. The per-lane table is in each stage's ``*.trunks`` report. The taps drift apart by up
to 14 ps once routed, as the trunk nets carry no layer or width rule yet, and the branches gain
20 to 50 ps against their estimate on the global routes, where they are balanced again.

Not checked: the typical corner, and the 60 ps clock edge that sign-off asks at TT (the slowest
edge at SS is 50.5 ps, at an SRAM's read clock). The lanes' side rests on their views' clock tree
paths, not on flat timing, and the lanes' own interface registers are taken as their whole tree.
