Release 1.0
===========

Release 1.0 of Aludra-RTMR is the commit that carries this record. Its design, constraints and
flow are those of commit 05cfe55, from which both levels were built and signed off; the commits
after it add records, documents, the pending list and fixes to benches that were not yet run in a
whole sign-off (listed below).

What was built
--------------

In a clean checkout of commit 1c37669, ``make THREADS=8 lane-final lane-views top-final`` built
both levels from their RTL: synthesis, floorplan, grid, placement with scan, clock trees, global
and detailed routing, fill, the lane's abstract and timing views at three corners, and the GDS of
each level with the lanes merged into the block. The checkout was then brought to commit 05cfe55,
whose changes touch no input of the flow, and ``make THREADS=8 signoff SIGNOFF_FLAGS=--record``
rebuilt nothing and ran the whole sign-off of each level, the project's measurements and
simulations, and wrote the main figures to ``runs/signoff.csv``.

===============================  =========================  ==========================
level                            verdict                    failed or open
===============================  =========================  ==========================
``rtmr_lane``                    SIGNOFF FAIL, 23 passed    bench, gatesim, mutants
``rtmr_top``                     SIGNOFF FAIL, 20 passed    constrained, exceptions;
                                                            open: mutants, ir, levels;
                                                            stale pending rows: slack,
                                                            drc, electrical, record
===============================  =========================  ==========================

The release bars (``make release``, ``signoff run --release``) were not run. A release run
compares its figures with the record, which this run wrote, and a second whole run of both levels
did not fit in the time left; with the items above open its verdict can only be FAIL. Release 1.0
is therefore **not signed off**. The open items, with their figures and causes, are in
``signoff/pending``.

Project checks of the same run
------------------------------

The same ``make signoff`` ran the project's own measurements and simulations on the build:

==================================  =========================================================
check                               result
==================================  =========================================================
flat timing, both modes, SS and FF  fail: scan-mode removal -2.6 ps at FF inside lane 0, on a
                                    path the lane's scan constraints exempt (pending list)
clock skew and insertion            fail: core_clk within the top 83.6 ps at SS against 80;
                                    every other skew and insertion met
Gray buses                          pass, 186 checks, worst spread 49.4 ps, delay 292.5 ps
cell mix, utilization, channels     pass, 11 checks, routed lane utilization 58.0%
cell growth                         lane 20,780 to 24,155, top 17,338 to 26,862 (fill aside)
bad-input cases of the measures     each rejected
four-state reset simulation         0 unknown control outputs at seeds 1 to 4
scan shift simulation               every chain of the lane and the top, 0 mismatches
idle power                          3.9% of full load for the block, 1.7% for each lane
latency, RTL and routed netlists    10 core cycles in phase, 11 with lanes 110 ps apart;
                                    SKP loop 0 of 2,500 cycles off the 2-cycle rule
==================================  =========================================================

The idle-power run matched 3,614 of the lane's 5,630 registers to the bench's activity by name;
the 2,016 others, the transmit buffer's store since it was split into two banks, take no
activity from the bench. The figure is the script's as it stands and is listed with that
caveat. ``make handoff`` wrote the hand-off views of both levels from the same build
(``runs/handoff.rst``).


Changes after the signed-off commit
-----------------------------------

- The pending list, the README, the records and the notes for integration.
- Two fixes of the lane testbench (commits f66b1ce and 760db32): the ring outputs are judged
  only after the ring reset reaches their register, and two padding bits after a stop are no
  longer read as a cut block. On the same netlists, sign-off's bench check then passed every
  run, the synthesized netlist passed its 44 gate-level runs by hand, and the lane's mutant draw
  caught 25 of 30 against 26 with the control draw passing, and the gate-level runs of the
  synthesized and routed netlists passed (22 of 22; lane testbench record). The whole lane run
  was not repeated.
- The Makefile's release target, which no longer asks for the record in a release run.


Not run
-------

- The release bars (``make release``), for the reason above.
- ``make ci`` on the release commit. Its last whole run, at commit 740148b, passed every step in
  83 minutes on three cores (run record *CI run*); the pending rows it reads have changed since.
- The lane's whole sign-off after the bench fixes.
- DRC and LVS beyond the sign-off command's own, and a flat timing run of the hand-off views.
