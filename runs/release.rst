Releases
========

Release 1.4
-----------

Release 1.4 hands off both levels as laid out from the sources of commit 24ad6e7, the repaired
RTL (run records *RTL repairs of both levels* and *Layout of the repaired RTL*), judged with the
benches of commit c092996. The ECO top of release 1.3 is no longer built. One ``make release
THREADS=15 CHECK_THREADS=3 SYNTH_OPTIONS=threads=4`` ran in the working checkout at commit
042b3d4 with no local change, from 18:28 to 19:40 (72 minutes). Its build folder had been filled
from empty by ``make lane-final lane-views top-final`` on the same sources earlier in the day, so
no stage was redone; the record check below compares that build's figures with the committed
record.

==========================================  ========  ==========================================
step                                        ended     verdict
==========================================  ========  ==========================================
lane sign-off, ``--release``                19:05:49  **SIGNOFF PASS**, 28 passed
top sign-off, ``--release``                 19:39:30  **SIGNOFF PASS**, 30 passed
project checks (measure, measure-bad,       before    pass; every bad case rejected
simtests, latency, latency-bad)             19:06
``make handoff``                            19:40:20  18 views, 4 of them estimates; a damaged
                                                      copy rejected
==========================================  ========  ==========================================

Under the release bars each level also passed its ``record`` check (16 of 16 figures equal to
``runs/signoff.csv``), and the top its ``levels`` check on the lane's own run. The figures are
those of the table in *Layout of the repaired RTL*: lane setup +61.5 ps and hold +6.2 ps, top
+31.7 ps and +8.1 ps; IR drop 0.763% at the lane and 1.869% at the top; mutants 29 of 30 at the
lane and 26 of 30 at the top. The pending list holds no row of a failing check; its rows are
listed weaknesses and CI's time.

Release 1.3
-----------

Release 1.3 hands off the top after its first functional ECO, ``rtmr_top_eco1`` (*Functional
ECO of the top*, run record *Functional ECO 1 of the top*). The lane and the frozen top are
release 1.2's, rebuilt from the same RTL. One ``make release THREADS=12 SIGNOFF_THREADS=12
CHECK_THREADS=3 SYNTH_OPTIONS=threads=4`` ran in a clean clone of commit 8cc0b2e whose build
folder started empty. Every line of its output was time-stamped:

==========================================================  ========  ========  =================================
step                                                        from      time      verdict
==========================================================  ========  ========  =================================
synthesis, lane flow to GDS, lane views, top flow to GDS    19:24:55  8.2 min   built; both levels' record checks
                                                                                pass on them
ECO: patch, synthesis, cones, stage, GDS, change count      19:33:04  14.7 min  built; DEF byte for byte that of
                                                                                the record run
lane sign-off, ``--release``                                19:47:43  35.2 min  **SIGNOFF PASS**, 27 passed
top sign-off, ``--release``                                 20:22:53  34.7 min  SIGNOFF FAIL, 28 passed; failed:
                                                                                mutants
ECO top sign-off, ``--release``                             20:57:36  45.1 min  SIGNOFF FAIL, 26 passed; failed:
                                                                                mutants, slack, electrical, goals
``make measure``                                            19:47:43  4.4 min   pass
``make measure-bad``                                        19:52:08  0.2 min   every bad case rejected
``make simtests``                                           19:52:20  31.7 min  pass: reset simulation, scan
                                                                                shift, idle power; each bad case
                                                                                rejected
``make latency latency-bad``                                20:24:00  0.6 min   pass; the limit of 9 rejected
``make eco-cases``                                          20:24:33  1.2 min   9 of 9 cases fail on release 1.2
                                                                                and pass on the patch
``make eco-checks``                                         20:25:45  39.6 min  fails flat timing (3 of 68
                                                                                checks); the rest pass
``make handoff``                                            21:42:42  1.4 min   18 views of the lane and the ECO
                                                                                top, 4 of them estimates; a
                                                                                damaged copy rejected
whole ``make release``                                      19:24:55  139 min   exit 2, from the two tops' verdicts
                                                                                and the flat timing of eco-checks
==========================================================  ========  ========  =================================

The project's checks ran beside the sign-off runs, on three threads. The lock check had nothing
to compare in the clone, whose parent folder holds no locked copy, and reads N/A at each level;
the working checkout's runs compared the project's copies and passed.

===============================  ===================================  ==========================
level                            verdict under the release bars       failed
===============================  ===================================  ==========================
``rtmr_lane``                    **SIGNOFF PASS**, 27 passed          none
``rtmr_top`` (release 1.2)       SIGNOFF FAIL, 28 passed              mutants
``rtmr_top_eco1``                SIGNOFF FAIL, 26 passed              mutants, slack, electrical,
                                                                      goals
===============================  ===================================  ==========================

The lane is signed off, with the figures of release 1.0. The frozen top fails as at release 1.2,
on its mutant draw alone. The ECO top, which is the block handed off, is **not signed off**:
every item it fails stands in ``signoff/pending`` with its figure and cause.

The ECO top's run passed the frozen check (7 of 7), bench (26 of 26), coverage, gate simulation
(24 of 24), equivalence, DRC, LVS, IR drop, power, levels and the record (16 of 16), and failed
four checks, each on rows of ``signoff/pending``::

    fail setup/func/SS: -0.13098 ns (at least 0), lane_read[7]$_SDFF_PP0_/QN to
         g_link[0].u_deskew_link.settle[3]$_SDFFE_PP0P_/D; 31 of 9845 endpoints miss, by 1.75 ns in all
    fail slew/func/SS: 45 pins over; worst u_crossbar.g_destination[7].word_register[7]$_DFF_P_/D 0.3917 ns (at most 0.32)
    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    fail cells_added: 6774 (at most 6700)

==================================  =========================================================
check on the ECO top                result
==================================  =========================================================
slack, sign-off                     -131.0 ps setup (func, SS; 31 endpoints), +3.3 ps hold
                                    (scan, FF); 41 of 42 items
slew limit                          45 pins over at SS, none at TT or FF
constraints                         constrained 19 of 19, exceptions 3 of 3 (24 exceptions)
gate simulation                     24 of 24, the synthesized and the final netlist
IR drop                             1.750% VDD, 1.517% VSS
power, workload                     166.8 mW, each lane at its own run's 12.47 mW
frozen check and goals              7 of 7 kinds kept; cells added 6,774 (at most 6,700),
                                    removed 3,216, moved 0, nets rerouted 15,386
mutants                             25 of 30 general (26 needed), 16 of 20 control
flat timing, both modes, SS and FF  fails 3 of 68 checks: setup -128.2 ps (func, SS), the
                                    sign-off's worst path; worst hold +3.9 ps (scan, FF)
clock skew and insertion            pass, 94 checks; core_clk skew 61.0 ps within the top and
                                    83.7 ps across partitions at SS
Gray buses                          pass, 186 checks, worst spread 51.8 ps, delay 292.3 ps
cell mix, utilization, channels     pass, 11 checks, SLVT 1.9% of all cells, 9.8% of the top's
four-state reset simulation         0 unknown control outputs at seeds 1 to 4
scan shift simulation               the top's four chains, 4,349 flops, 0 mismatches
idle power                          4.3% of full load for the block, 1.7% for each lane
latency, RTL and routed netlists    10 core cycles in phase, 11 with lanes 110 ps apart;
                                    SKP loop 0 of 2,500 cycles off the 2-cycle rule
hand-off views                      18 views with a manifest at commit 8cc0b2e, 4 of them
                                    estimates (SRAM); the top's are the ECO top's
==================================  =========================================================

The ECO stage ran with 12 threads here and with 8 in the record run of commit 8054440, and its
DEF came out the same byte for byte; so did the frozen top's DEF against that build. The
release's exit status is not zero because three steps failed: the frozen top's and the ECO
top's sign-off and the ECO top's flat timing, all on the open items above.

Release 1.2
-----------

Release 1.2 adds the chain ports' 7.5 ns bound in ``func`` (*Chain ports in func*), the tracker's
corrected reset branch, the flow's 700 ps bound on every scan hop, the transmit lane word check as
assertions in the lane's RTL, and the top bench's per-cycle output checks and core reset on
sleeping lanes (*Top bench*). Both levels were rebuilt and judged by one ``make release
THREADS=12 SYNTH_OPTIONS=threads=4`` in a clean clone of commit 506c6ab whose build folder started
empty. Every line of its output was time-stamped:

==========================================================  ========  ========  =================================
step                                                        from      time      verdict
==========================================================  ========  ========  =================================
synthesis, lane flow to GDS, lane views, top flow to GDS    07:11:02  8.4 min   built; both DEFs as in the record
lane sign-off, ``--release``                                07:19:27  37.3 min  **SIGNOFF PASS**, 27 passed
top sign-off, ``--release``                                 07:56:53  33.0 min  SIGNOFF FAIL, 28 passed; failed:
                                                                                mutants
``make measure``                                            08:29:58  3.5 min   pass: flat timing 68, skew 94,
                                                                                Gray buses 186, cell mix 11
``make measure-bad``                                        08:33:30  0.2 min   all seven bad cases rejected
``make simtests``                                           08:33:44  25.6 min  pass: reset simulation, scan
                                                                                shift, idle power; each bad case
                                                                                rejected
``make latency latency-bad``                                08:59:20  0.4 min   pass; the limit of 9 rejected
``make handoff``                                            08:59:43  1.3 min   18 views, 4 of them estimates; a
                                                                                damaged copy rejected
whole ``make release``                                      07:11:02  110 min   exit 2, from the top's verdict
==========================================================  ========  ========  =================================

The release's exit status is not zero because the top's sign-off is a failed step; every other
step passed. The lane's netlist and DEF are those of release 1.0 byte for byte, and the top's
DEF is the one whose figures ``runs/signoff.csv`` holds, so the record check passed at both levels.

===============================  ===================================  ==========================
level                            verdict under the release bars       failed
===============================  ===================================  ==========================
``rtmr_lane``                    **SIGNOFF PASS**, 27 passed          none
``rtmr_top``                     SIGNOFF FAIL, 28 passed              mutants
===============================  ===================================  ==========================

The lane is signed off, with the figures of release 1.0. The top fails on its mutant draw alone,
25 of 30 against 26 after four rounds of tests, the only item of the pending list that a check of
the top still fails. Release 1.2 is therefore **not signed off** as a block.

==================================  =========================================================
check                               result
==================================  =========================================================
top slack, sign-off                 +41.7 ps setup (func, SS), +8.4 ps hold (scan, FF); 42 of
                                    42 items
top constraints                     constrained 19 of 19, exceptions 3 of 3 (24 exceptions)
top gate simulation                 24 of 24, the synthesized and the final netlist
top IR drop                         1.750% VDD, 1.517% VSS
top power, workload                 166.0 mW, each lane at its own run's 12.47 mW
flat timing, both modes, SS and FF  pass, 68 checks; worst setup +22.5 ps (func, SS), worst
                                    hold +8.7 ps (scan, FF)
clock skew and insertion            pass, 94 checks; core_clk skew 66.9 ps within the top and
                                    77.3 ps across partitions at SS
Gray buses                          pass, 186 checks, worst spread 51.8 ps, delay 288.8 ps
cell mix, utilization, channels     pass, 11 checks, routed lane utilization 58.0%, channels
                                    4.00 um, SLVT 1.2% of all cells
cell growth                         lane 20,780 to 24,139, top 17,346 to 26,132 (fill aside)
four-state reset simulation         0 unknown control outputs at seeds 1 to 4
scan shift simulation               every chain of the lane and the top, 0 mismatches
idle power                          4.3% of full load for the block, 1.7% for each lane
latency, RTL and routed netlists    10 core cycles in phase, 11 with lanes 110 ps apart;
                                    SKP loop 0 of 2,500 cycles off the 2-cycle rule
hand-off views                      18 views with a manifest at commit 506c6ab, 4 of them
                                    estimates (SRAM); each Liberty view merged from its two
                                    modes
==================================  =========================================================

A first ``make release`` in a clean clone of commit af09c31 passed the lane and was stopped after
the top's gate simulation failed all 24 items: sign-off simulates the lanes there from their RTL,
from random and all-ones starts, and the new transmit lane assertions and the bench's idle-data
check both fired on the first edges, before any reset had acted. Both now wait for a reset
(commit 506c6ab, *Top bench*), the 48 gate runs of that first build passed when repeated from
sign-off's own command lines, and the release was run again from an empty folder. Before either
run, the top's record was renewed on the rebuilt top (``--only bench,size,routing,power,slack,
constrained,exceptions,sdc --record``, commit af09c31), since the chain-port bound adds three
exceptions and widens the longest bound to 8.2 ns.

Release 1.1
-----------

Release 1.1 changes the lane's timing views, which now carry both modes, the top's clock tree of
``scan_clk`` and its constraints for that, and the lane bench's read-start check (run records
*Lane views in both modes* and *Lane testbench*). The lane's layout is that of release 1.0; the
top was rebuilt from its floorplan on the new views by ``make top-final`` at commit 42ae392. The
release runs ran one at a time in a clean checkout of commit 765fad6, whose commits after 42ae392
hold the top's renewed record, run records and pending rows:

==================================================================  =========  ==============
command                                                             checkout   time
==================================================================  =========  ==============
``signoff run signoff/rtmr_lane.toml -j 8 --release``               765fad6    51.1 min
``signoff run signoff/rtmr_top.toml -j 8 --release``                765fad6    50.8 min
``make measure measure-bad simtests latency latency-bad``           project    about 70 min
``make handoff``                                                    project    1.5 min
==================================================================  =========  ==============

The project checks and the hand-off ran in the project's own tree on the same build, between
commits 42ae392 and 161fbbd; the only input among those commits that they read is the idle-power
case's window file of 161fbbd (below). The top's run shared the machine with a CI run for its last
half, which is why its mutant check took longer than in release 1.0. Before the runs, the top's
record was renewed on the same layout (``--only sdc,exceptions,constrained,slack,size,routing,power
--record``, commit 765fad6), with the lane's report at hand for the lanes' power.

===============================  ===================================  ==========================
level                            verdict under the release bars       failed
===============================  ===================================  ==========================
``rtmr_lane``                    **SIGNOFF PASS**, 27 passed          none
``rtmr_top``                     SIGNOFF FAIL, 27 passed              constrained, mutants
===============================  ===================================  ==========================

The lane is signed off, with the figures of release 1.0 (+61.6 ps setup, +11.4 ps hold, 28 of 30
and 19 of 20 mutants). The top fails on two items of the pending list: ``constrained`` now only on
the chain ports in ``func`` (``input_delay/func`` and ``output_delay/func``, the ``tool:`` rows),
since the lanes' chain ends are timed in ``scan`` through the new views, and its mutant draw, 25
of 30 against 26. Release 1.1 is therefore **not signed off** as a block.

==================================  =========================================================
check                               result
==================================  =========================================================
top slack, sign-off                 +8.9 ps setup (func, SS), +6.9 ps hold; 42 of 42 items
top IR drop                         1.750% VDD, 1.517% VSS
top power, workload                 166.1 mW, each lane at its own run's 12.47 mW
flat timing, both modes, SS and FF  pass, 68 checks; worst setup +4.6 ps (func, SS), worst
                                    hold +7.4 ps (scan, FF)
clock skew and insertion            pass, 94 checks; core_clk skew 59.9 ps within the top and
                                    83.6 ps across partitions at SS
Gray buses                          pass, 186 checks, worst spread 51.8 ps, delay 288.8 ps
cell mix, utilization, channels     pass, 11 checks, routed lane utilization 58.0%, channels
                                    4.00 um, SLVT 1.1% of all cells
cell growth                         lane 20,780 to 24,139, top 17,338 to 27,026 (fill aside)
bad-input cases of the measures     each rejected
four-state reset simulation         0 unknown control outputs at seeds 1 to 4
scan shift simulation               every chain of the lane and the top, 0 mismatches
idle power                          4.2% of full load for the block, 1.7% for each lane
latency, RTL and routed netlists    10 core cycles in phase, 11 with lanes 110 ps apart;
                                    SKP loop 0 of 2,500 cycles off the 2-cycle rule
hand-off views                      18 views with a manifest, 4 of them estimates (SRAM);
                                    each Liberty view merged from its two modes; a damaged
                                    copy rejected
==================================  =========================================================

The first run of these checks stopped at the idle-power case: its netlist with unmatched
registers read the bench's window line from a ``.log`` file, which the repository's ignore rule
had kept out, so in any checkout the case stopped on a missing file. Commit 161fbbd puts the line
in a committed file; the case is then rejected for its two unmatched registers, as it should be.
The first flat timing run of this release, on the top whose ``scan_clk`` tree counted the lanes'
insertion, failed the functional outputs' hold in shift by 32.9 ps; the flow was changed and the
top rebuilt before the runs above (*Lane views in both modes*).

Release 1.0
-----------

Release 1.0 of Aludra-RTMR was commit 7aec19b. Its design, constraints and
flow are those of commit baea295, from which both levels were built and judged under the release
bars. The commits after it add records, documents and pending rows only.

What was built and run
~~~~~~~~~~~~~~~~~~~~~~

Both levels were built from their RTL by ``make lane-final lane-views top-final`` (synthesis,
floorplan, grid, placement with scan, clock trees, global and detailed routing, fill, the lane's
abstract and timing views at three corners, one corner a session, and the GDS of each level with
the lanes merged into the block). The lane was built at commit 3d2b648 and the top at commit
48283df; the commits up to baea295 touch no input of either level's flow, and the content stamps
rebuilt nothing in the clean checkouts. The steps of ``make release`` then ran one at a time in
clean checkouts, the lane's sign-off at commit fed25e3 and the rest at commit baea295, since the
commits between touch only the top's sign-off record and pending rows:

==================================================================  =========  ==============
command                                                             checkout   time
==================================================================  =========  ==============
``signoff run signoff/rtmr_lane.toml -j 8 --release``               fed25e3    50.5 min
``signoff run signoff/rtmr_top.toml -j 8 --release``                baea295    44.2 min
``make measure measure-bad simtests latency latency-bad``           baea295    about 40 min
``make handoff``                                                    baea295    0.8 min
==================================================================  =========  ==============

The lane's report was copied into the second checkout before the top's run, which reads it for
the lane's power and for the levels check. Before these runs the top's record was renewed on the
same layout for the checks whose figures had moved (``--only
sdc,exceptions,constrained,slack,size,routing,bench --record``, commit 208930d), so the release
runs compare their figures with the layouts they judge.

===============================  ===================================  ==========================
level                            verdict under the release bars       failed
===============================  ===================================  ==========================
``rtmr_lane``                    **SIGNOFF PASS**, 27 passed          none
``rtmr_top``                     SIGNOFF FAIL, 27 passed              constrained, mutants
===============================  ===================================  ==========================

The lane is signed off. The top fails on two items of the pending list, which a release run does
not excuse: the chain ports' constraints (a false path in ``func`` where the command wants a bound
of at most 0.7 ns, and 32 lane chain ends that the top's ``scan`` mode cannot time through the
lane's ``func`` view) and its mutant draw, 25 of 30 against 26. Release 1.0 is therefore **not
signed off** as a block. Lock checks read N/A in a checkout outside the project's tree, where the
locked files are not at hand; ``signoff lock`` in the project passes.

Project checks
~~~~~~~~~~~~~~

==================================  =========================================================
check                               result
==================================  =========================================================
flat timing, both modes, SS and FF  pass, 68 checks; worst setup +17.1 ps (func, SS), worst
                                    hold +9.3 ps (scan, FF)
clock skew and insertion            pass, 94 checks; core_clk skew 58.2 ps within the top and
                                    77.9 ps across partitions at SS
Gray buses                          pass, 186 checks, worst spread 51.8 ps, delay 288.8 ps
cell mix, utilization, channels     pass, 11 checks, routed lane utilization 58.0%, channels
                                    4.00 um, SLVT 0.9% of all cells
cell growth                         lane 20,780 to 24,139, top 17,338 to 26,680 (fill aside)
bad-input cases of the measures     each rejected
four-state reset simulation         0 unknown control outputs at seeds 1 to 4
scan shift simulation               every chain of the lane and the top, 0 mismatches
idle power                          4.0% of full load for the block, 1.7% for each lane, with
                                    the map of commit 2da51e1 (3.9% and 1.6% before it)
latency, RTL and routed netlists    10 core cycles in phase, 11 with lanes 110 ps apart;
                                    SKP loop 0 of 2,500 cycles off the 2-cycle rule
hand-off views                      18 views with a manifest, 4 of them estimates (SRAM);
                                    a damaged copy rejected
==================================  =========================================================

The idle-power run of the release checkout matched 3,614 of the lane's 5,630 registers to the
bench's activity by name. The 2,016 others, the transmit buffer's store since it was split into
two banks, carry one flattened index per bank. The activity map now places them by word and bit,
with the order traced from the netlists, and stops on any register it cannot place; rerun on the
same build, it matches every register and gives the figures above (run record *Idle power
against full load*).

Not run
-------

- ``make ci`` on the release commit itself. A fresh clone of commit 48283df passed every step
  (run record *CI run*); the commits since change records, pending rows and no step's input
  other than those rows.
- DRC and LVS beyond the sign-off command's own, and a flat timing run of the hand-off views.
