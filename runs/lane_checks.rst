Lane checks after the outline and budget changes
================================================

The lane of ``lane_outline.rst`` (factor 0.540, the cell recovery of ``lane_cell_growth.rst`` and
the hold budgets of ``lane_hold_budgets.rst``) was checked with partial runs of the sign-off
command, each into its own folder, and with the project's own scripts. The mutants, the bench and
a whole run were not part of these runs.

Sign-off checks
---------------

==============================================  ========  =========================================
checks                                          result    figures and notes
==============================================  ========  =========================================
``slack``, ``electrical``                       PASS      36 of 36 and 13 of 13 items
``sdc``, ``constrained``, ``exceptions``,       PASS      the new exception in mode ``scan`` is
``clocks``                                                listed as needing the project's proof,
                                                          which the specification gives
``placement``, ``goals``                        PASS      die 6,761.3 um2 against 7,000
``grid``, ``structure``, ``routing``,           PASS
``equiv``
``ir``                                          PASS      0.57% on VDD and VSS at the 63 feed
                                                          points of each, against 1%
``drc``                                         PASS      36 of 75 windows; 12,458 markers in 8
                                                          rules that stock blocks break too
``antenna``                                     N/A       the kit has no antenna rules
==============================================  ========  =========================================

Worst slack at sign-off, by mode and corner, against the stock build of commit 4fa3a76 checked
the same way:

======  ======  ==============  ==============  ==============  ==============
mode    corner  setup before    setup after     hold before     hold after
======  ======  ==============  ==============  ==============  ==============
func    SS      +30.7 ps        +67.8 ps        +52.9 ps        +42.8 ps
func    FF      +210.7 ps       +212.7 ps       +17.2 ps        +13.2 ps
scan    SS      +678.9 ps       +670.6 ps       +34.4 ps        +37.2 ps
scan    FF      +690.3 ps       +686.5 ps       +9.0 ps         +10.9 ps
======  ======  ==============  ==============  ==============  ==============

The worst hold in mode ``scan`` before was a functional port into a D pin
(``skp_gate_en`` into ``skp_gate_enable``), which no longer carries a check in shift. After, it
is a chain hop in the transmit store (``u_tx_elastic.memory[45][2]``), and in mode ``func`` the
transmit word's input registers (``tx_word_data[16]``), both at the 10 ps aim of hold repair.

The routed lane has no router DRC marker. The placed netlist is equal to the RTL
(``make equiv-lane-placed``). The IR feed points, written again by ``scripts/lane_ir_sources.py``
from the top rebuilt on this lane, equal those of ``signoff/rtmr_lane.sources.toml``, since the
lane's M5 straps and the top's M8 stripes keep their pitch and offsets. The floorplan checks of
both levels (``make check-floorplan``) passed, the placed lane at 55.8% of its rows. Of the CI
steps, ``make check-guards`` (each kept bad case stops placement with its own message) and
``make signoff-early-lane`` (placement, ``sdc``, ``constrained`` and ``exceptions`` on the placed
lane) passed on this flow.

Clocks
------

Skew and insertion of each lane clock, from ``scripts/clock_skew.py`` and the register arrivals
of the lane alone (``make measure-lane-gray``). Arrivals are midpoints of early and late, and the
insertion counts from the lane's clock pin:

=============  ========  =========  ===============  ===============
clock          skew SS   skew FF    insertion SS     insertion FF
=============  ========  =========  ===============  ===============
``rx_clk``     6.0 ps    8.1 ps     197 to 203 ps    114 to 122 ps
``core_clk``   9.6 ps    8.3 ps     223 to 232 ps    127 to 135 ps
``tx_clk``     10.4 ps   6.6 ps     208 to 219 ps    122 to 128 ps
``ring_clk``   6.9 ps    4.5 ps     159 to 166 ps    94 to 98 ps
``scan_clk``   21.9 ps   16.9 ps    (flat run)       (flat run)
=============  ========  =========  ===============  ===============

The limits are 80 ps of skew within a partition and 350 ps of receive insertion. The scan clock's
skew is the worst lane of the flat run in mode ``scan``. The flow's own report, with derates and
without credit for the common path, gives 74.1 ps for ``scan_clk`` and 53.7 ps for ``core_clk``
at SS.
