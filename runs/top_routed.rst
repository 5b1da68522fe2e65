Top: first routed layout
========================

The top was taken from its placement to a filled, routed layout and a GDS merged with the lanes'
layout, on the top netlist of 16,121 cells that synthesis gave at the time and the routed lane at
depth 48 (49.14 x 145.8 um, its LEF, GDS and slow, typical and fast views, copied once into the
run's own folder). The outline that the floorplan derives from that lane is 429.84 x 171.99 um
with the band from y = 147.96 um. The stages are ``flow/top/cts.tcl``, ``global_route.tcl``,
``detail_route.tcl`` and ``finish.tcl``. Each reads both corners and repairs at both. Clock
construction is described in ``top_clock_tree.rst``.

Global routing ended without overflow on M2 to M7. M4 is the busiest layer, and the tightest
gcells lie at the SRAMs' pin edges::

    M4              537294        139029           25.88%             0 /  0 /  0
    M6             1958402        174713            8.92%             0 /  0 /  0
    M7             1992806         94885            4.76%             0 /  0 /  0
    Total          6312925        613705            9.72%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (84.4, 144.8) (86.6, 147.1) um: 123% of what detailed routing can fill; 2.9% of the die is above 100%.

The detailed router closed with no violation in its sixth pass. A last repair on extracted wires
(two rounds, each routed again) then mended the one hold miss that routing had left (-1.7 ps at
FF, a deskew source register into a tracker) and the slew limits. After fill, the router's own
check of the whole layout found no violation, the wiring check no open, the antenna check
nothing (the kit's LEF has no antenna rules), and both supply nets are connected.

Crossbar
--------

The 368 source wires are routed on M6 and M7 by a routing layer rule on the source nets, which
the repeaters inherit. The cone from the source registers to the destination registers holds
53.9 mm of wire, 19.3 mm of it on M6 and 9.6 mm on M7, and 1,688 buffers and inverters (repeaters
and hold buffers), of which 1,377 stand in the band over lanes 3 to 5. No pin of the cone breaks
its slew or capacitance limit after routing (slowest edge 220.9 ps, limit 320 ps). On the global
routes the worst core path ran from lane 1's source register to lane 7's destination register.
Routed, it runs from the configuration register that holds the crossbar's select
(``u_core_config_take.data``) across the row into a destination register, on both netlists. The
worst transmit path runs from the SKP group's central registers into a lane's ``skp_`` pins.

Timing
------

Slack by clock in ps, worst setup and hold, after the tree, on the global routes after their
repair, and on the routed, filled layout with extracted wires:

==========  =================  =================  =================  =================  =================  =================
clock       tree, SS           tree, FF           global route, SS   global route, FF   routed, SS         routed, FF
==========  =================  =================  =================  =================  =================  =================
core_clk    +63.5 / +41.2      +247.0 / +11.9     -49.4 / +38.2      +215.6 / +9.1      +14.0 / +54.3      +222.3 / +16.7
tx_clk      +133.5 / +55.0     +440.7 / +19.6     +10.4 / +50.1      +450.7 / +21.2     +41.3 / +45.2      +453.8 / +20.8
ring_clk    +3998.7 / +56.0    +4354.4 / +16.1    +3962.7 / +56.8    +4341.0 / +20.2    +3975.6 / +56.9    +4342.3 / +20.4
scan_clk    +4346.8 / +16.8    +4522.2 / +5.2     +4215.9 / +22.1    +4464.6 / -9.1     +4236.8 / +40.1    +4463.6 / +5.7
rx_clk_N    +576.4 / -123.3    +591.3 / -92.6      +576.0 / -122.8    +591.1 / -92.5      +576.3 / -123.0    +591.3 / -92.5
==========  =================  =================  =================  =================  =================  =================

No clock has a negative setup TNS on the routed layout. The global route figures rest on the
router's estimate, which reads core setup 63 ps worse than extraction does.

The receive hold misses are the same at every stage and are not layout faults. The top has no
register on ``rx_clk_N``, so the receive input budget counts from the clock pin, while the lane's
view asks for 82.8 ps of hold at its ``rx_data`` pins at FF, its port registers' clock coming
about 100 ps after the pin::

    0.00    0.00 v input external delay
    ...
           2.02   data arrival time
    1.76   1.76   clock network delay (propagated)
   82.80  94.56   library hold time
   -92.53   slack (VIOLATED)

The PHY nets run from the lanes' south pins straight to the ports under them, where the die has
no rows, so every repair leaves them alone. The budget's reference has to move to the lane's port
registers in the constraints.

Clocks
------

==========  =====================  ==========  ==========  =========================
clock       figure                 SS (ps)     FF (ps)     limit
==========  =====================  ==========  ==========  =========================
core_clk    taps within            14.1        9.1         30
core_clk    across partitions      71.6        53.5        100
core_clk    insertion, largest     476.4       254.2       595, from the block pin
tx_clk      taps within            12.4        8.0         30
tx_clk      across partitions      40.4        32.9        100
tx_clk      insertion, largest     449.8       245.0       595, from the block pin
==========  =====================  ==========  ==========  =========================

SS figures are late arrivals and FF figures early ones. "Across partitions" is the spread from the
earliest to the latest of the lanes' registers (arrival at the lane's pin plus the shortest and
longest clock tree path of its view) and the top's registers that exchange data with a lane on
that clock. Over all the top's own core registers, with the branches' enable registers that sit
ahead of their gates, latency spans 190.4 to 477.9 ps at SS. The slowest register clock edge is
50.5 ps at SS, at an SRAM's read clock.

Run times and figures
---------------------

=============================  ==========
stage                          wall time
=============================  ==========
floorplan, grid, placement     29 s
clock tree                     78 s
global route                   77 s
detailed route and repair      143 s
fill and final checks          22 s
GDS merge                      14 s
=============================  ==========

The top holds 25,478 cells without the lanes, SRAMs, taps and fill (3,376.7 um2), against 16,121
from synthesis: the repeaters, the trees, and the hold buffers of the crossbar and of the
interface paths make up the rest. The band's rows are 42.2% filled (cells and taps).

Rerun on the newer netlist
--------------------------

The same scripts and frozen inputs were run again on the top netlist that synthesis gave later
(16,284 cells, 3,981 registers), in which the deskew link controller's path is registered. Setup
of ``core_clk`` is met from placement on (+7.5 ps with ideal clocks). Global routing again ended
without overflow (9.55% of the resources used), the detailed router and its last repair left no
violation, and no pin breaks a slew or capacitance limit.

==========  =================  =================  =================  =================
clock       tree, SS           tree, FF           routed, SS         routed, FF
==========  =================  =================  =================  =================
core_clk    +43.4 / +42.6      +240.5 / +12.2     +1.8 / +53.0       +250.3 / +15.9
tx_clk      +154.5 / +55.0     +440.8 / +20.2     +22.0 / +55.7      +448.1 / +20.1
ring_clk    +3950.8 / +55.1    +4330.0 / +19.8    +3934.9 / +55.4    +4327.9 / +19.9
scan_clk    +4337.0 / +53.1    +4517.3 / +5.9     +4413.5 / +53.0    +4544.1 / +15.9
==========  =================  =================  =================  =================

Routed, ``core_clk`` is 49.1 ps across partitions at SS and 49.6 ps at FF (taps within 11.4 ps,
insertion up to 454.1 ps), and ``tx_clk`` 37.1 ps at both (taps within 9.1 ps, insertion up to
451.1 ps). The crossbar's cone holds 50.9 mm of wire, 18.4 mm on M6 and 9.5 mm on M7, with 1,499
of its 1,878 buffers and inverters over lanes 3 to 5, and its slowest edge is 177.6 ps. The top
holds 25,975 cells (3,440.6 um2), and the band's rows are 42.9% filled. The stages took 19 s to
placement, 55 s for the tree, 57 s for global routing, 163 s for detailed routing and repair,
20 s for fill and 13 s for the GDS. This layout is the one in ``rtmr_top_routed.png``.

On this routed DEF the floorplan check reads chain 33 as broken: a repeater stands between its
last flop and ``scan_out_buffer_1``, and the check follows only direct nets. The chain itself is
connected.

Runs that were not kept
-----------------------

The first routing attempt stopped before detailed routing began, because 1,208 SRAM pins had no
access point::

    [ERROR DRT-0073] No access point for g_deskew\[7\].u_deskew.u_memory.u_array/rdata_out[0] (fakeregfile_32x46). 1208 pins have none

The SRAMs' bottom edges were at multiples of the row height only, which leaves their M4 pins off
the top's M4 tracks (pitch 0.048 um). The floorplan now puts the SRAMs at a multiple of 2.16 um,
the least common multiple of the row height and the track pitch.

A run with a buffer beside each raised branch's mux, and a 20% slew margin in the global route's
repair, read -60.7 ps of routed core setup against +21.1 ps without, and was dropped.

Not checked, or open
--------------------

- The kit's DRC deck, LVS, sign-off's extraction and timing, and IR drop were not run on this
  layout or GDS. The typical corner was not timed.
- The kit has no layout of the SRAM, so its cell in the GDS is empty.
- Figures rest on the lanes' abstract and timing views and on the SRAM's typical view, so they
  are estimates. Flat timing across the levels was not run.
- The run used a working copy of the flow constraints with two changes, because the committed file
  matches no branch mux (``*u_branch*.u_mux.u_mux``) and lacks the false path from the held words
  to ``scan_out``, which failed by 1,948 ps. The functional file was taken as committed.
- The receive input budget above.
- On the first netlist the core_clk setup miss at placement (-197 ps, the deskew link controller
  path) is met after the tree. On the newer netlist routed core setup is met by 1.8 ps only.
