Gray pointer buses
==================

Every lane has four Gray pointer buses of 7 bits, one for each side of its two elastic buffers.
Each is launched by the ``gray`` register of an ``rtmr_gray_pointer`` and caught by the first
stage of a two-flop synchronizer. The specification holds each bus to a bit-to-bit arrival
spread of at most 120 ps and a data-path delay of at most 700 ps at both corners. The top has no
Gray pointer bus of its own.

Method
------

The earlier report took the launch clock at the midpoint of its early and late arrival. Since the
bits share only part of their launch tree, that credited the derate on the branches they do not
share as well. The report now keeps the 5% derate on every arrival, late for the latest bit and
early for the earliest, and credits once only the clock path that every bit of the bus shares:

    spread = max(late arrival at the first stage) - min(early arrival at the first stage)
             - (late - early arrival at the last shared clock driver)

``scripts/gray_clock_paths.tcl`` walks each launch register's clock pin back through the tree's
buffers, the root gate and the root mux, and takes the last driver pin that all bits of the bus
pass through. ``scripts/gray_buses.py`` reads it with the timing measurement's arrivals. The delay
is the data path from the launch register's clock pin to the first stage. Buses that carry
independent or quasi-static bits (status flags, the lane number, the per-link stop and idle
flags) are shown but held to the delay alone. ``make measure-gray`` runs the lane alone and both
levels flat, at SS and FF, and ``make measure-lane-gray`` the lane alone.

Results
-------

Worst of the eight lanes in the flat design, in ps. The lane alone gives the same spreads and
delays.

=============================================  ===========  ========  ===========  ========
bus                                            spread SS    delay SS  spread FF    delay FF
=============================================  ===========  ========  ===========  ========
``u_rx_elastic.u_write_gray_sync`` (rx_clk)    35.8         121.5     14.5         55.5
``u_rx_elastic.u_read_gray_sync`` (core_clk)   50.8         133.7     23.1         62.0
``u_tx_elastic.u_write_gray_sync`` (core_clk)  36.6         120.6     16.0         55.9
``u_tx_elastic.u_read_gray_sync`` (tx_clk)     65.5         147.6     28.0         69.3
=============================================  ===========  ========  ===========  ========

All 72 Gray buses (four on the lane alone and 32 flat, at each corner) meet both limits. The
worst is ``u_tx_elastic.u_read_gray_sync`` at SS, 54.5 ps inside the limit. No bus misses, so
no placement change is called for. From the report::

    PASS spread u_lane2/u_tx_elastic.u_read_gray_sync [7 bits, tx_clk]       65.5 ps  limit 120.0
         derated 109.6, common credit 44.1 at u_lane2/clkbuf_2_0_0__05449_/Y, of which launch clock 18.3

The last shared driver is at the second level of the lane's tree for the two read sides and at
the fourth for the two write sides. Below it the launch branches add 18 ps
of the 65.5 ps and the data paths the rest, which is where a bus would be fixed if a later
layout moved it near the limit: by placing its seven launch flops and the first stages together,
so that they share a leaf and their data paths have the same length.

Before and after
~~~~~~~~~~~~~~~~

The same reports of the baseline build under each method, worst spread over every Gray bus:

=====================================  =========  =========
method                                 SS (ps)    FF (ps)
=====================================  =========  =========
launch clock at its midpoint           52.4       20.5
derate on every branch, no credit      109.6      52.6
shared path credited (this report)     65.5       28.0
=====================================  =========  =========

The midpoint figure is the lane alone, from the earlier script on these reports. The 120.1 ps
quoted for the uncredited method came from an earlier top layout, and this build gives 109.6 ps.

Other synchronizers
~~~~~~~~~~~~~~~~~~~

These are not Gray pointers and are held to the delay limit alone:

=============================================  ===========  ========  ===========  ========
bus                                            spread SS    delay SS  spread FF    delay FF
=============================================  ===========  ========  ===========  ========
``u_tx_lane_sync``, 3 bits (each lane)         49.7         207.8     24.2         102.1
``u_ring_station.u_status_sync``, 2 bits       72.6         144.7     30.4         66.6
``u_skp_group.u_idle_sync``, 8 bits (top)      95.5         175.5     43.0         80.6
``u_skp_group.u_stop_sync``, 8 bits (top)      48.6         150.8     20.2         68.7
``u_tx_stop_sync``, 8 bits (top)               44.7         131.2     19.1         60.5
=============================================  ===========  ========  ===========  ========

``u_tx_lane_sync`` carries the binary 3-bit transmit lane number into the transmit domain. Its
safety rests on the word being stable while the transmit side samples it, which no bench
assertion checks yet.

Check of the check
------------------

``make measure-gray-bad`` feeds the script a report whose middle bit arrives 110 ps late
(``tests/cases/measure_gray_bad.rpt`` with ``measure_gray_bad.clocks``), and the script fails::

    FAIL spread u_rx_elastic.u_write_gray_sync [3 bits, rx_clk]          150.0 ps  limit 120.0

Not covered
-----------

The shared point is taken for the whole bus, not pair by pair, so the credit is the smallest one
that holds for every pair. The walk follows buffers, the root gate and the root mux, and takes
the rising arrival at the shared driver, which is right for this design's trees of buffers only.
Mode ``scan`` has no Gray bus in use and was not measured.

Run
---

Baseline build of commit 4fa3a76, ``make measure-gray``, read together in one run:

==========================  ===================  ================
file                        date                 sha256
==========================  ===================  ================
lane ``final.v``            2026-12-20 11:42:37  f9d1d5006dc63d12
lane ``final.spef``         2026-12-20 11:42:38  b03adc9b763ef842
top ``final.v``             2026-12-20 11:49:49  afcf287b01f77f6a
top ``final.spef``          2026-12-20 11:49:52  3d255b1698932278
``rtmr_top.func.sdc``       2026-12-20 11:43:42  facf926698d93e3f
``rtmr_lane.func.sdc``      2026-12-20 11:43:42  f877400f71365e9e
==========================  ===================  ================

Release build
-------------

The same ``make measure-gray`` on the release build of commit baea295 (lane at its 430 ps and
440 ps budgets, top with the new grid and branch padding), worst of the eight lanes flat, in ps:

=============================================  ===========  ========  ===========  ========
bus                                            spread SS    delay SS  spread FF    delay FF
=============================================  ===========  ========  ===========  ========
``u_rx_elastic.u_write_gray_sync`` (rx_clk)    33.7         119.7     13.4         54.8
``u_rx_elastic.u_read_gray_sync`` (core_clk)   51.8         139.8     23.2         65.7
``u_tx_elastic.u_write_gray_sync`` (core_clk)  33.6         120.0     14.7         55.6
``u_tx_elastic.u_read_gray_sync`` (tx_clk)     41.7         135.2     17.2         61.9
=============================================  ===========  ========  ===========  ========

The lane alone gives the same figures. All 186 checks pass. Of the synchronizers held to the
delay limit alone, the longest is ``u_ring_station.u_status_sync`` at 288.8 ps (SS); the top's
``u_skp_group.u_stop_sync`` reads a spread of 142.1 ps at SS, which its independent stop flags
do not make a limit.
