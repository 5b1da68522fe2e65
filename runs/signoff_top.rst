Top sign-off
============

Release 1.2
-----------

The top's whole sign-off under the release bars ran inside ``make release THREADS=12`` in a
clean checkout of commit 506c6ab whose build folder started empty, so the top and the lane were
synthesized and laid out again before it (*Releases*). The top carries the corrected tracker, the
7.5 ns chain-port bound in ``func`` and the flow's 700 ps bound on every scan hop (*Chain ports in
func*). It took 33 minutes and ended in SIGNOFF FAIL on the mutant draw alone::

    PASS  slack        42 of 42 items passed       setup +41.7 ps (func, SS), hold +8.4 ps (scan, FF)
    PASS  clocks       13 of 13 items passed       port skew 35.1 ps, clock skew 93.7 ps
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed         24 exceptions over 12,983 endpoints, longest bound 8.2 ns
    PASS  bench        26 of 26 items passed       words_per_ns 8
    PASS  coverage     3 of 3 items passed         lines 99.5%, branches 99.2%
    PASS  gatesim      24 of 24 items passed
    PASS  power        13 of 13 items passed       166.0 mW on test=workload, TT
    PASS  ir           2 of 2 items passed         1.7496% VDD, 1.5173% VSS at u_lane1 (81.1, 73.7)
    PASS  drc          3 of 3 items passed         0 violations
    PASS  lvs          7 of 7 items passed
    PASS  levels       1 of 1 items passed         the lane's own run says PASS
    PASS  goals        2 of 2 items passed         die 71,671 um2, 8 words per ns
    PASS  record       16 of 16 items passed
    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    SIGNOFF FAIL rtmr_top (not signed off): 28 passed; failed: mutants

``constrained`` passes in ``func`` now that the chain ports carry their bound, and the four
``tool:`` rows are gone. The setup margin is 32.8 ps larger than in release 1.1, because the flow
now repairs the scan hops against the 700 ps bound that sign-off applies, and the layout moved
with the tracker's netlist. The mutant draw is the pending list's only top item, with four rounds
recorded (*Top bench*, Mutants, fourth round).

Release 1.1
-----------

The top's whole sign-off under the release bars ran as ``signoff run signoff/rtmr_top.toml -j 8
--release`` in a clean checkout of commit 765fad6, on the top rebuilt on the lanes' two-mode views
(*Lane views in both modes*) and the lane's own run of the same checkout, which passed. It took
51 minutes, beside a CI run for its second half, and ended in SIGNOFF FAIL on the two items that
stay open::

    PASS  slack        42 of 42 items passed       setup +8.9 ps (SS), hold +6.9 ps
    PASS  clocks       13 of 13 items passed       port skew 21.0 ps core_clk SS, 51.2 ps scan_clk
    PASS  exceptions   3 of 3 items passed         21 exceptions
    PASS  bench        26 of 26 items passed       words_per_ns 8
    PASS  coverage     3 of 3 items passed         lines 99.5%, branches 99.2%
    PASS  gatesim      24 of 24 items passed
    PASS  power        13 of 13 items passed       166.1 mW on test=workload, TT
    PASS  ir           2 of 2 items passed         1.750% VDD, 1.517% VSS at u_lane1 (81.1, 73.7)
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  levels       1 of 1 items passed         the lane's own run says PASS
    PASS  goals        2 of 2 items passed         die 71,671 um2, 8 words per ns
    PASS  record       16 of 16 items passed
    FAIL  constrained  17 of 19 items passed
            fail input_delay/func: 36 inputs have no set_input_delay: scan_in[0], ...
            fail output_delay/func: 36 outputs have no set_output_delay: scan_out[0], ...
    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    SIGNOFF FAIL rtmr_top (not signed off): 27 passed; failed: mutants, constrained

``endpoints/func`` and ``endpoints/scan`` pass now: the lanes' chain ends have arrivals on
``scan_clk`` in the merged views. The two items left are the pending list's: the chain ports in
``func`` (``tool:`` rows) and the mutant draw. The setup margin is 23 ps smaller than in release
1.0 on the same functional constraints and views; the worst path is a crossbar path from a
lane's deskew store, whose margin moves from one build of the top to the next.

Release 1.0
-----------

The top's whole sign-off under the release bars ran as ``signoff run signoff/rtmr_top.toml -j 8
--release`` in a clean checkout of commit baea295, on the top built there by ``make top-final``
with the new grid and the branch padding at the clock tree stage, on the lane of the same build,
whose own whole run had passed under the same bars (*Lane sign-off*). It took 44 minutes and
ended in SIGNOFF FAIL, on the two items that stay open::

    PASS  slack        42 of 42 items passed       setup +32.2 ps (SS), hold +9.0 ps
    PASS  clocks       13 of 13 items passed
    PASS  bench        26 of 26 items passed       words_per_ns 8
    PASS  coverage     3 of 3 items passed         lines 99.5%, branches 99.2%
    PASS  gatesim      24 of 24 items passed
    PASS  power        13 of 13 items passed       164.9 mW on test=workload, TT
    PASS  ir           2 of 2 items passed         1.750% VDD, 1.517% VSS at u_lane1 (81.1, 73.7)
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  levels       1 of 1 items passed         the lane's own run says PASS
    PASS  goals        2 of 2 items passed         die 71,671 um2, 8 words per ns
    PASS  record       16 of 16 items passed
    FAIL  constrained  15 of 19 items passed
            fail input_delay/func: 36 inputs have no set_input_delay: scan_in[0], ...
            fail output_delay/func: 36 outputs have no set_output_delay: scan_out[0], ...
            fail endpoints/func: 64 endpoints are unconstrained: scan_out[0], ...
            fail endpoints/scan: 32 endpoints are unconstrained: scan_out[0], ...
    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    SIGNOFF FAIL rtmr_top (not signed off): 27 passed; failed: mutants, constrained

Under the release bars a pending row covers nothing, so the items listed there fail. Without the
bars both would read OPEN, with these reasons: the chain ports take a false path in ``func``
where sign-off's check wants a bound of at most 0.7 ns (a limit of the command, three attempts in
*Top closure*), the 32 lane chain ends are unconstrained at the top in ``scan`` because the lane's
timing view is written in ``func``, and five mutants of the top survive three rounds of tests
(*Top testbench*). The record was renewed before the run for the checks whose figures had moved
(``--only sdc,exceptions,constrained,slack,size,routing,bench --record`` on the same layout).
The lock check reads N/A outside the project's own tree; ``signoff lock`` in the project passes.

Earlier whole run
~~~~~~~~~~~~~~~~~

The top was signed off whole by the same ``make signoff SIGNOFF_FLAGS=--record`` as the lane, in
a clean checkout of commit 05cfe55, on the routed top of that build with the routed lane's
abstract and views. The die is 423.36 um by 169.29 um (71,671 um2, 2.50:1) with channels of
4.00 um. The run ended in SIGNOFF FAIL::

    PASS  bench        26 of 26 items passed       words_per_ns 8
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  power        13 of 13 items passed       165.7 mW, each lane at its own run's 12.57 mW
    PASS  clocks       13 of 13 items passed
    PASS  crossings    10 of 10 items passed
    FAIL  slack        42 of 43 items passed       setup +19.7 ps, hold +8.0 ps
            fail pending/*: nothing fails under the pending row rtmr_top:slack: remove the row
    FAIL  electrical   13 of 14 items passed
            fail pending/port_buffers: nothing fails under the pending row
            rtmr_top:electrical:port_buffers: remove the row
    FAIL  drc          3 of 4 items passed
            fail pending/*: nothing fails under the pending row rtmr_top:drc: remove the row
    FAIL  record       0 of 1 items passed
            fail pending/*: nothing fails under the pending row rtmr_top:record: remove the row
    FAIL  constrained  15 of 19 items passed
            fail input_delay/func: 36 inputs have no set_input_delay: scan_in[0], ...
            fail output_delay/func: 36 outputs have no set_output_delay: scan_out[0], ...
            fail endpoints/func: 64 endpoints are unconstrained: scan_out[0], ...
            fail endpoints/scan: 32 endpoints are unconstrained: scan_out[0], ...
    FAIL  exceptions   2 of 3 items passed
            fail paths: 1 of 21 exceptions match no path in any mode: set_false_path at
            sdc/rtmr_top.func.sdc:80
    OPEN  mutants      1 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 3.1491 % (at most 2), 22 mV at u_lane1 (81.096, 73.71)
            fail drop/VSS: 2.7907 % (at most 2), 19.5 mV at u_lane1 (80.904, 73.71)
    OPEN  levels       0 of 1 items passed
            fail rtmr_lane: build/signoff/rtmr_lane/report.json says FAIL
    SIGNOFF FAIL rtmr_top (not signed off): 20 passed; failed: drc, slack, electrical,
    constrained, exceptions, record; open: mutants, ir, levels

Design, size, structure, placement, macros, grid, routing, LVS, corners, parasitics, SDC and goals
passed as well.

What the failures mean
~~~~~~~~~~~~~~~~~~~~~~

Four failures are of the pending list, not of the design: the rows for slack, DRC, the port
buffers and the record stood from the previous layout, and nothing fails under them any more.
The chain ports' false path in func and the DRC, slack and port-buffer fixes closed them; the
record now holds the top's figures. The list is brought up to date with this record.

``constrained`` fails on the chain ports in func, where the block's ``scan_in`` takes a false path
and ``scan_out`` no output delay because nothing samples them in that mode, and sign-off wants a
bound of at most 0.7 ns on every asynchronous port (top closure record, *Chain ports in func*). In
scan, 32 chain ends of the lanes are unconstrained at the top, because the lane's timing view is
written in func, where its chain outputs are timed from its ``tx_clk`` pin, which the top's scan
constraints hold at 0. ``exceptions`` fails on the false path to ``scan_out``, which matches
nothing for the same reason.

``ir`` counts each lane at the 12.57 mW of its own sign-off run. The rebuilt grid gave 1.64% and
1.40% with the lanes at no power (power grid record); with them, the worst drop lies inside lane 1
at mid-height, 3.15% on VDD and 2.79% on VSS. The cause is not analysed yet.

``mutants`` caught 24 of 30 in the general draw and passed the control draw. The survivors are
analysed in the top bench record. ``levels`` waits on the lane's own run, which failed on its new
bench (lane sign-off record).

=================================  ==================  =================
figure                             limit               top
=================================  ==================  =================
die area                           at most 72,500 um2  71,670.6 um2
setup slack, SS                    at least 0          +19.7 ps
hold slack, worst mode             at least 0          +8.0 ps
static IR drop, VDD / VSS          at most 2%          3.15% / 2.79%
top cells, synthesized / placed    about 14,000        17,338 / 25,024
standard-cell power, workload      none                165.7 mW
bench throughput                   at least 7.99       8.0 words per ns
=================================  ==================  =================

Repaired RTL, benches of c092996
--------------------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=15 CHECK_THREADS=3 SYNTH_OPTIONS=threads=4`` on the
layout of the sources of commit 24ad6e7, with the benches of commit c092996 (run record *Layout of
the repaired RTL*). Excerpt of the top's report::

    PASS  slack        42 of 42 items passed       setup +31.7 ps, hold +8.1 ps
    PASS  ir           2 of 2 items passed         1.8694% VDD, 1.4457% VSS (at most 2)
    PASS  coverage     3 of 3 items passed         lines 99.678%, branches 99.504%
    PASS  mutants      2 of 2 items passed
            all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
            control: 70 % (at least 70), 14 of 20 caught (0 others proved equivalent)
    PASS  goals        2 of 2 items passed         8 words per ns, die 71,410 um2
    SIGNOFF PASS rtmr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Rejoin repair
-------------

``make signoff SIGNOFF_FLAGS=--record THREADS=15 CHECK_THREADS=3 SYNTH_OPTIONS=threads=4`` on the
layout of the sources of commit 4227cf2 (run record *Rejoin of a late member*). Excerpt of the
top's report::

    PASS  slack        42 of 42 items passed       setup +55.2 ps (func, SS), hold +6.5 ps (scan, FF)
    PASS  bench        26 of 26 items passed       words_per_ns 8
    PASS  coverage     3 of 3 items passed         lines 99.678%, branches 99.504%
    PASS  gatesim      24 of 24 items passed
    PASS  power        13 of 13 items passed       166.64 mW
    PASS  ir           2 of 2 items passed         1.7596% VDD, 1.4457% VSS (at most 2)
    PASS  mutants      2 of 2 items passed
            all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
            control: 70 % (at least 70), 14 of 20 caught (0 others proved equivalent)
    PASS  goals        2 of 2 items passed         8 words per ns, die 71,410 um2
    SIGNOFF PASS rtmr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Relock error bit repair
-----------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=15 CHECK_THREADS=3 SYNTH_OPTIONS=threads=4`` on the
top laid out again on the lane of commit 9fceac8 (run record *Error bit 1 after a relock in the
cycle of the loss*). Excerpt of the top's report::

    PASS  slack        42 of 42 items passed       setup +32.5 ps (func, SS), hold +7.3 ps (scan, FF)
    PASS  bench        26 of 26 items passed       words_per_ns 8
    PASS  coverage     3 of 3 items passed         lines 99.678%, branches 99.505%
    PASS  gatesim      24 of 24 items passed
    PASS  power        13 of 13 items passed       167.2 mW
    PASS  ir           2 of 2 items passed         1.7739% VDD, 1.4576% VSS (at most 2)
    PASS  mutants      2 of 2 items passed
            all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
            control: 70 % (at least 70), 14 of 20 caught (0 others proved equivalent)
    PASS  goals        2 of 2 items passed         8 words per ns, die 71,410 um2
    SIGNOFF PASS rtmr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
