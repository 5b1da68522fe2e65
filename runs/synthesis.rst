First synthesis
===============

Both levels were synthesized at full size from the RTL as it stood when every module of the lane
and the top had been written, at the slow corner (SS, 0.63 V, 100 C) against the functional
constraints of each level. The lane was built alone, and the top with ``rtmr_lane`` as a black box
and the SRAM's Liberty. Cells are counted in the netlists, before scan, repair and the clock tree.
The lane was also built at three values of ``ELASTIC_DEPTH``, set as a parameter of the run with
the RTL unchanged, to choose the depth that brings it nearest the planned 22,000 cells.

=======================  ======  =========  =========  ======  ======================
netlist                  cells   registers  area um2   plan    slack by the estimate
=======================  ======  =========  =========  ======  ======================
lane, depth 16            9,308      2,526    1,432.8  22,000  6 ps
lane, depth 32           14,858      3,905    2,167.8  22,000  0 ps
lane, depth 48           19,812      5,308    2,926.8  22,000  1 ps
top, its own cells       12,157      3,492    1,809.1  14,000  3 ps
=======================  ======  =========  =========  ======  ======================

The top also holds eight ``fakeregfile_32x46`` (659.3 um2 in all) and the eight lanes. Buffers
and ties are 6 cells at each level. About a quarter of the cells are inverters, because the kit's
flops give only QN and registers keep the polarity of the RTL. Threshold flavours came out at
98% RVT, 1.4% LVT and under 1.1% SLVT at both levels, well within the 25% allowed for SLVT.

Each step of 16 entries adds about 5,000 cells, some 310 for each entry of depth (one word in
each elastic buffer). A depth of 48, the largest accepted, is nearest the plan and still 2,200
cells short of it. The lane at depth 48 has 2,930 um2 of cells before scan, against the 3,300 um2
with scan that the specification estimates (Utilization) for 22,000 cells.

Crossings
---------

The first build at depth 32 missed every clock by the estimate, by 166 ps (``rx_clk``) to 513 ps
(``ring_clk``), on paths that cross between clocks. Only the synchronizers' first stages were
bounded then, so held words were timed as synchronous paths between unrelated clocks:

.. code-block:: text

   Endpoint u_ring_station.error_count[6]$_DFF_P_/D, slack -535.2596
   Startpoint u_ring_station.error_transfer[0]$_DFFE_PP_/CLK, rising edge of rx_clk
   Endpoint u_tx_elastic.queue[0][5]$_DFFE_PP_/D, slack -310.7838
   Startpoint u_tx_elastic.memory[16][5]$_DFFE_PP_/CLK, rising edge of core_clk

The constraints now bound every held word, every reset synchronizer's clear and every first
stage to 700 ps with no hold check, and both levels meet the clock by the estimate. A bound from
a held word to its taking register alone was not honoured by synthesis's estimate (the error
count still missed by 107 ps), so each bound runs from the held words to all their loads.

The crossing check of sign-off was run on the lane's synthesized netlist in place of the layout.
It found every crossing listed (12 entries, 10,110 crossings). The top's crossings were not
checked, since its netlist can't be read without the lane's abstract.

What ran and what did not
-------------------------

The lane's netlist is proved equal to its RTL (mode replace, scan held off, every clock listed,
9 s). The early constraint check passes at the top on its netlist and at the lane on its placed
layout. Timed with ideal clocks and without repair, the worst paths miss by about 40 ps:
``u_rx_align.good_count`` and ``u_rx_descramble.key`` in the lane, and the fan-out of the
central core reset into ``u_core_config_take.data`` at the top. These counts move with every
RTL change, and no layout has yet been timed against them.
