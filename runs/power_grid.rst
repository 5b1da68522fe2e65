Top power grid and static IR drop
=================================

The top's grid was rebuilt in ``flow/top/pdn.tcl`` and derived in the specification (Floorplan,
Power grid). The figures below come from the sign-off command's ``ir`` check, run alone on the
routed, filled top of commit 188867d (grid) with the rest of the flow at commit 4fa3a76, and on
the stock build of commit 4fa3a76 before it. Both layouts rest on the routed lane of commit
4fa3a76 and the 423.8 um by 169.6 um outline.

Before
------

The whole sign-off run of the top (``signoff_top.rst``) read 4.9% on VDD and 5.2% on VSS against
the top's 2%, worst at the SRAMs of lanes 4 and 5, and its ``drc`` check found M6.W.2 (266) and
V6.S.1-2-3 (17,919) in the grid. On the rebuilt outline the ``ir`` check read::

    fail drop/VDD: 27.901 % (at most 2), 195 mV at clkbuf_leaf_11__04918_ (258.822, 150.93)
    fail drop/VSS: 5.1216 % (at most 2), 35.9 mV at g_deskew[5].u_deskew.u_memory.u_array (293.344, 156.816)
    note: static, with ideal supplies: VDD over its 10 pin shapes on M9; VSS over its 10 pin shapes on M9

The average VDD drop in the band was 111 mV, so the band's VDD was almost cut off from M8.

Causes
------

The band had one M8 row of each net, at 159.36 um (VSS) and 161.96 um (VDD). A pair of M6
straps 1.6 um wide ran across the band for the stacks from M5, and its VSS strap lay under the
VDD row, so the grid generator left out every VDD stack there that would have touched it. Only
the SRAMs' own straps (24 stacks) reached the VDD row, against 90 stacks on the VSS row. Without
the M6 straps the same script gave 91 VDD stacks.

Each SRAM's M4 rails reached M8 through three M5 straps a net and one M8 row a net, and the
nearest M9 pin of an SRAM was up to 19.7 um away along that row. The IR check counts an SRAM at
its Liberty power (4.65 mW) and the 2 mW of the requirements on top, 6.65 mW in all.

The DRC faults came from the stacks from M5 to M8. Their M6 pad is as tall as the 1.6 um M8 row,
over the 640 nm that M6.W.2 allows, and the V6 cuts of the generated arrays stood 34 nm apart,
the technology LEF's spacing, where the kit's rules ask for 45 nm.

Fix
---

- M8 rows 0.544 um wide (17 tracks of M6, the widest pad that M6.W.2 and M6.W.3 allow), at a
  10.8 um pitch on the lanes' own rows, so that the lane's feed points stay a subset of the drops.
  Two more pairs cross the SRAMs a quarter and three quarters up.
- M9 pairs at half the lane pitch, one centred over each SRAM, and one more at the east edge.
- No M6 straps. The band's M5 straps run at a sixth of the lane pitch and pass beside every SRAM,
  since a strap cut by an SRAM left stubs that the grid generator joined with short M8 pieces,
  which broke M8.S.6 and M8.S.8.
- SRAM straps 0.12 um wide at 0.54 um, 10 or 11 a net, each meeting both rows of its net.
- Stacks from M5 to M8 with a cut pitch of 0.08 um (V6 at 48 nm spacing), M8 to M9 at 0.114 um.
- The grid stage estimates the drop of the mesh under the lanes and SRAMs alone and stops above
  2%. It read 1.17% on this grid, and 11.38% when run on the former grid, which it stops.

After
-----

``signoff run signoff/rtmr_top.toml -j 3 --only ir`` on the routed top::

    pass drop/VDD: 1.6353 % (at most 2), 11.4 mV at clkbuf_leaf_11__04917_ (240.03, 147.69)
    pass drop/VSS: 1.3977 % (at most 2), 9.78 mV at tx_clk_trunk0_03430 (207.09, 146.88)
    fail pending/*: nothing fails under the pending row rtmr_top:ir: remove the row
    note: static, with ideal supplies: VDD over its 17 pin shapes on M9; VSS over its 17 pin shapes on M9

.. image:: rtmr_top_ir.png
   :width: 440

The map shows the band only (VDD above, VSS below), the worst drop of the cell pins in each
2 um by 1 um cell, dark blue at no drop, red at 2%, white over it, black where no cell pin lies
(the SRAMs). The colour bar on the right runs from 0 at its foot to 2% at its head. It was drawn
by ``scripts/ir_map.py`` from the check's voltage files. The worst points now lie along the
foot of the band near lanes 3 to 5, where the crossbar's repeaters and the clock trunks stand.

===============================================  ==================  ===================
figure                                           before              after
===============================================  ==================  ===================
static drop, VDD (sign-off ``ir``)               27.90%              1.64%
static drop, VSS (sign-off ``ir``)               5.12%               1.40%
average drop, VDD                                111 mV              3.4 mV
stacks onto the band's VDD rows                  24                  258
M6.W.2, grid's M5 to M9 layers (kit deck)        1,206               0
V6.S.1-2-3, same                                 70                  0
M8.S.6 and M8.S.8, same                          0                   0
top setup and hold, SS and FF, routed (flow)     +9.3 ps, +6.6 ps    +3.2 ps, +6.6 ps
detailed router violations                       0                   0
===============================================  ==================  ===================

The DRC rows come from the kit's KLayout deck run on a GDS of the supply nets from M5 to M9 alone,
streamed from the grid stage's DEF, and count markers per via definition. Both layouts also show
V5.M6.AUX.2 and V7.M8.AUX.2 markers in the stacks (50 and 21 before, 7 and 7 after), which the
former whole run did not judge as faults of this design.

Sign-off DRC
------------

``signoff run signoff/rtmr_top.toml -j 3 --only drc`` on the same routed top (3,932 s)::

    fail pending/*: nothing fails under the pending row rtmr_top:drc: remove the row
    note: black boxes with no layout, taken as their LEF pins: fakeregfile_32x46
    note: the deck ran on 147 of the die's 731 windows; --seed draws others
    note: 76829 markers lie in 15 rules that stock blocks break too, and are not judged

Every judged rule passed, so the grid adds no DRC class. The deck ran on a drawn sample of 147
windows, which began in the band over the SRAMs and reached the lanes, and other draws were not
run. V5.M6.AUX.2 and V7.M8.AUX.2 are among the rules that stock blocks break too.

Lane share
----------

The lane is unchanged. ``signoff run signoff/rtmr_lane.toml -j 3 --only ir`` on the routed lane,
fed at the 63 points a net of the locked feed list (the crossings of the former 21.6 um rows)::

    drop/VDD 0.55886 % (at most 1), 3.91 mV at u_rx_parse.word_data[24]$_DFFE_PP_ (27.945, 85.59)
    drop/VSS 0.54614 % (at most 1), 3.82 mV at clkbuf_leaf_7__05448_ (12.096, 79.92)

The rows at 10.8 um give 117 drop points a net. ``scripts/lane_ir_sources.py`` on the routed top
lists them, and the 63 locked points are among them, so the locked list gives an upper bound of
the lane's drop.

Not covered
-----------

The top's stages were run one by one with the make flow's commands at three threads, from the
stock build's floorplan, because the synthesis stamp holds the thread count and make would have
synthesized both levels again.

The lanes had no sign-off run of their own in the build, so the ``ir`` check counted them at no
power, as it did before. The grid stage's estimate, with the check's per-instance powers and each
lane at 13.8 mW, read 1.77% on VDD and 1.49% on VSS, the same worst points as without the lanes
(1.77% and 1.48%), and 0.62% at the lanes' pins. That estimate takes M8 and M9 at 8.4 and
8.9 ohm/um of minimum width, and read about 0.1 point above the check. The whole block's drop
with the lanes is left to the next whole sign-off run.

Lanes counted at their own power
--------------------------------

The whole sign-off run of the top (``signoff_top.rst``) counted each lane at the 12.57 mW of
its own run, 165.7 mW in all, and failed ``ir``::

    fail drop/VDD: 3.1491 % (at most 2), 22 mV at u_lane1 (81.096, 73.71)
    fail drop/VSS: 2.7907 % (at most 2), 19.5 mV at u_lane1 (80.904, 73.71)
    note: static, with ideal supplies: VDD over its 17 pin shapes on M9; VSS over its 17 pin shapes on M9

The grid stage's estimate had read 1.77% with 13.8 mW a lane, and 0.62% at the lanes' pins.

Cause
~~~~~

The check's solver puts a hardened block's whole current in at the middle of each of its
supply pin shapes. A lane has nine M5 pins a net, so each takes 2.0 mA in at 71.55 um up the
lane, 73.71 um in the top, and the check's current file shows almost all of it going to the
nearest M8 row of its net. On VSS at 80.904 um, 2.26 mA ran 0.67 um along the 0.12 um pin to the
stack under the row at 72.96 um (5.8 mV), 2.0 mA went up the seven-cut stack from M5 to M8
(about 8 mV), and 3.6 mA ran 1.3 um along the row to the nearest VSS M9 (3.5 mV). On VDD the
nearest row lay 1.61 um above the middle (9.5 mV in the pin), and the row carried 2.3 mA over
3.7 um to its M9 (6.2 mV). The next row of each net was about 10 um away, so each pin had one
path. V8 and the M9 pins added about 1 mV.

The grid stage's estimate missed this because the router's own solver spreads a block's
current over every via on its pins. Solved on the stage's DEF by the open solver, with the
platform's resistances and the lanes at 12.57 mW, the former grid gave exactly the check's
figures: 3.15% (22.0 mV) on VDD and 2.79% (19.5 mV) on VSS at the same two points.

Fix
---

- Two more M8 pairs close in on the pair at each lane's middle, one below it and one above.
  Their rows are 0.544 um wide with 1.1 um gaps, so that the rows at the middle run VSS, VDD,
  VSS, VDD, VSS, VDD at 67.51, 69.16, 70.8, 73.4, 75.04 and 76.69 um up the lane, and each net
  has rows on both sides of the middle. The rows at 70.8 and 73.4 um, where the lane's locked
  feed points lie, stay as they were.
- The M9 pairs stand at a quarter of the lane pitch (13.068 um) instead of half, still one over
  each SRAM, so the block has 33 M9 pin shapes a net.
- The grid stage's estimate is now ``scripts/grid_drop.tcl``, which the stage runs on its DEF
  with the open solver, the platform's resistances (M8 and M9 taken as M7, as the check takes
  them), each lane at 13.8 mW put in at the middle of its pins, and each SRAM at 6.65 mW. It
  stops the stage above 2%, and also when it finds no pin voltages or cannot read its inputs.
  On the former grid's DEF it stopped with ``grid drop over the limit: 3.46% against 2.0%``
  (24.2 mV on VDD at lane 1), on a missing DEF with the reader's error, and on the new grid it
  passed at 1.94% and 1.68%.

The estimate judged each step on the stage's DEF, with the lanes at 12.57 mW:

======================================================  ==========  ==========
grid                                                    VDD         VSS
======================================================  ==========  ==========
former grid                                             3.15%       2.79%
M9 at a quarter of the lane pitch                       2.57%       2.02%
one pair at the middle (VDD below, VSS above)           2.28%       2.23%
one pair at the middle, M9 at a quarter                 1.83%       1.64%
two pairs at the middle, M9 at a quarter (taken)        1.76%       1.53%
same, lanes at 13.8 mW (the stage's gate)               1.94%       1.68%
======================================================  ==========  ==========

Rows at the 1.0 um gap that M8.S.8 asks were left out by the grid generator without a
message, so the gap is 1.1 um. M9 at a sixth of the lane pitch gave 1.74% and 1.52% with one
pair at the middle, but its last regular pair overlapped the east-edge pair, and it was not
taken.

After
-----

The top was rebuilt from its grid stage on commit 0dcab54 by ``make top-final THREADS=3``
(6.5 minutes, the lane and synthesis unchanged), and ``signoff run signoff/rtmr_top.toml -j 3
--only ir`` ran on it in 615 s, power included, with each lane at its own run's 12.57 mW
(166 mW in all)::

    pass drop/VDD: 1.7627 % (at most 2), 12.3 mV at u_lane1 (81.096, 73.71)
    pass drop/VSS: 1.5286 % (at most 2), 10.7 mV at u_lane1 (80.904, 73.71)
    fail pending/*: nothing fails under the pending row rtmr_top:ir: remove the row
    note: static, with ideal supplies: VDD over its 33 pin shapes on M9; VSS over its 33 pin shapes on M9

The worst points are still the middles of the lanes' pins, and every lane reads within 0.1 mV
of lane 1. The band's worst cell pin reads 10.6 mV on VDD and 8.5 mV on VSS, at the core and
transmit clock trunks near the middle of the north edge (222.6, 146.3).

.. image:: rtmr_top_ir_lanes.png
   :width: 220

The map is drawn by ``scripts/ir_map.py`` from this run's voltage files in the same colours
as above (red at 2%), now over the whole die, because the port buffers in the south margin
are rows of cells too. The small marks halfway up are the lanes' feed points, one per pin, at
1.76% (VDD, above) and 1.53% (VSS, below).

==================================================  ======================  ======================
figure                                              before                  after
==================================================  ======================  ======================
static drop, VDD (sign-off ``ir``, lanes 12.57 mW)   3.15%, 22.0 mV          1.76%, 12.3 mV
static drop, VSS (same)                             2.79%, 19.5 mV          1.53%, 10.7 mV
worst cell pin in the band, VDD and VSS             not read                10.6 mV, 8.5 mV
M9 pin shapes a net                                 17                      33
M8 rows over each lane, a net                       13                      15
grid stage's estimate at 13.8 mW a lane             1.77% (spread current)  1.94% (as the check)
global route overflow                               0                       0
detailed router violations                          0                       0
top setup at SS and hold at FF, routed (flow)       +2.1 ps, +8.5 ps        +7.4 ps, +8.1 ps
top cells, placed and routed                        25,024                  24,534
==================================================  ======================  ======================

The sign-off checks ``grid`` (7 of 7 items, 29 s), ``macros`` (11 of 11, 54 s) and
``routing`` (6 of 6, 136 s, no opens, shorts or router markers) also passed on this layout.

The "before" layout is the one of the whole sign-off run (commit 05cfe55). Its flow also
carried the chain ports' former bound, so the timing and cell rows compare two layouts and not
the grid alone.

DRC of the grid
~~~~~~~~~~~~~~~

The supply wires of the grid stage's DEF, before and after, were streamed to GDS by
``flow/gds.py`` without cell layouts, cut to M5 to M9 and V5 to V8, and checked by the kit's
KLayout deck. Both gave the same judged markers::

    M8.S.6 1, M8.S.8 1 (the same place in both: y 1.13 to 1.18 um, across the die)
    V5.S.1-2-3, V6.S.1-2-3, V7.S.1-2-3, V8.S.1-2, every M9 rule: none

So the grid adds no DRC. The deck also marks V5.M6.AUX.2 and V7.M8.AUX.2 at every cut of the
stacks (18,760 and 18,858 before, 21,028 and 21,126 after), which stock blocks break too and
the sign-off run does not judge. The one M8 marker at the south edge stands in both layouts and
was not traced.

Not covered
~~~~~~~~~~~

- The sign-off ``drc`` check (about an hour) was not run on the new layout, so the deck ran on
  the grid alone, as above, and the whole block's DRC is left to the next whole run.
- The sign-off run found the lane's own run through a copy of the recorded lane report in this
  build's sign-off folder, and the lane's GDS was put back to the recorded one, because the
  flow's GDS merge had written a new file from the same DEF. KLayout's comparison found both
  GDS files equal. Two earlier runs of the check without the lane report counted the lanes at
  no power (1.52% and 1.21%, at the clock trunks in the band).
- The lane's own drop was not run again. The lane is unchanged, its locked feed points are
  still crossings of the top's rows, and the added rows only give it more.
- The estimate of the former grid at 13.8 mW a lane (1.77%) came from the router's own
  solver, which spreads a lane's current over every via on its pins, and so does not compare
  with the new estimate's 1.94%.
