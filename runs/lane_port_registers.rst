Lane: port registers held at their edges
=========================================

The first placements of the lane left its port registers wherever the placer put them. It
stacked the receive elastic buffer below the transmit one, so the registers of the north-edge
ports (``core_rx_word``, ``core_rx_lane``, ``core_wake`` and the core controls) stood 40 to
95 um from their pins, and the ``tx_data`` registers about 70 um from the south edge. Every lane
port is meant to be registered next to its pin, and the lane's port budgets assume so.

Side-by-side columns for receive (west) and transmit (east) were tried first, as placement
regions over the receive and transmit registers. The placer counts every region as closed to
other cells, and the synthesized netlist names only registers by module, so the unnamed logic
had no room left::

    [ERROR GPL-0301] Utilization 226.135 % exceeds 100% in region top-level.

Columns would need every gate assigned to a side, so they were dropped. The floorplan now finds
the registers on each port net, or behind one gate on it, and holds them in an eight-row strip
along the edge of their pin (north, south, and a short strip beside the ring pins on the west
and east edges). The pins already sit in the receive and transmit halves of each edge.

Both runs use the same netlist (13,741 cells, 3,925 registers) and outline (42.12 x 123.39 um):

=======================================  ===============  ================
figure                                   free             held at edges
=======================================  ===============  ================
port register depth from its edge (um)   up to 94.7       up to 3.2
core_clk setup (ps)                      +34.8            +193.1
rx_clk setup (ps)                        +162.3           +84.8
tx_clk setup (ps)                        +74.0            +37.7
HPWL after stitching (um)                57,668           57,380
=======================================  ===============  ================

The strips cost nothing in wire length. ``core_clk`` gains most, since its read registers now
sit at the north pins, while receive and transmit lose some of their margin to the longer walk
from the south registers into the buffers. All clocks stay positive. The lane's elastic buffers
then lie next to their read sides: receive in the north half, transmit in the south half, so each
direction crosses the lane once inside its own pipeline.

The floorplan check holds every port register within 3.6 um of its pin's edge (the margin, the
strip and one row). Its run on the placement with free registers fails with 123 registers too
deep, which confirms the check sees the fault.
