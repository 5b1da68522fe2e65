Lane cell growth
================

The lane synthesizes to 20,574 cells and reached 24,220 placed cells (taps and fill aside) in the
stock build of commit 4fa3a76. The cells were counted by class from the routed ``final.def`` and
``final.v``, by the names that each step of the flow gives its cells, and every hold buffer was
followed to the pin it pads.

Causes
------

Three steps added cells that the lane does not need.

- Timing-driven global placement kept the buffers of its trial repair: 1,166 ``rebuffer`` cells
  (87 um2, +2.6% of the area), placed while the cells were still spread for a first pass. The
  placer now keeps none of them (``-keep_resize_below_overflow 0``). The design-rule repair after
  chain stitching then buffers 591 nets for slew and load, and the repair behind the clock tree
  adds 248 cells for setup, 1,005 fewer in all.
- The scan enable tree had a leaf for every 24 flops, 272 buffers. The enable is a constant in
  both signed-off modes, so only slew and load bind it, and a ``BUFx4f`` drives 48 enable pins
  (about 50 fF, against its 184 fF limit) well within the 320 ps slew limit. The lane's tree
  now fans out to 48, with 132 buffers.
- Hold repair aimed 20 ps past the check, at both corners, after the tree and on the global
  routes. Two thirds of the hold buffers sat between neighbouring flops of a chain, whose hop
  holds by 10 to 15 ps without padding. The stock lane's hold at FF read +16.8 ps in the flow
  and +17.2 ps at sign-off in mode ``func``, so the flow's extracted figure is close enough that
  a 10 ps aim suffices. The hold paths of the ports carry their own budgets
  (``lane_hold_budgets.rst``).

The hold buffers by the pin they pad:

============================  ==========  ==========
hold buffers into             aim 20 ps   aim 10 ps
============================  ==========  ==========
chain hops (SI pins)          1,138       82
``rx_data`` port paths        369         321
``core_tx_word`` port paths   123         80
ring port paths               27          35
``scan_in`` port paths        8           12
other ports                   14          16
register to D pin             31          16
all                           1,710       562
============================  ==========  ==========

The ``rx_data`` padding stays: the top counts the receive budget from the ``rx_clk`` pin, so the
lane holds its receive data past its own clock insertion (commit 433046e).

Figures
-------

Cells by class, taps and fill aside, from the routed lane of each build:

===================================  ===========  ===========
class                                before       after
===================================  ===========  ===========
synthesized logic in place           20,541       20,571
port buffers                         202          202
scan enable buffers, lockup latches  279          137
and chain-end buffers
placement trial buffers              1,166        0
design-rule repair                   18           591
setup repair                         0            248
clock tree                           304          355
hold buffers                         1,710        562
all cells                            24,220       22,666
cell area, um2                       3,759.0      3,646.6
taps and end caps                    1,308        1,291
===================================  ===========  ===========

The "before" column is the stock build of commit 4fa3a76, the "after" column the rebuild with this record's flow, on the corrected outline
(``lane_outline.rst``). Flow figures of the routed lane, extracted, at both corners:

==========================  ===========  ===========
figure                      before       after
==========================  ===========  ===========
setup WNS, SS               +31.3 ps     +64.3 ps
hold WNS, FF                +16.8 ps     +10.7 ps
router DRC                  0            0
==========================  ===========  ===========

The counts were taken from the cells' names in the DEF and netlist, and checked against the
project's growth script (``scripts/cell_growth.py``, from the branch that adds it, run on this
build's layouts without merging it), which gives the same totals::

    placed cells, taps aside          21586            22570            22666            22666
    hold buffers                          0 (+0.0)      466 (+44.8)      562 (+53.0)      562 (+53.0)
    repeaters, slew and length          665 (+64.1)      591 (+67.1)      591 (+67.1)      591 (+67.1)
    CELL GROWTH rtmr_lane: 20574 synthesized, 23957 placed

Without the placer's trial buffers the design-rule repair after stitching meets 339 slew and 20
capacitance violations, mostly on the wide enables of the two elastic stores, and buffers 462
nets. Those buffers are needed. The clock tree grew by 51 buffers on the smaller outline, which
was not looked into.
