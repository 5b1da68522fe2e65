Clock skew and insertion on the routed layouts
==============================================

``make measure-skew`` times both levels flat, the routed top with the routed lane netlist and
parasitics under its eight instances, at SS and FF in mode ``func``, and reads the clock arrival
at every register (``scripts/clock_skew.py``). A register's arrival is the midpoint of its early
and late arrival, as the port budgets take it, and insertion is counted from the block pin for
``core_clk``, ``tx_clk`` and ``ring_clk`` and from the lane pin for each receive clock. Skew
within a partition is the spread over all its registers of one clock. Skew across partitions is
the spread over the registers on both sides of every lane-to-top interface.

Results
-------

In ps, the eight lanes giving the same figures within 0.1 ps except where a range is shown:

=========================  ==========  ===============  ===============  ==============
clock                      partition   skew SS / FF     insertion SS     insertion FF
=========================  ==========  ===============  ===============  ==============
``rx_clk_N``               each lane   7.5 / 5.6        194 to 202       115 to 120
``core_clk``               each lane   11.1 / 9.0       408 to 436       234 to 255
``tx_clk``                 each lane   13.7 / 7.4       412 to 433       239 to 251
``ring_clk``               each lane   4.2 / 1.4        398 to 434       236 to 256
``core_clk``               top         236.6 / 152.7    192 to 429       109 to 261
``tx_clk``                 top         6.0 / 4.2        401 to 407       222 to 226
``ring_clk``               top         7.2 / 7.0        464 to 471       281 to 288
``core_clk``               across      243.3 / 152.7
``tx_clk``                 across      30.2 / 26.4
=========================  ==========  ===============  ===============  ==============

Against the specification:

=========================================  ==========  ==========  ======  ========
figure                                     SS          FF          limit   verdict
=========================================  ==========  ==========  ======  ========
skew within a partition, lanes             13.7        9.0         80      met
skew within the top, ``core_clk``          236.6       152.7       80      missed
skew within the top, other clocks          7.2         7.0         80      met
skew across partitions, ``core_clk``       243.3       152.7       100     missed
skew across partitions, ``tx_clk``         30.2        26.4        100     met
receive insertion from the lane pin        201.7       120.3       350     met
``core_clk`` insertion from the block pin  435.6       261.3       595     met
``tx_clk`` insertion from the block pin    433.2       250.9       595     met
=========================================  ==========  ==========  ======  ========

The latest late arrival from the block pin is 465.2 ps for ``core_clk`` and 461.1 ps for
``tx_clk`` at SS, still within 595 ps. ``ring_clk`` has no insertion limit.

The two misses
--------------

Both ``core_clk`` misses come from the eight enable registers of the top's per-lane branch
gates, which are clocked ahead of their gate::

    FAIL skew core_clk in rtmr_top (3531 registers)                      236.6 ps  limit 80.0
         earliest   192.2 ps  g_branch[7].u_core_branch.enable$_DFF_P_
         earliest   204.0 ps  g_branch[1].u_core_branch.enable$_DFF_P_
         latest     428.8 ps  g_deskew[0].u_deskew.source_data[30]$_DFF_P_

They arrive at 192 to 275 ps at SS, against 363 to 429 ps for the rest of the top, and they
take the lanes' ``core_wake`` and idle flags, so they count as interface registers as well.
Without them (``--leave-out 'u_core_branch\.enable'``, the same reports) the skew is:

=========================================  ==========  ==========  ======
figure                                     SS          FF          limit
=========================================  ==========  ==========  ======
skew within the top, ``core_clk``          66.2        54.9        80
skew across partitions, ``core_clk``       72.8        54.8        100
=========================================  ==========  ==========  ======

So the trees meet the limits once these eight registers are balanced into the tree with the
rest, and the fix belongs to the top's clock tree. It was not built here.

Check of the check
------------------

``make measure-skew-bad`` runs the script on ``tests/cases/measure_skew_bad.rpt``, whose
interface registers are spread by 143 ps, and it fails::

    FAIL skew core_clk across partitions (8 interface registers)         143.0 ps  limit 100.0

Not covered
-----------

Mode ``scan`` was not measured for skew, since ``scan_clk`` has no skew or insertion target.
Clock gates and the SRAMs' clock pins are left out of the register arrivals. The insertion is
that of the registers, not of the gates' enable timing.

Run
---

Baseline build of commit 4fa3a76, ``make measure-skew``, the same files as the Gray-bus report:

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

``make measure-skew`` on the release build of commit baea295, in ps:

==================================  ===========  ===========  ==========
figure                              SS           FF           limit
==================================  ===========  ===========  ==========
``rx_clk`` insertion, lane pin      205.0        123.6        350
``core_clk`` insertion, block pin   448.4        260.3        595
``tx_clk`` insertion, block pin     425.0        245.4        595
skew within a lane, any clock       14.1                      80
``core_clk`` skew within the top    58.2         40.1         80
``core_clk`` skew across partitions 77.9         48.7         100
``tx_clk`` skew across partitions   26.1         22.7         100
==================================  ===========  ===========  ==========

All 94 checks pass. The branch enable registers are now padded once at the clock tree stage, to
the middle of the top's ``core_clk`` arrival range (*Top closure*).
