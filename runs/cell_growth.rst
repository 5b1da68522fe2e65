Cell growth from synthesis to the routed layout
===============================================

The lane grows by about a quarter from its synthesized netlist to the routed layout, and the
top by almost three quarters. ``scripts/cell_growth.py`` (``make measure-growth``) splits the
growth by class. It compares every layout of the flow with the synthesized netlist by instance
name. A cell that keeps its name and master is unchanged, a scanned flop keeps its name on a new
master, and a cell that keeps its name on another size or threshold voltage counts as resized. A
new cell is assigned to a class by the name the flow gives it (``hold``, ``rebuffer``,
``load_slew``, ``max_length``, ``clkbuf``, the trunk and pad buffers of the top tree, the scan
enable tree and lockup latches, the port buffers) or by its master (taps, end caps, tie cells).
Fill and decap cells are counted apart and left out. An added cell that fits no class makes the
script fail, so nothing is left unassigned. Areas are the LEF sizes of the kit's cells.

The script also traces each chain of hold buffers in the routed netlist from the pin that feeds
it to the pins it ends at.

Lane
----

=============================  ======  ==============
class, routed lane             cells   area added um2
=============================  ======  ==============
synthesized netlist            20,574  3,018.3 (all)
flops swapped to scan flops    5,387   +392.7
resized or other Vt            733     +10.1
taps and end caps              1,308   +38.1
port buffers                   202     +15.2
scan enable tree, lockups      279     +27.8
clock tree                     304     +53.5
hold buffers                   1,710   +136.2
repeaters (slew, length)       18      +2.7
setup repair buffers           1,166   +104.0
tie cells                      11      +0.5
removed by repair              -44     -2.1
placed cells, fill aside       25,528  3,797.1 (all)
=============================  ======  ==============

The lane grows by 4,910 cells (23.9%) and 776.7 um2 (25.7%). Half of the area comes from the
scan flops, which add no cells. The placement adds 2,896 cells, the clock tree stage 1,851
(304 of them the tree, 1,547 hold buffers) and the global route stage 163 more hold buffers.

The hold buffers sit here:

=================================  ======  =======
chain start and end                chains  buffers
=================================  ======  =======
register output to scan input      1,129   1,138
logic to a flop's D pin            105     408
``rx_data`` and ``ring_in_data``   20      155
other                              5       9
=================================  ======  =======

Two thirds of them are one buffer on a hop of a scan chain. The lane's flow repairs hold with a
20 ps margin on top of the 10 ps hold uncertainty, where the top uses 5 ps, so nearly every hop
from one flop's output to the next flop's scan input takes a buffer. The 149 buffers on
``rx_data`` (8 for each of 18 bits) are wanted: the receive PHY gives no hold time, so the data
path has to cover the lane's receive tree.

Top
---

=============================  ======  ==============
class, routed top              cells   area added um2
=============================  ======  ==============
synthesized netlist            16,409  2,316.9 (all)
flops swapped to scan flops    3,993   +291.1
resized or other Vt            1,976   +7.6
taps and end caps              1,718   +50.1
port buffers                   0       0
scan enable tree, lockups      277     +25.6
clock tree                     381     +64.5
hold buffers                   3,541   +292.1
repeaters (slew, length)       3,909   +330.1
setup repair buffers           1,466   +117.2
setup repair, restructured     6       +0.7
tie cells                      595     +26.0
removed by repair              -14     -1.2
placed cells, fill aside       28,288  3,520.7 (all)
=============================  ======  ==============

The top grows by 11,865 cells (72.3%) and 1,202.5 um2 (51.9%). Most of that is added at the
global route stage, which takes the top from 22,592 to 28,243 cells: 3,526 repeaters and 2,131
hold buffers. The design repair there finds 38 slew violations and 533 long wires, but it also
buffers 2,857 nets that run into or over the lanes and the SRAMs for a sharper edge rate, which
no limit of the specification asks for. These buffers, about 300 um2, are the largest share that
the design does not need, and keeping that repair to the slew, capacitance and length limits is
the first recovery to try.

The top's hold buffers start mostly at the deskew registers (1,383 buffers) and at the lane
outputs into the top's registers (568 buffers in 252 chains), with 180 in front of the SRAM
inputs and 213 on scan hops. The lane outputs feed the lane-to-top interface, whose hold is set
by the clock skew across partitions. The 595 tie cells are one for each constant pin, 367 of
them at the SRAMs' fixed inputs. The top has no port buffers yet.

Recovery
--------

In the order of what they would recover:

=============================================================  ========  =========
change                                                         cells     um2
=============================================================  ========  =========
top: design repair on the global routes held to the limits     up to     up to 300
                                                               3,000
lane: hold margin of 5 ps, as at the top (scan hops)           up to     up to 90
                                                               1,100
top: hold at the lane interface after the skew fix             up to     up to 47
                                                               570
top: one tie cell for each SRAM and value                      about     about 15
                                                               350
=============================================================  ========  =========

These are upper bounds from the counts above. None of them was built or run here. The growth
that the design needs is the scan swap, the taps, the trees, the port buffers and the receive
hold buffers: about 18% of the lane's synthesized area.

Run
---

Baseline build of commit 4fa3a76, the stock flow on both levels (``make measure-growth``):

=============================  ===================  ================
file                           date                 sha256
=============================  ===================  ================
lane ``synth.v``               2026-12-20 11:40:07  28e0175f5dd1fc10
lane ``final.v``               2026-12-20 11:42:37  f9d1d5006dc63d12
lane ``final.def``             2026-12-20 11:42:36  e6a736b7ae38e2b9
top ``synth.v``                2026-12-20 11:43:39  800d0f50b785fcd0
top ``final.v``                2026-12-20 11:49:49  afcf287b01f77f6a
top ``final.def``              2026-12-20 11:49:48  f675fad6fa834d00
=============================  ===================  ================

The intermediate layouts (``3_place``, ``4_cts``, ``5_1_grt``, ``5_2_route``) of the same build
give the growth by stage in the script's output. ``make measure-growth-bad`` runs the script on
``tests/cases/measure_growth_bad``, a layout with one added cell of an unknown name, and sees it
fail.

The hold chains are traced only to the first pin that is not a hold buffer, so chains that end
in logic (about 1,880 buffers at the top) are not followed to their flops.
