Top: port buffers, branch enable registers and chain ports
==========================================================

Three misses of the routed top are closed here at their causes, and one recovery of cell growth
was tried and not kept. The top was rebuilt from its floorplan to a filled layout on the
baseline's routed lane (outline for 52.8% of synthesized cells with scan) and the same top
netlist of 16,409 cells. Before is the stock build of commit 4fa3a76. After is the build of
commit eb4d535 (flow scripts and constraints as committed there), floorplan to fill.

Port buffers
------------

The PHY ports ran straight up into the lanes' south pins, so 539 switching ports of the block met
a lane pin with no buffer of the block between::

    fail port_buffers: 539 ports meet logic with no buffer or pad between: rx_data_0[0], ...

The die had no rows under the lanes. The core now reaches down into the 2.16 um south margin, and
``flow/top/floorplan.tcl`` makes five rows under each lane, from one row above the die edge to two
rows below the lane, with taps at both ends and in the middle of each. Every PHY port gets a
``BUFx2_ASAP7_75t_L`` (``BUFx4_ASAP7_75t_L`` on ``rx_clk_N``) at the nearest free site to its lane
pin, fixed there, and a soft blockage keeps other cells out of the margin. After placement, the
21 other ports, clocks aside, that still met a lane pin or logic (the chain ends by the west edge,
``ring_in_frame``, the resets, ``scan_en`` and ``scan_mode``) get a ``BUFx2_ASAP7_75t_L`` at their
pin. Repair keeps all 557 buffers, and keeps off the PHY nets in the margin.

Several layouts failed on the way. With seven rows (up to the lane) or six, the grid could not
feed the upper rails, because its M5 straps stop about 0.55 um short of the lane. Five rows leave
the grid as it is. A hard
blockage over the margin failed the placement check for the fixed buffers under it. The tap
insertion leaves no taps in rows within its halo of a block, so the margin rows take their taps
from the floorplan script. A first route without the nets kept from repair put a hold buffer
between ``port_buffer_tx_data_7_30`` and its port, which is why they are now kept. The first
sign-off run then still found 12 ports without a buffer, all on the west edge. Keeping the nets of
the new west buffers from repair as well left a shift hold miss of -55.9 ps at FF from
``scan_in[32]`` that repair could not pad, so only the margin's nets are kept.

The buffers and their wires take, at the end of the flow (``6_final.port_buffers``)::

    ports       count   late_max  late_mean  early_min early_mean
    receive       256       26.7       24.5       10.8       11.3
    clock           8       31.7       29.7       14.2       14.4
    transmit      264       35.9       34.5       15.5       15.8

so the lane budgets in the specification become 430 ps on receive and 440 ps on transmit. The
lane's constraints and its sign-off budgets still carry 400 ps. The flat timing shows what that
costs: ``rx_clk_0`` setup at SS went from +27.7 to +4.0 ps.

Branch enable registers
-----------------------

Each branch's enable register was clocked from the branch mux output, beside its gate, about
200 ps ahead of the registers behind the gate, and set the skew of ``core_clk`` at the top and
across partitions. It stays ungated, and ``balance_branches`` now pads its clock pin with a chain
of ``BUFx2_ASAP7_75t_L`` to the mean arrival of the registers behind its gate, 6 to 11 buffers a
lane at the clock tree stage and 0 to 2 more on the global routes. The enable path is then timed
by the gate's clock-gating checks. On the final layout with extracted wires, worst of the eight:

=====================  ==============  ==================
gate check             corner          slack
=====================  ==============  ==================
setup, enable to gate  SS              +466.1 ps (lane 0)
hold, enable to gate   FF              +105.7 ps (lane 5)
=====================  ==============  ==================

Chain ports in func
-------------------

The 700 ps bound on ``scan_in`` and ``scan_out`` in mode ``func`` crossed the die from the
lanes' chain ends to the west pins::

    fail output_setup/func/SS: -0.61467 ns (at least 0), u_lane6/scan_out[0] to scan_out[24]; 23 of 381 endpoints miss
    fail setup/func/SS: -0.05258 ns (at least 0), scan_in[30] to u_lane7/scan_in[2]; 4 of 9077 endpoints miss

In func ``scan_en`` holds every flop on its D pin, and nothing outside samples the chain ports,
so no bound is needed. ``sdc/rtmr_top.func.sdc`` now has false paths from ``scan_in`` and to
``scan_out`` with that reason, and the chains keep their 2.5 ns budgets in mode ``scan``. The
flow's constraints already timed the chains on ``scan_clk`` and skipped the bound, so the flow
and sign-off now agree. No logic moved. The lane's functional constraints carry the same bound
on its own chain ports and are not changed here.

Results
-------

=====================================================  ==================  ==================
figure                                                 before              after
=====================================================  ==================  ==================
ports without a buffer of the block, sign-off          539                 0 (passes)
worst setup, sign-off, every mode and corner           -614.7 ps           +29.8 ps
worst hold, sign-off                                   +6.5 ps             +5.9 ps
global route overflow                                  0                   0
router violations after routing, and after fill        0, 0                0, 0
core_clk skew in the top, SS / FF                      236.6 / 152.7 ps    62.2 / 32.5 ps
core_clk skew across partitions, SS / FF               243.3 / 152.7 ps    61.7 / 39.0 ps
tx_clk skew in the top, SS / FF                        6.0 / 4.2 ps        11.4 / 5.7 ps
tx_clk skew across partitions, SS / FF                 30.2 / 26.4 ps      17.8 / 17.1 ps
core_clk insertion from the block pin, SS / FF         435.6 / 261.3 ps    439.2 / 254.9 ps
tx_clk insertion from the block pin, SS / FF           433.2 / 250.9 ps    428.9 / 248.9 ps
flat func, worst setup SS (TNS)                        -386.0 (-4,498.9)   +4.0 ps (0)
flat func, worst hold FF                               -1.0 ps (ring_clk)  +4.1 ps
flat scan, worst hold SS / FF                          +16.4 / -4.0 ps     -30.3 / -34.4 ps
top cells, placed, taps and fill aside                 26,570              26,470
=====================================================  ==================  ==================

Skew, insertion and flat timing are from ``make measure`` (``scripts/clock_skew.py``,
``scripts/flat_timing.py``) on the routed lane and top with extracted wires. The lanes' own
skews and insertions did not change. The sign-off rows are from ``signoff run
signoff/rtmr_top.toml --only slack,electrical`` on each layout. On the after layout every item of
both checks passes, and the run fails only on the two pending rows that no longer match a miss::

    fail pending/port_buffers: nothing fails under the pending row rtmr_top:electrical:port_buffers: remove the row
    fail pending/*: nothing fails under the pending row rtmr_top:slack: remove the row
    figures: period_ns=0.941 setup_slack_ns=0.029757 hold_slack_ns=0.005892

The flow's own report of the routed top at both corners (``6_final.slack``)::

    corner   clock         setup_wns  setup_tns   hold_wns   hold_tns
    slow     core_clk           20.7        0.0       17.4        0.0
    slow     tx_clk             49.6        0.0       56.1        0.0
    fast     core_clk          231.3        0.0        3.7        0.0
    fast     scan_clk         4443.0        0.0        7.0        0.0

The scan-mode hold that got worse is one path class: the ring's output ports against the mean
arrival of ``scan_clk`` (``u_ring.ring_out_data[4]`` to ``ring_out_data[4]``, -34.4 ps at FF,
TNS -222.2 ps, before -4.0 ps). The ring's output registers are clocked about 100 ps ahead of the
mean arrival that the port budget counts from. Why the miss grew was not analysed. It belongs to
the flat timing of the ring and scan budgets and is not answered here. The worst receive setup in
the flat timing (+4.0 ps at ``rx_clk_0``, before +27.7 ps) is the port buffer's share of a lane
budget that is still 400 ps.

Cell growth
-----------

Most of the top's growth is added on the global routes, where the design repair buffers about
3,500 nets that run into or over the lanes and the SRAMs to sharpen their edges against switching
neighbours, which no limit of the specification asks for. Two attempts to drop that part were
judged at global route, from the same placement with that buffering off, and not kept:

===========================================  ===========  =====================  ============
global route repair                          repeaters    core_clk setup SS      hold FF
===========================================  ===========  =====================  ============
as built, first build                        3,694        -10.6 ps (1 end)       -9.5 ps scan
as built, final build                        3,789        -92.4 ps (TNS -576)    -13.3 ps scan
noise buffering off                          288          -96.7 ps (TNS -173)    -5.8 ps scan
noise buffering off, 20% slew margin         177          -70.0 ps (TNS -152)    +6.4 ps
===========================================  ===========  =====================  ============

With the buffering off the worst path ran over the row from lane 1's crossbar source register to
lane 7's destination register, with 100 to 150 ps inverter stages on the long M6 wires, and
setup repair on the global routes did not recover it. The two builds as kept differ as much at
this stage, and both closed after routing (+20.2 and +20.7 ps), so the comparison at global route
does not settle whether the trials would have closed too. They were not routed, for lack of time,
and the buffering stays until a routed trial shows the crossbar closing without it. A third way, a
tighter slew limit on the crossbar's cone alone with the buffering off, could not be set up,
because the timer takes slew limits only on ports, clocks and the whole design.

By class, on the final layouts (``scripts/cell_growth.py``; the after column needs the port
buffers' names among its classes, which the script does not yet have, so it was run on a copy
with that one pattern added):

=============================  ======  ======
class, routed top              before  after
=============================  ======  ======
synthesized netlist            16,409  16,409
taps and end caps              1,718   1,838
port buffers                   0       557
clock tree                     381     436
hold buffers                   3,541   2,750
repeaters, slew and length     3,909   4,043
setup repair buffers           1,466   1,412
tie cells                      595     595
placed cells, fill aside       28,288  28,308
=============================  ======  ======

The port buffers and the margin taps add 677 cells. The clock tree holds 55 more, among them
77 buffers that pad the enable registers. The hold buffers fell by 791, most of them at the
global route stage. That fall comes with the rebuilt tree and placement, and its cause was not
isolated.

Not run
-------

The power grid and IR drop, LVS, DRC by the kit's decks and the mutant draw were not run on this
layout, nor a whole sign-off run. Only the router's own rule check and the grid's connectivity
check of the flow stand for them. The GDS was not merged. The lane was
not rebuilt with the 430 and 440 ps budgets.
