Measurements outside the sign-off command
=========================================

The sign-off command times each level on its own. The figures below are measured by the
project's scripts on both levels together: the routed top with its eight lane instances replaced
by the routed lane netlist and parasitics (``read_spef -path u_laneN``), timed in one session for
each mode and corner, and the netlists and layouts read directly for cell mix, utilization and
channels. ``make measure`` runs them, ``make measure-lane-gray`` runs the Gray-bus report on the
lane alone, and ``make measure-bad`` shows each script failing on its kept bad case.

This record is of the routed lane of commit 433046e and the top of commit 3355a74. The Gray-bus
spread here takes the launch clock at its midpoint; the method now credits only the clock path
all bits share (*Gray buses* record), and the clock figures by partition are in the *Clocks*
record. The figures of the release build are in the README.

Method
------

``scripts/measure_timing.tcl`` reads the top's SDC of the mode and, under each lane instance,
the lane's own exceptions. Those are read from the lane's SDC by an interpreter that records each
exception with its cell and pin queries placed under the instance and ``rx_clk`` renamed to the
lane's receive clock. Clocks, case analysis, port delays and derates come from the top's SDC.
Nine lane exceptions in mode ``func`` name lane ports or all registers and cannot be placed
under one instance. They are listed by the script and left to the top's SDC, which bounds the
same paths from its own ports and for every asynchronous clear. In mode ``scan`` the lane SDC
holds no exception that applies under an instance.

The arrival at a register clock pin is the midpoint of its early and late arrival (5% derates
each way), as the port budgets take it. Skew is the spread of those arrivals. The registers of a
lane-to-top interface are the start and end registers of every path through the lane's
``core_``, ``skp_`` and ``tx_rst_n`` pins, on both sides. A Gray bus is every multi-bit
synchronizer. Its delay is the data path from the launch register's clock pin to the first stage,
and its spread is the latest late arrival at the first stage against the earliest early one, with
the launch clock at its midpoint because the bits share most of their tree. Only buses launched
by ``rtmr_gray_pointer`` registers are held to the spread limit. The others (status flags, lane
numbers, per-lane stop and idle flags) carry independent or quasi-static bits and are held to the
delay limit alone.

Run
---

All figures are from one run of ``make measure`` on copies of these files, taken together so
that no later build could change one of them during the run (``MEASURE_LANE_DIRS``,
``TOP_BUILD`` and ``MEASURE_SDC_DIR`` set to the copies). Dates are UTC and hashes are the first
16 digits of sha256:

=========================  ===================  ================
file                       date                 sha256
=========================  ===================  ================
lane ``final.v``           2026-12-20 08:12:48  cc325d60c9247355
lane ``final.spef``        2026-12-20 08:12:50  45e0c3aef5b6749d
lane ``final.def``         2026-12-20 08:12:48  de6a68d4b843cd79
lane ``rtmr_lane.lef``     2026-12-20 08:12:48  e84ac1d1115b0acb
top ``final.v``            2026-12-20 07:52:57  adef09793bbefb28
top ``final.spef``         2026-12-20 07:53:00  4ace7f72a6bdf694
top ``final.def``          2026-12-20 07:52:57  747fa942b6a28136
``rtmr_top.func.sdc``      2026-12-20 08:10:21  facf926698d93e3f
``rtmr_lane.func.sdc``     2026-12-20 08:10:21  f877400f71365e9e
``rtmr_top.scan.sdc``      2026-12-20 08:03:49  5720e5a8ba24eab1
``rtmr_lane.scan.sdc``     2026-12-20 08:03:49  4441800b579814f2
=========================  ===================  ================

The lane is the ``ELASTIC_DEPTH`` 48 build, with 7-bit pointers. The top was routed on an
outline that places the lanes 46.656 um apart, which fitted the depth-32 lane, while the lane
it was routed against is 49.14 um wide. The channel figures below show the overlap, and the top's
wires to the lanes are those of that layout, so the flat figures of paths that cross the boundary
are provisional until the top is routed on the depth-48 outline. The SRAM has a typical view
only, so paths through it are estimates.

Flat timing
-----------

Worst slack by clock in ps, setup and hold, with the TNS where it is negative:

==============  ==============  ==============  ==============  ===============
clock           setup SS        hold SS         setup FF        hold FF
==============  ==============  ==============  ==============  ===============
``core_clk``    +7.9            +31.6           +227.0          +5.8
``tx_clk``      +39.9           +55.2           +458.3          +19.9
``rx_clk_N``    +212.4          +60.4           +460.9          +21.6
``ring_clk``    +539.8          -11.8 (-44.1)   +623.6          -22.8 (-348.8)
every group     -448.0 (-5086)  -11.8           +134.3          -22.8
``scan_clk``    +4197.2         -140.4 (-834)   +4461.1         -103.0 (-3467)
==============  ==============  ==============  ==============  ===============

Every clock's own path group meets setup at both corners, and in mode ``func`` every path between
lanes and top that is timed by ``core_clk``, ``tx_clk`` or a receive clock passes. The misses are
these:

- Mode ``func``, setup at SS, 28 endpoints, all on the scan chains. The last flop of a lane's
  chain reaches ``scan_out`` through the top, and ``scan_in`` reaches the first flop of a lane's
  chain, against the 700 ps bound that both SDCs put on chain paths in this mode. One more is a
  hop of a top chain (``u_tx_reset.pin_stage_n`` into ``u_skp_group.stop[6]``, -28.9 ps). The
  worst::

    Startpoint: u_lane7/u_rx_elastic.entry[32][3]$_DFFE_PP_
    Endpoint: scan_out[30] (output port)
                     60.83    3.07 1147.95 ^ scan_out[30] (out)
                            700.00  700.00   max_delay
                                   -447.95   slack (VIOLATED)

  A lane's chain ports are on its north edge and the block's on the west edge, up to 400 um away,
  so the bound cannot hold for lanes far from the west edge. It belongs to the constraints, not
  to the layout.
- Mode ``func``, hold: the top's ring inputs into ``u_ring`` registers, with an input delay of 0
  against a tree arrival of about 300 ps (9 endpoints at SS, 21 at FF).
- Mode ``scan``, hold (14 endpoints at SS, 493 at FF): ``D`` pins, which do not take part in
  shift. These are the lanes' receive port registers behind ``rx_data_N``, the lanes' transmit
  word and reset input registers fed by the top, the first stages of synchronizers (which are not
  on chains) and the top's handshake take registers. The scan SDCs leave these ``D`` pins timed
  in shift. Seven shift paths of the top miss as well, the worst from
  ``g_branch[0].u_core_branch.enable`` into ``u_crossbar.g_destination[0].lane_number_register[0]``
  (-140.4 ps at SS), whose capture clock arrives 240 ps after the launch.

Clock skew and insertion
------------------------

========================================  ============  ============  ==========
figure                                    SS (ps)       FF (ps)       limit (ps)
========================================  ============  ============  ==========
skew within a lane, worst clock           17.8 (tx)     8.0 (core)    80
skew within the top, ``tx_clk``           11.2          7.9           80
skew within the top, ``core_clk``         215.0         123.8         80
skew across partitions, ``tx_clk``        34.4          30.3          100
skew across partitions, ``core_clk``      235.4         137.3         100
insertion, receive clock from lane pin    206.6         124.3         350
insertion, ``core_clk`` from block pin    439.5         252.3         595
insertion, ``tx_clk`` from block pin      418.1         243.1         595
========================================  ============  ============  ==========

Both ``core_clk`` misses come from eight registers, ``g_branch[N].u_core_branch.enable``, the
enable registers of the top's per-lane branch gates. They are clocked ahead of their gate and
arrive at 204 to 284 ps at SS, against 364 to 419 ps for the rest of the top, and they take the
lanes' ``core_wake`` and idle flags, so they count as interface registers. Without them the
``core_clk`` skew is 55.3 ps within the top and 75.3 ps across partitions at SS (34.3 and 47.7 ps
at FF). Either they are moved behind the branch's own root, or their early capture is accepted and
the flat setup of ``core_wake`` covers it. The ungated enable is required by the clocking plan, so
the choice is the clock tree owner's.

Gray buses
----------

Every lane has four Gray pointer buses of 7 bits. All 72 (four on the lane alone and 32 flat, at
each corner) meet both limits:

=======================  ============  ============  ============  ============
run                      spread SS     delay SS      spread FF     delay FF
=======================  ============  ============  ============  ============
lane alone               66.5          152.2         26.5          71.8
flat, eight lanes        66.5          152.2         26.6          71.8
=======================  ============  ============  ============  ============

The worst of each is ``u_tx_elastic.u_read_gray_sync``, on ``tx_clk``. Limits are 120 ps spread and
700 ps delay. With the 5% derate kept on the launch tree as well, the worst flat spread at SS
would be 120.1 ps. The top has three 8-bit synchronizers of per-lane flags
(``u_skp_group.u_idle_sync``, ``u_skp_group.u_stop_sync``, ``u_tx_stop_sync``), whose worst
delay is 415.5 ps at SS. The lane's 3-bit ``u_tx_lane_sync`` carries a lane number into
``tx_clk`` as a plain binary word. It relies on the word being stable whenever it is sampled,
which this report does not check.

Cell mix, utilization and channels
----------------------------------

=======================================  ==============  ===============
figure                                   measured        target
=======================================  ==============  ===============
SLVT share, lane                         0.1% (25)       at most 25%
SLVT share, top's own cells              6.3% (1,636)    at most 25%
SLVT share, all levels                   0.8% (1,836)    at most 25%
routed lane utilization                  55.6%           58%
channels between lanes                   -2.48 um        at most 10 um
=======================================  ==============  ===============

Utilization counts every cell but fill and decap, taps included (25,141 cells, 3,750.1 um2 over
6,748.2 um2 of rows). The script accepts 56 to 60%, so 55.6% fails. The lane outline was sized from
synthesis for 51%, and its routed layout added about 5 points, not the 7 to 10 that the plan
expected. The negative channel is the overlap described under Run. The top's floorplan script,
run on the depth-48 lane, gives 3.996 um channels, but that floorplan was not yet placed or
routed at this run.

Not measured
------------

The typical corner was not run. Skew in mode ``scan`` is written to the reports but not judged.
The standalone timer (``sta``) was not run. The top was not yet routed on the depth-48 outline,
so none of these figures is final.
