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
