ECO stage of the top
====================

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

The goals follow from the cone report, with a margin, not from the result. They were first set
for the cone of the first patch (5,081 cells, 3,094 removed) and were set again, by the same
rules, when the registered note flag changed the cone (section *Third version*):

* cells added: the cone brings 5,293 cells (4,957 gates and 336 registers). The frozen flow's
  setup and design repair put in 2,505 buffers for 17,362 synthesized cells (14.4%), so the
  repair is allowed 762 cells more. With a margin of 10%, 6,055 gives at most 6,700.
* cells removed: 3,168 gates and 48 registers, counted on the layout's netlist before the
  stage, plus 5% for cells that a repair might take out, gives at most 3,400.
* cells moved: the stage locks every frozen cell, so 0.
* nets rerouted: the cone's 5,293 new nets, the 762 nets of the repair allowance, the 3,216
  nets of the removed cells, the 2,243 frozen nets that gain or lose a pin and about 45 clock
  leaves give 11,559. Frozen neighbours that the router moves are allowed half of the nets that
  the stage routes anew, counted from the cone as its new nets, the repair allowance, the frozen
  nets that change pins and the clock leaves (8,343), which gives at most 15,800. For the first
  patch this share was taken from the 8,053 nets that the stage's first run had routed.

Third version: scan, frozen drivers and repeated repair
-------------------------------------------------------

The RTL patch now keeps the deskew's ``missed`` flag in a register of its own, set while the
note count is not zero, which took the count's zero test off the link's retry path. The cone
report of that patch:

.. code-block:: text

    new netlist      build/eco1/synth/synth.v: 19198 cells, 4409 registers, macros and gates
    cone roots       8526 alike, 1113 of 1436 others proved equal, 0 read removed registers, 964 changed, 336 new clock pins
    registers        336 added, 48 removed
    gates to remove  3168 frozen gates of the layout left without loads
    nets with pins   5293 new, 2243 of the layout that gain or lose a pin, clock leaves aside

With the flag alone the worst paths moved to other new cones of the link controllers. On the
routed layout they ran from ``lane_read[0]`` and from lane 0's ``overrun`` into ``stepping``,
``settle`` and ``skew_error`` of links 0 and 1, 18 to 30 cells deep, where one-drive inverters
that the placement repair had put in drove 32 to 39 fF of wire round the SRAMs (514 ps of slew).
The stage log showed why the repair left them: the repair on the global route's wires ended at
-8 ps by its own estimate, and legalizing its cells and the incremental route, which left an
overflow of 3,043 beside the SRAMs, took the estimate back to -365 ps. Three changes followed:

* a frozen driver whose changed net reaches new loads over 20 um away gets a buffer beside it
  for those loads (216 drivers), since the stage holds frozen cells at their size;
* ``repair_design`` keeps a fifth of the slew limit in hand and cuts wires at 100 um, as the
  frozen tree step does;
* the repair on the global route runs again on each new route while the worst slack gains more
  than 10 ps, three rounds at most.

The except list of removed gates in ``signoff/rtmr_top_eco1.toml`` is written by
``scripts/eco_except.py`` from the frozen and the ECO DEF (``make eco-except``). ``make
eco-except-case`` checks the committed list against the layout and rejects a copy with one gate
left out (``FAIL the except list of build/eco1/except_case/short.toml differs from the 3168
removed gates``).

Each new register also becomes a scan flop of its drive and flavour (``SDFH``) under its own
name, and joins the chain just ahead of the nearest frozen scan flop on its clock leaf, so the
stage puts all 336 in the top's four chains. The scan shift simulation of the final netlist
shifts 4,349 flops on chains 32 to 35 (1,123, 1,128, 1,082 and 1,016) with no mismatch.

Worst setup and hold at the stage's steps, in ps, from its own reports (slow corner for setup,
the worse of both for hold), for the same stage without the repeated rounds and for commit
4de63c7:

========================================  ==================  ==================
step                                      without rounds      4de63c7
========================================  ==================  ==================
placement, after the repair               +49.1 / +34.9       +49.1 / +34.9
global route, before its repair           -715.5              -715.5
global route, after round 1               -364.6              -364.6
global route, after rounds 2 and 3                            -331.4, -259.2
routed, before the routed repair          -251.2              -172.1
routed, after the routed repair           -248.4              -167.4
final, after the threshold swap           -196.9 / +6.1       -128.2 / +3.9
limit violators in the final report       63                  57
cells added                               6,488               6,774
========================================  ==================  ==================

The stage of 4de63c7 ran in 16 minutes on 8 threads. The routed repair kept 8 of its rounds and
stopped short because most of its new cells did not route beside the SRAMs. The worst path of
the final report runs from ``lane_read[7]`` into ``g_link[0].u_deskew_link.settle[3]``. The
cells added pass the goal of 6,700 by 74, since the repair put in 1,481 cells, 28% of the cone
against the 14.4% that the goal allows. Both misses are open rows of ``signoff/pending``.

Not checked
-----------

In the first run only the frozen, goals, slack and electrical groups of the ECO's sign-off ran,
with ECO equivalence through ``make eco-equiv``, and its 328 new registers were plain
flip-flops outside the scan chains. A restart of ``eco.tcl`` from a saved step
(``ECO_FROM=place``) stopped in the incremental global route on unplaced new cells and was not
followed. For the third version, the figures above are the stage's own, and the full sign-off
and the project's measurements are in *Functional ECO 1 of the top*. The threshold of 20 um for
a frozen driver's buffer and the limit of three repair rounds were not varied.
