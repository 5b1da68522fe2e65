Integration notes
=================

The block ``rtmr_top`` is one lane-crosspoint core of the retimer: eight receive lanes from the
PHY on the south edge, eight transmit lanes back to it on the same edge, and the core and
transmit clocks, control ring, status and scan on the north and west edges. It contains eight
placements of the hardened lane ``rtmr_lane`` and eight deskew SRAMs. The chip carries four
cores, two directions times two octets, each placed with its south edge against its PHY macros.

Ports and registers are defined in the *Interface* document, and the design in the
*Specification*.

Views
-----

``make handoff`` builds every view from the routed layouts of both levels, copies them into
``build/handoff/rtmr_lane/`` and ``build/handoff/rtmr_top/`` and writes
``build/handoff/manifest.tsv``. The manifest lists each file with its size, SHA-256, the flow
stage that made it with the hash of that stage's inputs, and the commit of the checkout. Every
stage reruns when the content of its inputs changes, so the views of one ``make handoff`` all
belong to that commit. The manifest is not written if a view is missing or empty.

==================  ==============================  ==============================  =========
view                lane                            block                           state
==================  ==============================  ==============================  =========
GDS                 ``rtmr_lane.gds``               ``rtmr_top.gds``, lanes merged  estimate
                                                                                    (block)
LEF abstract        ``rtmr_lane.lef``               ``rtmr_top.lef``
Liberty SS, TT, FF  ``rtmr_lane_slow.lib`` and so   ``rtmr_top_slow.lib`` and so    estimate
                    on                              on                              (block)
netlist             ``rtmr_lane.v``                 ``rtmr_top.v``, with the lane
                                                    module
SPEF                ``rtmr_lane.spef``              ``rtmr_top.spef``, top nets
                                                    only
SDC                 ``rtmr_lane.func.sdc``,         ``rtmr_top.func.sdc``,
                    ``rtmr_lane.scan.sdc``          ``rtmr_top.scan.sdc``
==================  ==============================  ==============================  =========

The block's GDS is an estimate because the kit's SRAM cell has no layout, so its area holds only
the outline, pins and obstructions of its LEF. The block's Liberty views are estimates because
the SRAM has a typical view only, which is used at every corner with a 10% derate. The lane's
views do not depend on the SRAM.

The kit's extraction rules hold one corner, so each level has one SPEF, read with the cell
Liberty of every corner. The block's SPEF covers the top's nets. For flat timing, the lane's SPEF
is read under each instance ``u_lane0`` to ``u_lane7``.

The Liberty views carry both modes. Each corner's view is written twice without the port
drivers, one corner and one mode a session, so that no corner's delays enter another's view: from
the functional constraints (``scan_mode`` and ``scan_en`` at 0) and from the shift constraints
(both at 1, the scan flops' D checks disabled, since the model writer drops the false path to
those pins). ``flow/merge_views.py`` then adds the shift view's arcs, all on ``scan_clk``, to the
functional view. A user of the views holds ``scan_clk`` still in ``func`` and the functional
clocks still in ``scan``, as ``rtmr_top.func.sdc`` and ``rtmr_top.scan.sdc`` do, since the views
hide the root muxes that select the clock. The SDC files are the
sign-off constraints as read on the routed level and written out again by the timer, with every
reference pin of the port budgets resolved. They do not need the procedures that the source
constraints read.

Figures
-------

The outline, pin, supply, insertion, port budget, scan and open-item figures below come from
the layouts of the sources of commit 9fceac8, on which ``make signoff`` with ``--record`` judged
both levels and ran the project's measurements (run record *Error bit 1 after a relock in the
cycle of the loss*).
``make handoff``
writes the clock tables again for the current layouts into ``build/handoff/reports/``, and the pin
table follows from the two LEF views.

Outline and pins
----------------

The block is 422.496 um by 169.020 um. The lanes are 48.222 um by 142.830 um, in orientation
R0, in a row along the south edge with lane 0 at the west, at a pitch of 52.272 um. The top's
logic and the SRAMs fill the band above them, from 144.99 um to the north edge. Five rows of
the 2.16 um south margin under each lane hold the block's buffers of the PHY ports, each next to
its pin. Every signal pin
is on the die boundary.

==============================================  =====  =====  =====================================
pins                                            edge   layer  place
==============================================  =====  =====  =====================================
``rx_clk_N``, ``rx_rst_n_N``, ``rx_data_N``     south  M5     under the west half of lane N, straight
                                                              under the lane's own pins
``tx_data_N``, ``tx_idle_N``                    south  M5     under the east half of lane N
``core_clk``, ``tx_clk``                        north  M5     x = 216.108 um and 202.860 um
``ring_*``, ``mgmt_*``, ``scan_*``,             west   M4     y = 145.1 um to 167.9 um
``core_rst_n``, ``tx_rst_n``, ``ring_rst_n``
==============================================  =====  =====  =====================================

The PHY pins of a lane sit over that lane's PHY macro: receive pins of lane 0 from x = 12.59 um,
transmit pins of lane 7 up to x = 399.61 um. Each ``rx_data_N`` and ``tx_data_N`` bus is in bit
order.

Supplies and power grid
-----------------------

The block has one supply pair, ``VDD`` and ``VSS``, at 0.63 V at SS. Its pins are the M9
stripes of the top's grid, 33 per rail, 1.6 um wide, in pairs 1.0 um apart at a pitch of
13.068 um (a quarter of the lane pitch), over the full height of the block, and the chip's grid
lands on them. Below them the top lays M8 rows of 0.544 um at a pitch of 10.8 um over the lanes,
with two more pairs close to each lane's middle, where the lanes' current enters, and M5 straps
in the band. The lane's own grid is M1 and M2 rails with M5 straps of 0.12 um at 5.4 um, which
are its supply pins.

The static drop limit of 3% per rail is shared as 1% in the lane and 2% in the top, and it is
measured with ideal sources at the block's M9 pins. The chip grid may therefore add only what
the block leaves of the 3%:

======================================  ======  =========================================
share                                   budget  measured
======================================  ======  =========================================
lane, fed at the M8 drop points         1%      0.735% on VDD and 0.728% on VSS, lane
                                                sign-off of that build
top, fed at its M9 pins                 2%      1.774% on VDD and 1.458% on VSS, top
                                                sign-off of that build
left for the chip grid                  0.25%   0.491% on VDD and 0.814% on VSS
======================================  ======  =========================================

The chip grid may add ``3% - lane - top`` on each rail, which leaves 3.4 mV on VDD and 5.7 mV on
VSS at 0.7 V. The top's figure counts each lane at its own run's 12.53 mW, fed in at the middle of
each of its M5 supply pins, and each SRAM at 2 mW. The block's current comes up through the M9
stripes alone, so the chip's bumps or straps should land on every one of them along the band
and over the lanes. Fed every 50 um along a pin, the drop along the M9 stripe itself is about
3.6 mV on VDD, so the chip grid should meet each M9 pin at least every 48 um.

Clocks
------

Every functional clock is asynchronous to the others. ``scan_clk`` runs in mode ``scan`` only.
Insertion is the register clock pin arrival from the pin named, with 5% early and late derates
and without common path credit, so the spread includes the derate.

=============  ==============  ===========  ===========  ==========
clock          from            SS (ps)      FF (ps)      limit (ps)
=============  ==============  ===========  ===========  ==========
``rx_clk``     lane pin        up to 204.0  up to 122.4  350
``core_clk``   block pin       up to 459.5  up to 266.4  595
``tx_clk``     block pin       up to 460.4  up to 265.7  595
=============  ==============  ===========  ===========  ==========

The figures are the latest register clock pin arrival over the top and the eight lanes, from the
flat timing of that build (``make measure``). Skew is at most 13.0 ps within a lane on every
clock (9.7 ps at FF), 69.1 ps on ``core_clk`` within the top (47.2 ps at FF), and 81.0 ps on
``core_clk`` and 15.2 ps on ``tx_clk`` across partitions at SS. The ``scan_clk`` tree balances the root
muxes' inputs with the lanes' ``scan_clk`` pins, so in shift the lanes' registers are clocked
after the top's, and the lanes' chain inputs keep 90 ps of hold for that. The eight branch enable registers of the top
are ungated and padded into the tree once, at the clock tree stage, to the middle of the top's
``core_clk`` arrival range. ``rx_clk_N`` reaches the lane pin from the
block pin in about 3 ps, since the pins are abutted.

Port budgets
------------

Every port budget counts from the mean arrival of its clock at the level's registers, not from
the clock pin. The constraints take that mean from the routed tree, over the clock pins of the
level's own registers (a lane's registers are not seen at the top), and refer each delay to the
register pin nearest it.

=============================  ========  ===========  ===========  ===========  =================================================
ports                          clock     budget       mean SS      mean FF      reference in the block's SDC
=============================  ========  ===========  ===========  ===========  =================================================
``rx_data_N``                  rx_clk_N  input 400    0 (pin)      0 (pin)      the ``rx_clk_N`` pin
``tx_data_N``, ``tx_idle_N``   tx_clk    output 400   424.8        241.1        ``u_skp_group.start[2]``
``mgmt_*``                     core_clk  output 470   387.2        228.3        ``g_deskew[4].u_deskew.source_data[7]``
``ring_in_*``, ``ring_out_*``  ring_clk  5,000 each   439.3        279.9        ``u_ring.link_destination[7]``
                                         way
``scan_in``, ``scan_out``      scan_clk  2,500 each   mode scan
                                         way; 7,500
                                         bound in
                                         func
=============================  ========  ===========  ===========  ===========  =================================================

Budgets and means are in ps. The top has no register on a receive clock, so the block's receive
budget counts from the ``rx_clk_N`` pin. The lane's own constraints count 430 ps on receive and
440 ps on transmit from the mean arrival at the lane's registers (203.0 ps at SS and 120.8 ps at
FF on ``rx_clk``), the block's 400 ps plus the port buffer in the south margin and its wires, and
the lane is closed to them. The block's Liberty views carry the
lane's setup and hold arcs of ``rx_data_N`` against ``rx_clk_N`` and are the contract for the
PHY. The resets ``core_rst_n``, ``tx_rst_n``, ``ring_rst_n`` and ``rx_rst_n_N`` are
asynchronous, bounded at 700 ps with no hold check, and reach only reset synchronizers. The
chain ports carry nothing in ``func`` and are bounded there at 7,500 ps with no hold check, one
``scan_clk`` period less the tester's budget. Every
input is constrained with a ``BUFx2_ASAP7_75t_L`` driver and every output with 5 fF.

The transmit PHY and the management receiver are planned to match the 595 ps insertion of
``tx_clk`` and ``core_clk``. The measured means are about 170 ps (``tx_clk``) and 208 ps
(``core_clk``) lower at SS, so the outputs change that much earlier than such a receiver
expects. The chip's hold check at the PHY and at the management receiver must use the measured
arrival.

Receive PHY contract
--------------------

In electrical idle the receive PHY stops ``rx_clk_N`` and holds ``rx_rst_n_N`` low, so the
receive domain has no clock gate of its own. The PHY keeps the clock running for at least 16
``rx_clk`` cycles after the last bit of an EIOS, and asserts the reset no earlier than that. It
restarts the clock before it releases the reset and holds the reset low for at least 16 cycles
after the restart. ``rx_data_N`` is not read while the reset is low. After the release the lane
takes its configuration from the ring and starts the block search within 100 cycles, and an
EIEOS that begins 100 cycles or more after the release is always used for block lock.

At power-up the receive clocks may be stopped while the other resets are released. The elastic
buffers hold both pointers at zero until both sides are out of reset, so a lane that starts later
joins its link at the next alignment point. ``rx_data_N`` has no valid qualifier and is sampled
on every rising edge while the reset is released.

Scan
----

Shift runs at 100 MHz on ``scan_clk`` in mode ``scan``, with ``scan_mode`` and ``scan_en``
high. ``scan_mode`` selects ``scan_clk`` at the root of every tree and forces every root gate
open. Capture is not a signed-off mode. There are 36 chains, ``4N`` to ``4N + 3`` in lane N
and 32 to 35 in the top, each from ``scan_in[k]`` to ``scan_out[k]`` on the west edge. Every flop
inverts, since the kit's scan flop has only ``QN``, so a chain's polarity follows its length.

======  ======  ========  ==============
chain   flops   polarity  lockup latches
======  ======  ========  ==============
4N      1,393   inverted  0
4N + 1  1,393   inverted  2
4N + 2  1,393   inverted  0
4N + 3  1,393   inverted  1
32      1,093   inverted  3
33      1,093   inverted  3
34      1,093   inverted  2
35      1,094   direct    2
======  ======  ========  ==============

A lockup latch stands wherever a chain passes from one clock tree to another. Reset
synchronizers and the first stages of other synchronizers are not on the chains. The longest
chain takes 1,393 shift cycles, 13.9 us at 100 MHz. The figures are from the scan shift
simulation of the routed netlists of that build, which shifted every chain without a mismatch. The tester holds every reset pin during shift.

Register ring
-------------

The register ring is the only control path. It is 8 bits wide with a frame marker, runs on
``ring_clk`` at up to 100 MHz with 5 ns each way at the west pins, and passes the top's station
and then the eight lanes in order. Every byte leaves ``ring_out_data`` exactly 18 ``ring_clk``
cycles after it entered. The frame, the station addressing, the ring latency and every register
are given in the *Interface* document, section Register ring. Out of reset the link map forms
one x8 link on the identity map, and every write of the link map re-forms every link.

SRAM
----

The deskew SRAMs are the kit's two-port ``fakeregfile_32x46``, 32 words of 46 bits, behind the
wrapper ``rtmr_sram_32x46``, one above each lane. The kit gives them a LEF and a typical Liberty
view only, with no layout, no slow or fast view and a behavioural model with the wrong ports, so
the project simulates its own model. Timing through them uses the typical view at every corner
with a 10% derate, and their power is taken as 2 mW each. Every figure that rests on them is an
estimate, and the block's GDS shows their area empty. A real memory must keep the LEF's outline
and pins, or the band must be placed again.

Open items
----------

Both levels are signed off: the lane with SIGNOFF PASS on 27 checks, the block with SIGNOFF PASS
on 29. What an integrator should still know:

===============================  ====================================================================
item                             figure and cause
===============================  ====================================================================
mutants, top                     26 of 30 caught, 26 needed; control draw 14 of 20; the four
                                 survivors have undecided proofs, and no case the specification
                                 defines separates them at the ports
SRAM views                       typical timing only and no layout, so the block's Liberty and GDS
                                 are estimates
===============================  ====================================================================
