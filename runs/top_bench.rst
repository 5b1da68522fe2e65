Top testbench
=============

The top testbench ``tb/rtmr_top_tb.sv`` drives the eight receive PHYs and the register ring of
``rtmr_top`` and checks every transmit lane bit for bit against the stream of the receive lane
that the link map selects, with the reference in ``model/rtmr_model_pkg.sv``. Its twelve runs
are the runs of ``make bench`` and of the sign-off bench. This record covers the round that
answered the mutant survivors of the top, put the idle check into the default runs, added the
handling of the lane-word error bits and checked the transmit lane number crossing.

Runs
----

Figures of the twelve runs at seed 1 on commit 58aa09f (``make bench``, one thread each), 24 s
in all against the 40 s that the sign-off bench allows. Seeds 2 to 5 of all twelve runs passed
too. ``signoff run --only design,bench`` on commit eed216a passed both checks
(``signoff_bench_3``, 26 of 26 items, ``bench_words_per_ns`` 8).

================  ==========================================================  =========  ======  ======
run               covers                                                      simulated  checks  time
================  ==========================================================  =========  ======  ======
``workload``      sustained x8, throughput figure and the power activity      3,577 ns   61      1.3 s
``links``         every width, reversal, non-identity x1, links not formed,   9,497 ns   421     1.4 s
                  x1 links trained, no rate without the change bit
``sris``          5,000 ppm both ways, SKP add and drop in lockstep           3,797 ns   68      1.3 s
``skew``          5 to 20 words, 28 ns tolerated, 38 ns flagged               3,327 ns   91      1.1 s
``resets``        each reset alone, short SKP on the link at lane 4           12,185 ns  256     4.7 s
``idle``          idle entry and exit on every width, x1 neighbours           10,177 ns  317     2.5 s
``training``      equalization, speed change, retimer rewrite                 5,507 ns   116     1.8 s
``errors``        bad headers, lock loss, slip, short SKP, error bits         8,745 ns   148     3.5 s
``polarity``      register and detected inversion, data that must not flip    4,977 ns   161     1.7 s
``ring``          every station, back-to-back frames, reset values            7,297 ns   639     1.7 s
``eieos_pair``    EIEOS pairs, lock at every bit offset, lock regained        20,276 ns  608     2.6 s
``partial_idle``  half of an x8 link idle while the rest runs                 3,129 ns   74      0.9 s
================  ==========================================================  =========  ======  ======

Idle after an EIOS
------------------

The check that ``mgmt_link_idle`` stays high from lane 0's EIOS until the PHY asserts its
receive reset was held behind ``+idle_hold``. It is now part of the ``idle`` run. On the RTL
before the ``core_wake`` fix the run fails with the bit clear in 166 core cycles of that window,
and on the RTL with the fix it passes.

Error bits of the lane word
---------------------------

The ``errors`` run now sends each case that the specification's *Error bits* section handles,
on a running x8 link with every check strict:

==================================  ====================================================================
case                                checked at the ports
==================================  ====================================================================
invalid sync header (bit 0)         three bad headers keep lock and leave as received (unchanged)
lock lost and regained (bit 1)      ``mgmt_skew_error`` rises while lane 0 is out of lock and falls once
                                    the link aligns again. With an x1 link (``eieos_pair``) the EIEOS
                                    that regains lock right after the loss leaves whole and reseeds
malformed EIOS, every lane (bit 2)  lock kept, no ``tx_idle`` rise, ``mgmt_link_idle`` stays 0, no rate
                                    taken after TS1 with the speed change bit, no restart
malformed EIEOS on lane 2           bits exact after it, so both scramblers reseeded, no skew error
malformed SKP after the SDS         ``mgmt_link_training`` falls, the SKP read as a data block
malformed SKP on lane 3, 14 times   every member sends each such SKP at its received length while the
                                    fast receive clocks fill the buffers, and 5 words are dropped later
elastic overflow (bit 3)            not sent, see below
==================================  ====================================================================

On the RTL before the change these cases fail from the first malformed EIOS (every transmit lane
stops 94 bits into the block, the link goes idle and loses lock). Hand-made changes to the merged
RTL were each caught by this run: the tracker reading a malformed block by its kind, the deskew's
idle ignoring the error bit, and the transmit side dropping a word in a malformed SKP or stopping
after a malformed EIOS.

The transmit lane number
------------------------

The lane carries ``core_tx_lane`` into ``tx_clk`` as a plain 3-bit word through
``u_tx_lane_sync``. Two assertions beside the synchronizer in ``rtl/lane/rtmr_lane.sv`` fail the
simulation when the word changed within the six ``tx_clk`` edges before the scrambler takes its
seed: ``a_tx_lane_steady_at_start`` at the last load before the first word after a start, and
``a_tx_lane_steady_at_reseed`` at every reseed after an EIEOS. Being part of the RTL, they run in
every simulation of the RTL: the project's benches of both levels and sign-off's bench runs of
both levels (sign-off's mutant runs simulate the RTL as Yosys reads it, without assertions, and
gate simulation has no assertions). They replace a checker that was bound into the lane from the
bench, which sign-off's bench could not carry because it may not reach inside the design.

The bad case ``tests/cases/tx_lane_change.sv`` flips lane 3's word for two cycles in five, and
``make bench-case`` accepts only a run that the assertion stops::

    tests/cases/tx_lane_change.sv rejected: Assertion failed in rtmr_top_tb.dut.u_lane3.a_tx_lane_steady_at_start

Synthesis leaves assertions out. The lane's netlist synthesized from the RTL with the assertions
is byte for byte the netlist of the RTL without them (SHA-256 ``33c2b8e0...``, both from
``tools/synth.tcl`` with four threads), so the layouts are unchanged.

Mutants
-------

The top's mutant draw was 18 of 30 in the general draw and 16 of 20 in the control draw, with 26
and 14 needed (``runs/signoff_top.rst``). Each mutant sits in one copy of a unit (one link's
tracker, one lane's gate select), so each survivor got a test, written from the specification,
that reaches the copy that the draw names. Each test was first run against a hand-made copy of the
RTL with the same change, outside the repository, and failed there:

======================================================  ===================================================
survivor                                                test
======================================================  ===================================================
tracker TS kind compare of training and rate            ``training``: TS2 alone sets training, the rate
                                                        comes from the last TS before the EIOS
link 4 tracker, TS1 compare of the equalization phase   ``training``: TS1 of phase 2, then TS2 of phase 1
link 1 tracker, ``change_pending`` stuck at 1           ``links``: x1 links wake in training, and no
                                                        rate is taken without the change bit
lane 1 transmit gate, width mask stuck                  ``idle``: link 0 idle and gated while the other
                                                        x1 links run on
lane 2 transmit group width bit inverted                ``idle``: receive lane 3 loses lock, and transmit
                                                        lane 2 runs on without a stop
link 4 deskew, one member dropped from the all-start    ``resets``: SKP a word shorter on every member
term                                                    but one, each member of link 4 in turn
link 0 deskew, all-start compare                        ``errors``: the same on the x8 link
lane 1 ring station, automatic detection enable         ``polarity``: lane 1 found by detection too
lane EIEOS index of the rebuilt lock block              ``eieos_pair``: lock EIEOS forwarded on an x1 link
======================================================  ===================================================

The first form of the all-start test shortened the SKP on lane 5 alone. The draw's mutant drops
one member's term from the compare, and with three other members lacking a start the compare
still failed, so that test did not reach it. The test now leaves one member without the start and
gives that member a bad header on the TS1, so that its own start a read later reads as a data
block and is not checked.

``--only mutants`` was run after the first tests, on the merged RTL, and again at the end. The
second run was stopped after 28 mutants to measure the changed all-start test.

============================  ==========  ==========  ==========
run                           general     control     commit
============================  ==========  ==========  ==========
recorded whole run            18 of 30    16 of 20    3355a74
``signoff_mutants_1``         18 of 30    16 of 20    8df504c
``signoff_mutants_2``, part   see below               b2e529a
``signoff_mutants_3``         24 of 30    15 of 20    58aa09f
needed                        26          14
============================  ==========  ==========  ==========

The stopped second run caught mutants 0, 1, 15 and 17 of the general draw, and mutant 5 still
survived. The third run caught every mutant that a test above was written for, and the general
draw stands at 24 of 30, two short of the 26 needed. The control draw passes at 15 of 20. It lost
mutant 98 (lane 6's EIEOS search at bit offset 12 stuck), which the first run caught in the
``links`` run only because lane 6 happened to lock at that offset. The x1 links of that run now
wake in training, which changes the random phases of the later steps, so lane 6 no longer locks
there. Only lane 0 is swept through every lock offset (``eieos_pair``). These survive, each for
the reason given:

=========================================================  ==============================================
survivor (``signoff_mutants_3``)                           reason
=========================================================  ==============================================
3, lane 7's deskew full flag two words late                the flag moves inside the band from 28 to
                                                           37 ns of skew, where the specification leaves
                                                           it to word phase. Only lane 7 alone ahead by
                                                           32 to 33 words at its SRAM shows it, which
                                                           the pins cannot set to the word
14, lane 3's receive clock mux select stuck functional     shows only with ``scan_mode`` high, and no
                                                           run enters scan mode
18, lane 6's core gate term of the core reset inverted     keeps the gate open outside reset, and in a
                                                           core reset closes it only on an idle, drained
                                                           lane, whose gated state already equals its
                                                           reset state
24, the transmit group width of lane 0 toggled each        the group looks at a subset of the link every
cycle while no configuration is taken                      other cycle, and the members of one link fill
                                                           alike, so no decision at the ports changes
25, lane 1's ring-side view of the receive reset one       within the 100 ns that a status copy may lag
ring cycle early
27, the top's core branch enable of lane 2 stuck at 1      keeps the branch running in idle, which
                                                           changes power only
98, 99, 101, 102, 103 (control draw)                       not pursued, since the control draw passes.
                                                           101 (lane 4's agreement compare of
                                                           ``core_tx_lane``) shows only if the word
                                                           changes, which the check above rules out
=========================================================  ==============================================

The general draw of the top therefore stays open at 24 of 30.

What was not checked
--------------------

Error bit 3 (receive elastic overflow) is not sent. The receive buffer is read whenever it holds
a word, and at the specified clocks the core side takes up to 1.0625 words per ns against at
most 0.99 written, so only a core clock slower than the receive clocks could fill it. The add side
of a malformed SKP is not exercised, because the run's receive clocks are fast and the buffers
only ever ask for drops. The ``core_tx_lane`` check covers the seed loads of the default runs,
and none of them writes another link map while links run.

Of the sign-off checks only ``design``, ``bench`` and ``mutants`` were run. Coverage and gate
simulation were not run on these commits.

After the record, the RTL of the receive chain's third hold stage and of the branch that keeps
running while a word is on its way to the top output register was merged (commit fcb4fc5). The
twelve runs pass on it at seeds 1 to 3 and ``make bench-case`` still rejects its case. The mutant
draw was not run on that RTL.

Error-bit scenarios in the sign-off runs
----------------------------------------

The six error-bit scenarios (``malformed_idle``, ``malformed_wake``, ``malformed_partial``,
``malformed_live``, ``header_starts`` and ``malformed_pair``) ran only in ``make bench``, so the
sign-off bench, its mutant draw and its coverage never saw them, and the sign-off bench allows
twelve runs, all of them taken. The testbench now takes a second argument, ``+then=``, a comma
separated list of further scenarios that the simulation runs after the first one. Between two
scenarios every awake receive lane goes to electrical idle through the PHY model, the core,
transmit and ring resets are asserted for 100 ns, the bench state (link map, sources, checkers,
register copies, PHY settings) is built again and ``$urandom`` is seeded again, so that each
scenario starts as it would alone. The run also checks that every receive lane has stopped
before the resets are asserted. The ``errors`` entry of the sign-off bench is now
``+test=errors +then=malformed_idle,malformed_wake,malformed_partial,malformed_live,header_starts,malformed_pair``.

``make bench`` runs the entries of the sign-off bench as they stand in its configuration, so each
scenario runs exactly once, and ``make bench BENCH_ONLY="malformed_idle header_starts"`` runs
scenarios alone. Each scenario keeps every check it made alone, plus the one restart check.

=====================  ======================  ======================
scenario               checks alone            checks in ``errors``
=====================  ======================  ======================
``malformed_idle``     88                      89
``malformed_wake``     104                     105
``malformed_partial``  70                      71
``malformed_live``     86                      87
``header_starts``      71                      72
``malformed_pair``     118                     119
=====================  ======================  ======================

The ``errors`` run now simulates 25,697 ns with 691 checks (8,745 ns and 148 before). The lines
of its log between the scenarios read::

    run errors ends at 8745 ns: 148 checks, 0 failures so far
    run malformed_idle seed 1
    run malformed_idle ends at 10977 ns: 237 checks, 0 failures so far
    ...
    run malformed_pair ends at 25697 ns: 691 checks, 0 failures so far
    BENCH PASS

Note that the restart check has not been seen to fail on a bad input. It guards the bench
itself (a receive lane left running into the next scenario) and no design fault reaches it.

Timing of the runs
------------------

Measured at seed 1 with ``make bench``'s program (one thread each, which also carries the bound
``core_tx_lane`` check), the twelve runs of commit 6eef7dc take 26.6 s together, of which
``errors`` with its six scenarios takes 7.2 s. The sign-off bench (``signoff run --only
design,bench``, ``signoff_bench``, commit 6eef7dc) passed both checks, 14 of 14 and 26 of 26
items, with ``rtl_simulation_s`` 14.0 s against the 40 s allowed. The ``idle`` run with the
check below (commit 7ccaad1) simulates 11,437 ns with 326 checks and takes 2.5 s, against
10,187 ns, 318 checks and 1.9 s before. The sign-off bench check on the final runs (commit
0f9e224, ``signoff_bench_2``) passed again, 14 of 14 and 26 of 26 items, with
``rtl_simulation_s`` 14.2 s.

x1 neighbours with link 0 running
---------------------------------

Survivor 24 of ``signoff_mutants_3`` toggles bit 1 of transmit lane 0's group width in every
cycle in which no configuration is taken. On a link wider than x2 the group then looks at a
subset of its own members every other cycle, which no port shows. On an x1 link it looks at
lanes 0 to 3 every other cycle, so another link's stop or empty buffer can stop link 0. The
``idle`` run already disturbed lane 3 among x1 links, but only with link 0 idle. It now first
makes lane 3 lose lock and re-form while every x1 link runs, and requires every other transmit
lane to send more than 200 blocks without a restart. With the mutant applied by hand to a copy
of the RTL, the run fails::

    BENCH FAIL 7702.5 ns cut block: tx lane 0 stops 50 bits into block 109
    BENCH FAIL 8676.5 ns x1 neighbours: tx lane 0 sent 19 blocks and restarted 0 times while lane 3 was out of lock

The run passes at seeds 1 to 3 on the unchanged RTL.

Mutant draw
-----------

``signoff_mutants_4`` ran on commit 7ccaad1. The RTL had changed since ``signoff_mutants_3``
(the third receive hold stage and the branch fix), so the draw moved: mutant 10 is now the link's
keep flag for a malformed SKP, and the control draw holds other mutants under the same numbers.

============================  ==========  ==========  ==========
run                           general     control     commit
============================  ==========  ==========  ==========
``signoff_mutants_3``         24 of 30    15 of 20    58aa09f
``signoff_mutants_4``         24 of 30    14 of 20    7ccaad1
needed                        26          14
============================  ==========  ==========  ==========

Mutant 24 is caught by the ``idle`` run. The general draw stays two short, and the control draw
passes at exactly the 14 needed.

=========================================================  ==============================================
survivor (``signoff_mutants_4``)                           reason
=========================================================  ==============================================
3, lane 7's deskew full flag two words late                as before: inside the band from 28 to 37 ns
                                                           of skew that the specification leaves to
                                                           word phase
10, a malformed SKP start no longer sets the link's        open, not yet answered. The ``errors`` run
keep flag (only an invalid header does)                    sends every SKP of lane 3 malformed for
                                                           1.5 us and requires those SKP unchanged, but
                                                           its log shows 7 drops with the mutant
                                                           against 6 without, and the checker still
                                                           passed, so the drops fall outside the
                                                           malformed SKP. The fill must reach the high
                                                           mark while a malformed SKP passes
14, lane 3's receive clock mux select stuck functional     the RTL has no scan chains (the lanes tie
                                                           ``scan_out`` to 0) and ``scan_mode`` is
                                                           static. With ``scan_clk`` the only running
                                                           clock in scan mode the mux output is the
                                                           same, and a receive clock running in scan
                                                           mode has no specified result
18, lane 6's core gate term of the core reset inverted     read again: the gate's enable is taken from
                                                           the cycle before, so the first edge of a
                                                           core reset always passes the gate of a lane
                                                           that was awake or open, and an idle,
                                                           drained lane already holds its reset state
25, lane 1's ring-side view of the receive reset one       the status copy may lag by up to 100 ns, so
ring cycle early                                           a read one ring cycle after the release may
                                                           return either value
27, the top's core branch enable of lane 2 stuck at 1      power only
97, 98, 100, 101, 104, 108 (control draw)                  not pursued, since the control draw passes
=========================================================  ==============================================

The restart check of the folded runs and the reasons for 14, 18 and 25 come from reading the
RTL and the specification, not from a test. Coverage and gate simulation were not run on these
commits.

Malformed SKP at the high mark
------------------------------

Survivor 10 of ``signoff_mutants_4`` leaves a malformed SKP start out of the link's keep flag.
The ``errors`` run sent every SKP of lane 3 malformed for 14 rounds of 23 blocks and required
each such SKP to leave unchanged, but the transmit fill reached the high mark only after the
last of them, so no drop was due while one went by (6 drops without the mutant, 7 with it, all
in later SKP). The run now sends 20 rounds (about 2 us). Without the mutant it drops 5 SKP
words, all after the malformed SKP, and passes at seeds 1 to 3. With the mutant applied by hand
to a copy of the RTL it fails at seeds 1 to 3, first with::

    BENCH FAIL 6049.5 ns block mismatch: tx lane 1 block 1304 (kind 1) of rx lane 1 differs at bit 66

The chained ``errors`` run now simulates 26,237 ns with 691 checks and takes 7.9 s (measured
while another simulation ran). A mutant draw on commit 0f9e224 was not run before the end of
this round, so the sign-off figure stays at 24 of 30 (``signoff_mutants_4``). If the draw's
mutants 10 and 24 behave as the hand-applied copies, the next draw gives 25 of 30, one short of
the 26 needed, with survivors 3, 14, 18, 25 and 27 as given above.

Capture on scan_clk
-------------------

The recorded whole run of commit 05cfe55 drew 24 of 30 in the general draw, with survivors 3,
11, 14, 17, 25 and 27, and 15 of 20 in the control draw. The RTL has not changed since, so the
draw below holds the same mutants under the same numbers.

Survivor 14 holds the functional select of lane 3's receive clock mux at 1. The interface names
``scan_mode`` as the input that selects ``scan_clk`` on every tree, and the specification's
clocking places a mux at the root of every receive, core, transmit and ring tree and opens every
root gate by its test enable. With ``scan_mode`` high and ``scan_en`` low every flop therefore
takes its D input on ``scan_clk``, whatever level the functional clock pins are held at. That
is a defined operating point: all clocks at one period, which the receive, core and transmit
rules allow (the core reads a word whenever one is there, and the transmit side neither adds
nor drops). The earlier reason for this survivor held for a functional pin held low, where the
mux's functional term is 0 with or without the fault.

The ``capture`` scenario now follows ``partial_idle`` in that run (``+test=partial_idle
+then=capture``). Once the earlier scenario has ended and the resets are asserted, the bench
sets ``scan_mode`` high with ``scan_en`` low, holds ``rx_clk_N``, ``core_clk``, ``tx_clk`` and
``ring_clk`` high at the pins and runs ``scan_clk`` at its 10 ns period. The bench's own PHY,
ring and transmit models follow ``scan_clk`` edge for edge. The block is then brought up as in
the other runs: resets released, the ring writes the link map, lane numbers and polarity, and
the eight lanes wake as one x8 link. Every transmit lane must deliver 20 blocks bit for bit,
every lane must hold lock and the link must be neither training nor idle. The scenario
simulates 5,515 ns with 60 checks at seed 1.

With lane 3's fault made by hand in a copy of the RTL outside the repository, the run fails at
seeds 1 to 3, and also with the sign-off program's start arguments::

    BENCH FAIL 11964.4 ns no traffic: tx lane 3 delivered 0 blocks in 8000 ns
    BENCH FAIL 11964.4 ns lane lock: mgmt_lane_lock f7 in capture

The other eleven runs pass on that copy. With the receive pins held low instead of high the
copy passes the scenario too. On the real RTL the run passes at seeds 1 to 5.

Because a run now toggles ``scan_clk``, its period in ``design.json`` is 10 ns instead of null.
The sign-off bench check failed once on that line (``clock/scan_clk: period_ns is null; the
runs applied 10.0 ns``) before the change.

Mutant draw
~~~~~~~~~~~

``signoff run --only design,bench`` on the committed runs (``signoff_bench``) passed 14 of 14
and 26 of 26 items, with ``rtl_simulation_s`` 14.2 s against the 40 s allowed (14.8 s in the
recorded whole run). The ``partial_idle`` run takes 0.53 s there against 0.32 s before. ``make
bench`` runs the twelve runs in 27.5 s, one thread each. ``signoff run --only mutants``
(``signoff_mutants``, commit 75ff95c) caught mutant 14 in that run:

============================  ==========  ==========  ==========
run                           general     control     commit
============================  ==========  ==========  ==========
recorded whole run            24 of 30    15 of 20    05cfe55
``signoff_mutants``           25 of 30    15 of 20    75ff95c
needed                        26          14
============================  ==========  ==========  ==========

=========================================================  ==============================================
survivor (``signoff_mutants``)                             reason
=========================================================  ==============================================
3, lane 7's deskew full flag two words late                ``step_full`` in a cycle without a read
                                                           rises at 34 held words instead of 32, inside
                                                           the band from 28 to 37 ns of skew that the
                                                           specification leaves to word phase
11, the keep flag term of link 7's lane 7 stuck at 0       not reachable at the ports. The draw's
                                                           mutant removes the malformed SKP and invalid
                                                           header term of one unrolled pair (link 7,
                                                           lane 7), not of every link as in the
                                                           hand-made copy of the earlier round, which
                                                           the ``errors`` run still catches. Link 7 is
                                                           an x1 link on lane 7 alone, whose malformed
                                                           SKP already carries bit 2, and whose start
                                                           with an invalid header is a data block, so
                                                           no SKP start is marked
17, lane 6's core gate term of the core reset inverted     as before: the first edge of a core reset
                                                           passes the gate, and the buffer pointers
                                                           restart only after the peer side is seen
                                                           running again
25, lane 1's ring-side view of the receive reset one       within the 100 ns that a status copy may lag.
ring cycle early                                           A capture of the handshake in that cycle
                                                           only clears the marks, which the first take
                                                           after a receive reset ignores
27, the top's core branch enable of lane 2 stuck at 1      power only. The branch closes only with no
                                                           word held, no lock and no wake, where every
                                                           register behind it holds its value anyway
97, 98, 100, 102, 105 (control draw)                       not pursued, since the control draw passes
=========================================================  ==============================================

The general draw stays open at 25 of 30, one short of the 26 needed. Of the survivors named for
this round, 14 was caught. 17, 25 and 3 were read again against the specification and the RTL,
and no case that the specification defines at the ports separates them. 11 was traced to its
unrolled pair in the draw's mutated netlist.

What was not checked
~~~~~~~~~~~~~~~~~~~~

Coverage and gate simulation were not run with the capture scenario. On the netlists the scan
chains are present, and with ``scan_en`` low they take the functional D inputs, so the run should
behave as on the RTL, but that was not seen. Only lane 3's receive mux was faulted by hand. A
root mux of another tree or lane that kept its functional clock would stop that tree in the
same way, which was reasoned and not simulated. The reasons given for 11, 17, 25 and 27 come
from reading the RTL and the specification, not from a test.

Survivors read again
--------------------

The general draw of commit 75ff95c (``signoff_mutants``) stands at 25 of 30 against the 26
needed, and the RTL has not changed since. Each of the five survivors was read again against
the specification and the interface, with every link map and register setting that the ring
can write, and probed in simulation where a probe could show the effect. No case that the
specification defines at the block's ports separates any of them from the design, so no test
was added and the bench is unchanged.

=========================================================  ==============================================
survivor                                                   reading
=========================================================  ==============================================
3, lane 7's deskew full flag, in a cycle with a read       the specification gives the flag no level. It
after one without, rises at 34 held words instead of 32    raises the skew error "when a member's SRAM
                                                           would overwrite a word that has not been
                                                           read", and beyond 28 ns of skew "the result
                                                           depends on word phase". The mutant only
                                                           raises the error later, never earlier, and
                                                           the flag of the following cycle, which is
                                                           unchanged, still catches a stall of two
                                                           cycles. It drops a precautionary error where
                                                           one member misses exactly one word right
                                                           after such a read, and no unread entry is
                                                           overwritten there
11, the keep-flag term of link 7's lane 7 stuck at 0       a link is formed only when its first lane is
                                                           a multiple of its width (Link forming), so a
                                                           link that starts at lane 7 is x1 on every
                                                           map, and reversal only changes which
                                                           transmit lane takes which receive lane. A
                                                           malformed SKP start of lane 7 already
                                                           carries bit 2, which is forwarded with the
                                                           word. A start with an invalid header is read
                                                           as a data block, so no SKP starts in that
                                                           read on a one-lane link. The term never
                                                           changes a word
17, lane 6's core gate term of the core reset inverted     the gate is always open outside a core
                                                           reset, which changes power only. In a core
                                                           reset the transmit write side's run flag is
                                                           cleared on the ungated clock, and its hold
                                                           opens the gate from the second edge, so every
                                                           register behind the gate still takes its
                                                           synchronous reset
25, lane 1's ring-side view of the receive reset one       bit 2 of ``LANE_STATUS`` clears 0 to 10 ns
ring cycle early                                           after the release instead of 10 to 20 ns,
                                                           inside the 100 ns a status copy may lag. A
                                                           read could only tell them apart in the 1 to
                                                           2 ns after the release, while the receive
                                                           domain's own synchronizer still holds it in
                                                           reset, but the interface places a lane's
                                                           sampling only within its two ring cycles
27, the top's core branch enable of lane 2 stuck at 1      power only. The branch closes only with the
                                                           link idle, no wake, no word for seven cycles
                                                           and nothing in the read or rewrite registers.
                                                           Clocked, those registers see only invalid
                                                           words, and the lane's input register takes
                                                           the data bits only with the valid bit
=========================================================  ==============================================

Mutant 3 was probed with a sweep that put lane 7 ahead of the other seven lanes of an x8 link
by 29 to 37 whole words, with every receive clock in phase, on the RTL and on a copy outside the
repository with the mutant made by hand. At seeds 1 to 3 both gave the same result at every
step::

      lane 7 early by 29 words: skew error 0, 281 blocks on every lane
      lane 7 early by 30 words: skew error 0, 280 blocks on every lane
      lane 7 early by 31 words: skew error 1, 0 blocks on every lane

From 31 to 37 words the error rises before any block is sent, in the copy as in the RTL. The
sweep itself did not pass on either, because it counted the blocks of the error steps as missing
where the link never formed. A probe bound to the RTL at 30 words found the changed term in use
(a read after a cycle without one, at 32 held words) about six times per 100 ns without a port
difference, because the other members had a word in the next cycle. A second sweep with random
sub-word skew was dropped, because its strict check also rejected the re-forms that the band
allows (after a re-form at a SKP the bits are exact only from the next EIEOS). In that sweep
lane 7's deskew count reached 33 words 4.7 ns after the skew error had risen, on the RTL and on
the copy alike (seed 2, 30 words and 22 bits). The link re-forms and discards those words, so
nothing of it is forwarded. It was not followed further.

For mutant 17, a probe bound to the RTL counted the edges of each core reset of lane 6 in which
the mutant's enable would be low. In the ``resets`` run and in the ``errors`` run with two of
its chained scenarios (seed 1), five core resets of 69 to 256 edges show it at most once, on the
first edge of a reset that finds lane 6 idle and gated::

    9328.3 PROBE17 mutant gate closed in core reset, edge 1 of reset, awake 0
    9491.1 PROBE17 core reset of lane 6 ended: 173 edges, 1 with the mutant's gate closed

Those chained scenarios already assert the core reset with every lane idle and then bring the
links up again with every block checked bit for bit, which is the case that could have shown
the mutant, and the draw's mutant survives them.
A core reset reaches the lane for at least two edges, so one edge always remains.

For mutant 25 the other uses of the ring-side view were read too. The PHY holds the receive
reset at least 16 ``rx_clk`` cycles after it restarts the clock, so the receive side's handshake
request and error transfer are at their reset values for more than one ring cycle before the
release. Unmasked a cycle early, the station then adds 0 to ``ERROR_COUNT`` and captures no stale
request.

============================  ==========  ==========  ==========
run                           general     control     commit
============================  ==========  ==========  ==========
``signoff_mutants``           25 of 30    15 of 20    75ff95c
this round                    no draw     no draw     f752b00
needed                        26          14
============================  ==========  ==========  ==========

The general draw stays one short. The readings of 11, 25 and 27 rest on the RTL and the
documents alone, and those of 3 and 17 on the probes above, which ran at the seeds named and
were not kept. No mutant draw and no sign-off bench check were run, since neither the bench nor
the RTL changed.
