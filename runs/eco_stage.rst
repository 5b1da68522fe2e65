ECO stage of the top: first run with the deskew patch
=====================================================

The ECO stage (``make eco-final``) takes release 1.2's routed top, as the frozen flow builds it,
to a routed and filled layout of the patched RTL. The patched copy of the sources is
synthesized with the frozen top's script and options. The fan-in cones of every register, SRAM
input and output port whose function differs between the frozen and the new synthesized netlist
are copied from the new netlist into the frozen database, frozen gates that compute a needed
net are used in place of a copy, and the gates left without loads are removed. New cells are
placed with every frozen cell locked, each new register takes the nearest leaf of its clock
tree, timing is repaired with every frozen cell and unchanged net held, and only the nets whose
pins changed are routed again. No floorplan, global placement or clock tree step runs. The
figures below come from the stage at commit c4f5af4 and the sign-off configuration at da98077,
run on the frozen build that make produces from the same checkout.
The stage's second version (commit 8055e70), which repairs again on the global route's wires and
swaps late cells to their fastest flavour, and its full sign-off are in *Functional ECO 1 of the
top*.

Cone
----

The cone report (``eco1/flow/eco.cones``) for the deskew patch:

.. code-block:: text

    frozen netlist   build/synth/rtmr_top/synth.v: 17362 cells, 4121 registers, macros and gates
    new netlist      build/eco1/synth/synth.v: 19031 cells, 4401 registers, macros and gates
    cone roots       8434 alike, 1205 of 1524 others proved equal, 0 read removed registers, 956 changed, 328 new clock pins
    registers        328 added, 48 removed
    gates to add     4753 (AND2 405, AND3 162, AND4 102, AND5 48, AO21 408, AO221 68, AO32 880, AO33 37, AO331 64, AO332 127, AOI21 18, AOI211 3, AOI22 2, INV 1112, NAND2 86, NOR2 63, OA21 262, OA211 121, OA22 43, OA33 72, OA331 129, OA332 88, OAI21 59, OAI22 11, OR2 158, OR3 133, OR4 46, OR5 41, XOR2 5)
    frozen gates     945 reused as sources of new cones, 777 nets proved equal to frozen ones in 1744 pairs of equal simulated values
    gates to remove  3046 frozen gates of the layout left without loads
    nets with pins   5081 new, 2195 of the layout that gain or lose a pin, clock leaves aside

The 956 changed roots are the D inputs of ``marked`` (256) and ``wild_marked`` (256), the write
and read pointers (40 each), ``missed_words`` (56), the other deskew registers of every lane, the SRAMs' write
enables and the link controllers' lane registers. The gate count to remove was counted on the
layout's netlist and equals what the stage swept (2,830 and 216 gates in two sweeps). The added
registers are plain flip-flops (``DFFHQN``) on the leaves of their trees, and the removed ones
were scan flops whose chain places the stage closed (48).

Causes and fixes
----------------

The first run placed each new cell at the mean of the placed cells on its nets, cone by cone from
the frozen ends. High-fanout nets pulled cells across the band, and a cell placed before its
neighbours in the cone kept the place of its first frozen pin. The half-perimeter wire length of
the layout's nets rose from 252,283 um to 324,050 um (28%), the new cells' own nets holding
54,000 um, many of them two-pin nets of 80 to 95 um. The router's check of that placement said
it may not route (4,707 tracks over 115%), and the route stopped with 13,078 violations (29,270
after its first pass). The stage had not looked at the count and went on to fill. New cells now
move, pass by pass, to the mean of the other pins of each of their nets of 24 pins or fewer,
each net counting once, until a pass moves them less than 1 um in all (138 passes). The wire
length is then 282,525 um (12% over the frozen top), and the check says the layout will route
(622 tracks over 115%).

That route stopped with 3,735 violations, 2,926 of them between x = 180 and 200 um, round lane
3's SRAM. The link controllers sit on both sides of that SRAM, and the nets that cross its x
range rose from 886 to 1,003. The fakeregfile blocks M1 to M4 and its grid takes M5, so a net
passes an SRAM only in the rows above and below it (3.4 and 3.8 um) or on M6 over it. After the
frozen route these held, at x = 188.8 um, 57 M2, 62 M4 and 43 M6 wires above the SRAM, 66, 65
and 41 below it, and 189 M6 wires over it. Keeping new cells 4 um off the SRAMs, and putting a
cell near an SRAM on the side that leaves fewer of its nets crossing, left 2,969 violations and
changed the crossings by 2. Further router calls from there stayed near 3,000, and the router
named the SRAM. The incremental global route is now given no room on M2, M4 and M6 beside and
over each SRAM (4 um either side), so that changed nets pass over the lanes, whose abstracts
leave M6 and M7 free. At half room (2 um either side) one router call left 395 violations. With
no room the first call left 64, over lane 3, and a second call from its wires none. The stage
now calls the router again while its count falls, and stops with an error when violations are
left.

Results
-------

The stage ran in 32 minutes on 8 threads (``make eco-final``), after 13 s of synthesis:

==================================  ==========
step                                wall time
==================================  ==========
cone comparison                     40 s
edits, sweep, placement, repair     49 s
router, first call (64 left)        16.0 min
router, second call (none left)     8.0 min
routed repair on extracted wires    6 min
fill, checks, views                 12 s
GDS merge and change count          30 s
==================================  ==========

Changes against the frozen top's DEF, as the sign-off configuration's frozen check counts them:

==================  ========  ======  ==========================================
figure              frozen    ECO     goal
==================  ========  ======  ==========================================
cells (fill aside)  25,358    27,693
cells added                   5,429   at most 6,400
cells removed                 3,094   at most 3,250
cells resized                 0
cells moved                   0       0
nets rerouted                 13,791  at most 15,200
router violations   0         0
==================  ========  ======  ==========================================

The stage's own comparison of the DEFs (``eco_6_final.changes``) counts 5,429 new nets, 3,097
removed, 2,259 with changed pins and 3,014 that kept their pins but were moved by the router. The stage itself routed 7,629 nets anew. The frozen
check passes with the ``except`` list of ``signoff/rtmr_top_eco1.toml`` (``--only frozen,goals``,
7 of 7 items, 3,094 placement and 376 clock tree changes allowed), and so do the four goals.
``make eco-equiv`` proves the ECO's ``final.v`` equivalent to the patched RTL (16 boxes, scan
held off).

Slack in ps from sign-off (``--only slack,electrical``), worst setup and hold, against the frozen
top's flow report:

==============  ======================  ====================
mode, corner    frozen, setup / hold    ECO, setup / hold
==============  ======================  ====================
func, SS        +21.0 / +28.2           -534.2 / +54.8
func, TT                                -83.1 / +32.5
func, FF        +218.7 / +8.7           +118.4 / +14.9
scan, SS                                +940.2 / +28.7
scan, FF                                +846.2 / +7.7
==============  ======================  ====================

The frozen column is the flow's own report with both modes in one SDC. Setup fails at SS in
func on 147 of 9,501 endpoints (31.0 ns in all) and at TT on 17, and 333 pins break the 320 ps
slew limit at SS (76 at TT, 7 at FF). Hold meets everywhere, and no pin breaks its capacitance
limit. The worst path runs from ``u_link_map.member[30]`` through frozen gates into a new cone
of ``g_link[3].u_deskew_link.settle[4]``:

.. code-block:: text

    323.35  783.23 ^ u_link_map.member[30]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    354.86 1138.10 v _24469_/Y (INVx1_ASAP7_75t_R)
    200.79 1338.89 ^ rebuffer4423/Y (INVx1_ASAP7_75t_R)
    ...
    -558.61   slack (VIOLATED)

The placement estimate after the repair read +49.1 ps of setup at SS, and the routed layout
-713.2 ps before the routed repair, which took it to -558.6 ps in the flow's report. The misses
sit on frozen nets that gained loads in new cones on the other side of lane 3's SRAM. The route
now takes such nets round the SRAM over the lane. Before the routed repair the membership net
``_03692_``, whose pins span 22 um, held 177 um of wire (the repair then split it), and the
frozen ``net4441`` holds 180 um where it held 41. Their
drivers are frozen registers and gates of the smallest drive, which the repair may not resize,
and the repair did not buffer them enough. The route's detour and the timing miss are the two
sides of the same shortage of tracks beside the middle SRAMs.

Goals
-----

The goals follow from the cone report, with a margin, not from the result:

* cells added: the cone brings 5,081 cells (4,753 gates and 328 registers). The frozen flow's
  setup and design repair put in 2,505 buffers for 17,362 synthesized cells (14.4%), so the
  repair is allowed 732 cells more. With a margin of 10%, 5,813 gives at most 6,400.
* cells removed: 3,046 gates and 48 registers, counted on the layout's netlist before the
  stage, plus 5% for cells that a repair might take out, gives at most 3,250.
* cells moved: the stage locks every frozen cell, so 0.
* nets rerouted: the cone's 5,081 new nets, the 732 nets of the repair allowance, the 3,094
  nets of the removed cells, the 2,195 frozen nets that gain or lose a pin and about 45 clock
  leaves give 11,147. Frozen neighbours that the router moves are allowed half of the 8,053
  routed nets, which gives at most 15,200.

Not checked
-----------

Only the frozen, goals, slack and electrical groups of the ECO's sign-off ran, and ECO
equivalence through ``make eco-equiv``. The routing, antenna, DRC, LVS, power, IR drop, crossings
and function groups, and the project's own measurements on the ECO top, were not run here. The
328 new registers are plain flip-flops outside the scan chains, so scan shift does not reach
them, and this is not yet in the specification's scan figures. A restart of ``eco.tcl`` from a
saved step (``ECO_FROM=place``) stopped in the incremental global route on unplaced new cells
and was not followed. The setup and slew misses above are open: the targets of setup at SS in
func and of slew are not met by this run.
