Top bench runs for the deskew change
====================================

The first functional change of the top (*Functional ECO of the top*) decides six cases of the
deskew, and the review of its plan (*Review of the deskew ECO*) adds findings E-1 to E-5, of which
E-1, E-2 and E-4 are cases 4 to 6. The scenarios below send every case and finding to the top
bench and check the outcome that the specification gives in its sections *Deskew and tolerated
lane-to-lane skew*, *Deskew alignment*, *Stop, start and re-forming* and *Error bits*, and that
the *Interface* gives for a word at a full deskew buffer. They were written from those documents
and read no signal inside the design.

Release 1.2's bench in ``tb/`` and ``model/`` stays as it is. The changed bench is the patch
``eco/rtmr_top_eco1.bench.patch``, which ``make eco-sources`` applies to a copy of the sources
after the RTL patch. The patch is a generated file. A copy of release 1.2's ``tb/`` and
``model/`` is made a git repository of its own, with those files as its first commit, the bench
is changed there, and ``git diff`` in that copy writes the patch, so its index lines name release
1.2's files.

Figures come from commit 9abdcdc (the stale-word scenarios and the search bound from the next commit), from ``make eco-cases THREADS=4`` at seed 1, and from the same
two programs at the other seeds named. The figures of ``reform_x1``, of the 32 starts in
``header_twice`` and of the mutants come from ``make eco-cases THREADS=3`` on the bench patch
that adds them.

Scenarios
---------

.. list-table::
   :header-rows: 1
   :widths: 13 17 36 34

   * - scenario
     - run
     - sends
     - checks
   * - ``deskew_full`` (case 1)
     - ``skew`` then ``deskew_full``
     - An x8 link wakes 8 times with lane 7 29 to 32 words ahead of the other members, beyond
       the tolerated skew, and receive clocks at phases that the run draws. Lane 7's buffer is
       near full when the others reach the point, and a read that waits for their words lets a
       word arrive for a full buffer. Every block may be lost.
     - ``mgmt_skew_error`` rises, and no block leaves twice or out of order.
   * - ``deskew_stall`` (case 1, E-5)
     - ``sris`` then ``deskew_stall``
     - A running x8 link in which lane 2, then 7, then 4 loses block lock on four invalid headers
       in a row and locks again on the EIEOS right after them. That lane reaches the block after
       the EIEOS, the next point, while the other members still hold the words that it lost, so
       the read stops there and the joined members fill behind it.
     - The skew error rises, every transmit lane stops and starts exactly once, and the block
       after the next EIEOS leaves on every lane, exact and in lockstep.
   * - ``reform_header`` (case 2, and E-3 in its third round)
     - ``ring`` then ``reform_header``
     - A running x8 link re-formed by a write of ``LINK_START`` with its own value. The first
       point after the drain, a SKP, carries an invalid header on lane 3, in a second round on
       lanes 0 and 6, and in a third round on lane 6 with an EIEOS pair right after the SKP, so
       that the pair's point comes 12 words after it. The next point follows an EIEOS 130 words
       after the SKP.
     - No skew error. The block after that EIEOS leaves on every lane, exact, and neither the
       SKP nor the EIEOS leaves. Every transmit lane starts exactly once after the write. The
       checks are named ``point given up`` in the first two rounds and ``close points`` in the
       third.
   * - ``reform_x1`` (case 2 on x1 links)
     - ``ring`` then ``reform_header``, ``reform_x1``
     - Eight x1 links re-formed by a write of ``LINK_START`` with its own value. On every lane the
       first SKP after the drain carries an invalid header and an EIEOS pair follows it, so that
       the pair's point comes 12 words after the SKP and the next point 128 words after it. A data
       block with an invalid header follows that point by 4 blocks.
     - Each link forms alone at the block after the later EIEOS, exact, and nothing ahead of it
       leaves. No skew error, and every transmit lane starts exactly once after the write. The
       check is named ``noted x1 lane``.
   * - ``header_twice`` (case 3)
     - ``eieos_pair`` then ``header_twice``
     - An x8 link with lane 5 20 words and lane 1 10 words ahead of the others, so that lane 5's
       buffer holds two starts with an invalid header at once: one on a 16-symbol SKP, the
       others' point, and one two blocks later, on the next block, or on a SKP four blocks later.
       Then 32 SKPs of 16 symbols, 17 blocks apart, carry an invalid header on lanes 1 and 5. A
       SKP of 20 symbols after every eighth moves the next eight by one word, so that the 32
       starts fall on every buffer entry of both lanes once.
     - No skew error, no stop or restart, lock kept, and every block exact and in lockstep, each
       such SKP at its received length.
   * - ``eieos_header`` (case 4, E-1)
     - ``polarity`` then ``eieos_header``
     - A running x8 link receives EIEOS pairs whose second EIEOS carries an invalid header on
       lanes 3, 0 and 7 in turn.
     - As ``header_twice``.
   * - ``drain_end`` (case 5, E-2)
     - ``training`` then ``drain_end``
     - An x8 link whose members are up to four words apart is re-formed 13 times by a write of
       ``LINK_START``. The first write places the first SKP well after the drain and gives the
       time at which the transmit lanes stop. In the other 12 the SKP is aimed at the earliest
       member's PHY 37.5 to 40.25 ns after that time, in steps of 0.25 ns. Whole words place it,
       so it leaves within 0.5 ns of the aim, at a phase that moves from step to step.
     - In every step: no skew error, every transmit lane starts exactly once, either all with the
       SKP or all with the block after the next EIEOS, which leaves exact. Across the steps the
       SKP is dropped in the first ones and kept in the last, so the sweep crosses the end of
       the drain.
   * - ``drain_header`` (case 6, E-4)
     - ``partial_idle`` then ``capture``, ``drain_header``
     - An x8 link with lane 6 16 to 18 words ahead of the others is re-formed 5 times. After the
       first write, which gives the stop time as in ``drain_end``, the first SKP carries an
       invalid header on lane 6 and leaves lane 6 27 to 35 ns after the stop, 4 to 12 ns before
       the earliest copy that ``drain_end`` keeps, so that the drain discards it near its end.
     - As in ``drain_end``, and every transmit lane starts with the block after the EIEOS.
   * - ``deskew_stale``
     - none
     - As ``deskew_full`` in four rounds with lane 7 about 31 words ahead, no SKP and the clocks
       in phase, then a wake without skew.
     - Every block that leaves is judged bit for bit, and after the wake the link forms exact
       with every member.
   * - ``stale_inside``
     - none
     - Three rounds with skew under one word and no skew error. Each wakes an x8 link, which
       forms at the block after the second EIEOS, and an EIOS follows 3 blocks later
       (``+tail=N``), before the transmit buffers reach their start level.
     - As ``deskew_stale``.

A scenario that allows no skew error fails in the first cycle in which ``mgmt_skew_error`` is
set, with its own check name. Each scenario prints ``CASE name PASS`` or ``CASE name FAIL`` with
its count of failures and shows its own first 40 failure lines. The runs chain scenarios with
``+then=``, each from its own resets.

The changes reach the old scenarios' code without changing what they do. The transmit monitor
counts each lane's starts and keeps its first word after ``watch_from_now``, a run may set the
phase of each receive clock at its starts (``rx_phase_ns``), and the transmit checker can judge
bits while it tolerates lost blocks (``judge_bits``). All are unset in the old runs.

The ring writes of ``drain_end`` and ``drain_header`` reach the core side through the ring's
request and acknowledge handshake, whose rounds run back to back. The time from a frame to the
re-form therefore depends on the round that the write meets (the stop comes 49.3 ns after the
frame in ``drain_end`` at seed 1, and 59.8 ns in ``drain_header``). Each step posts its frame on
the same phase of a 30-cycle ``ring_clk`` grid, and the scenario checks that the stop comes at
the same time after the frame, within 1.5 ns, in every step.

The twelve runs of the patched bench, in ``eco/rtmr_top_eco1.json``::

    +test=workload
    +test=links
    +test=sris +then=deskew_stall
    +test=skew +then=deskew_full
    +test=resets
    +test=idle
    +test=training +then=drain_end
    +test=errors +then=malformed_idle,malformed_wake,malformed_partial,malformed_live,header_starts,malformed_pair
    +test=polarity +then=eieos_header
    +test=ring +then=reform_header,reform_x1
    +test=eieos_pair +then=header_twice
    +test=partial_idle +then=capture,drain_header

``deskew_stale`` and ``stale_inside`` are not among them, because they fail on both RTLs (below).

Release 1.2
-----------

``make eco-cases`` builds the patched bench twice. The first program takes release 1.2's RTL and
``tests/cases/frozen_deskew_full.sv``, which binds the patched deskew's rule to every
``top_deskew``: ``input_valid && count == 6'd32 |-> read || discard``, and ``count <= 6'd32``.
Release 1.2 writes every valid input word, so its ``input_valid`` is the patched deskew's
``store``. The checker reports its first fault per lane after each core reset as a bench failure
named ``full buffer``, and the run goes on to its own checks. Each case's run must fail in the
case's own check and in nothing ahead of the run's first case scenario. All nine do:

=======  =================  ====================================================================
case     scenario           first failure of its own at seed 1
=======  =================  ====================================================================
1        ``deskew_full``    7,839.7 ns, full buffer: ``a_no_write_when_full`` of lane 7, count 32
1, E-5   ``deskew_stall``   5,300.9 ns, full buffer: ``a_no_write_when_full`` of lane 4, count 32
2        ``reform_header``  8,899.2 ns, point given up: ``mgmt_skew_error`` rose to 01
2, x1    ``reform_x1``      11,987.2 ns, noted x1 lane: tx lane 0 sent a block ahead of the point
3        ``header_twice``   21,916.1 ns, two invalid headers: ``mgmt_skew_error`` rose to 01
4, E-1   ``eieos_header``   6,535.5 ns, second EIEOS with an invalid header: skew error rose
5, E-2   ``drain_end``      9,155.2 ns, drain end: ``mgmt_skew_error`` rose to 01
6, E-4   ``drain_header``   10,976.0 ns, start inside the drain: ``mgmt_skew_error`` rose to 01
E-3      ``reform_header``  9,670.9 ns, close points: ``mgmt_skew_error`` rose to 01
=======  =================  ====================================================================

Case 1 is seen on release 1.2 only inside the deskew. In ``deskew_full`` the checker fires in
the last of the 8 rounds, and the scenario passes at the ports. At seeds 1 to 12 it fires at
every seed but 5. In ``deskew_stall`` it fires in the first round on lanes 4, 7, 1 and 5, the
members that still read and filled behind lane 2's early point, and on lane 2 in the second round
(each lane reports once per core reset), and at every seed from 1 to 12::

    BENCH FAIL 5300.9 ns full buffer: a_no_write_when_full of rtmr_top_tb.dut.g_deskew[4].u_deskew.u_frozen_deskew_full, count 32
    BENCH FAIL 5301.8 ns full buffer: a_no_write_when_full of rtmr_top_tb.dut.g_deskew[7].u_deskew.u_frozen_deskew_full, count 32

Cases 3 and 4 reach the same write on release 1.2 just before their skew error (lane 5 at
21,906.7 ns in ``header_twice``, lanes 4, 7, 2, 1 and 5 from 6,531.7 ns in ``eieos_header``),
because the read stops at one member's wrong point. Their runs then cut every transmit lane::

    BENCH FAIL 21916.1 ns two invalid headers: mgmt_skew_error rose to 01
    BENCH FAIL 21937.5 ns cut block: tx lane 0 stops 98 bits into block 174

In the first round of ``reform_header`` the lane without its copy of the point is left out with
the skew error, and no transmit lane starts again before the round ends (17 failures). The skew
error is still set when the second round begins. In the third round the rendezvous pairs lane
6's close point with the others' SKP, and the kind check re-forms the link with the skew error,
after which it forms at the next point. In ``reform_x1`` release 1.2 keeps no note, so each x1
link forms at the close point 12 words after its SKP and sends blocks ahead of the later point,
on all eight transmit lanes.

In ``drain_end`` the first 6 steps of the sweep drop the SKP on every member and extend the
drain. In the seventh, the first whose SKP leaves at 88.0 ns, the earliest member's copy enters
the deskew in the cycle in which the drain ends, while the lanes' drop is still high, and is
discarded without extending the drain. The other members keep theirs, the earliest member is
left out with the skew error, and no transmit lane starts before the step ends. Later steps fail
as the link re-forms again. The sweep fails on release 1.2 at every seed from 1 to 12. In
``drain_header`` every step fails the same way: lane 6's start is discarded by the drain without
extending it, the others' copies arrive after the drain and are kept, and lane 6 is left out
with the skew error. It fails at every seed from 1 to 12 too.

Patched RTL
-----------

The second program takes the patched RTL from ``build/eco1/src``. All twelve runs pass, with every
``CASE`` line ``PASS`` and none of the patched deskew's assertions fired, and ``make eco-cases``
ends with ``9 passed, 0 failed``. In ``drain_end`` at seed 1 every member drops the SKP in the 6
steps that put it 87.3 to 87.9 ns after the frame and keeps it in the 6 from 88.0 to 89.6 ns, with
the stop 48.3 to 49.3 ns after the frame in all 13. At seeds 1 to 12 the sweep crosses the end of
the drain at every seed, with 4 to 7 of the 12 steps kept, and ``drain_end``, ``drain_header``,
``deskew_full`` and ``deskew_stall`` pass. The twelve runs pass at seeds 2 to 4 as well.

``deskew_stall`` on the patched RTL: in the first two rounds a member that still reads reaches
32 words first and its next word is not written, so the link re-forms at once with the skew
error. In the third round lane 7 fills in the same cycle in which lane 4, at its point, reaches
the full flag. The link then times out on lane 4 and re-forms a cycle later on lane 7's word, with
the same outcome at the ports.

Mutants of the patched deskew
-----------------------------

Sign-off's mutant draw on the patched RTL left survivors in the deskew. The draw was not run
again. Each survivor below was applied by hand to a copy of the patched RTL, in its own instance
only, and the run named was run on that copy and on the unmutated copy, which passes.

=====  ===================================================  ==========================  ===================================================
draw   change, instance                                     run                         first failure at seed 1
=====  ===================================================  ==========================  ===================================================
91     ``!missed`` stuck at 1 in ``push``,                  ``ring`` then               12,037.2 ns, noted x1 lane: tx lane 7 sent a block
       ``g_deskew[7]``                                      ``reform_x1``               ahead of the point at block 210
97     ``input_valid`` inverted in the count of             ``ring`` then               12,037.2 ns, noted x1 lane: tx lane 2 never sent
       ``missed_words``, ``g_deskew[2]``                    ``reform_x1``               block 210 (kind 0) of rx lane 2
98     write condition of ``wild_marked`` bit 30            ``eieos_pair`` then         23,310.7 ns, two invalid headers:
       inverted, ``g_deskew[1]``                            ``header_twice``            ``mgmt_skew_error`` rose to 01
108    ``checked_kind`` inverted in ``any_start``,          ``ring`` then               11,926.4 ns, noted x1 lane: ``mgmt_skew_error``
       ``g_link[3]``                                        ``reform_x1``               rose to 08
=====  ===================================================  ==========================  ===================================================

On mutants 91, 97 and 98 all twelve runs were run, and only the run named fails. Mutant 108 was
run in its own run only. All four fail at seeds 2 to 4 as well.

Mutant 91 lets noted lane 7 keep the close point 12 words after its SKP, and its x1 link forms
there. Mutant 97 counts lane 2's note down only on cycles without a word, about one core cycle in
seventeen here, so the note lasts some 1,500 words, link 2 passes over the point 128 words on and
has not formed when the scenario ends. Mutant 98 loses the mark of a start stored at entry 30,
so lane 1 reaches the others' SKP with neither a point nor a mark, and the link times out with
the skew error. A copy of the patched RTL that prints the write pointer of every stored start
with an invalid header showed the 32 starts of ``header_twice`` at entries 0 to 31 on both lanes,
with 11 to 12 words held on lane 1 and 20 to 22 on lane 5, so every mark is read from the buffer
and the rounds catch a lost mark at any entry of either lane.

Mutant 108 was expected to have no effect, since link 3 is x1 at most. It has one: with the kind
check inverted, a data start counts as a start that must match, and a start with an invalid
header, which adds to neither kind sum, then reads as a mismatch. A single data block with an
invalid header re-forms a running link 3 with the skew error, which *Error bits* rules out.
``reform_x1`` now sends one on every x1 link, 4 blocks after the point. Without it the scenario
passes on the mutant.

Not killed:

* Mutant 3, bit 1 of the constant in ``total >= 6'(FULL_LEVEL + 1)`` inverted in lane 7's
  ``step_full``, raises the full flag for a read that follows a cycle without a read or a discard
  at 34 words in place of 32. The twelve runs pass on it. Lane 7 then holds 30 words or more with
  two arriving, which lies in the skew band where the specification leaves the outcome to word
  phase. There the correct flag leaves the silent members out a cycle before the mutant's lane
  reports a word for a full buffer and re-forms the link, and both raise the skew error. This is
  the argument that the frozen top already records for the same survivor, and it is not proven.
* The lane survivors 100, 101, 103 and 105, and the frozen top's survivors 11, 17, 25 and 27,
  were not attempted.

Run times
---------

The twelve runs, one after another, compile excluded, measured three times each and in turn on a
machine shared with other work:

===================================================  ==================  ============
runs                                                 wall time           load average
===================================================  ==================  ============
release 1.2's twelve runs on release 1.2's bench     26.5, 26.8, 28.0 s  4.4 to 6.3
the twelve runs above on the patched RTL             25.0, 34.9, 36.5 s  4.4 to 6.3
===================================================  ==================  ============

The spread comes from the load, since the processor time equals the wall time within 0.2 s in
every measurement. The 40 s bound holds in all three, with 3.5 s left in the slowest. Run alone,
the new scenarios take about 7 s. ``make eco-cases`` took 52.8 s with both programs built.

``reform_x1`` and the 32 starts of ``header_twice`` add 4.5 us to the 141.1 us that the twelve
runs simulate. The bench before and after them was measured in three rounds, each run of the one
followed by the same run of the other:

=======================================  ==================  ============
runs                                     wall time           load average
=======================================  ==================  ============
twelve runs before ``reform_x1``         36.1, 36.4, 32.5 s  3.7 to 7.1
twelve runs with ``reform_x1``           38.1, 38.0, 38.0 s  3.7 to 7.1
=======================================  ==================  ============

The two runs that changed took 0.3 to 0.8 s (``ring``) and 0.5 to 1.4 s (``eieos_pair``) longer.
The 40 s bound holds, with 1.9 s left in the slowest round. ``make eco-cases`` took 72 s on 3
threads with both programs built again.

Stale words in the transmit buffers
-----------------------------------

``deskew_stale`` fails on release 1.2 and on the patched RTL alike, with the same lines::

    BENCH FAIL 3169.5 ns block mismatch: tx lane 6 block 278 (kind 0) of rx lane 6 differs at bit 2: ...
    BENCH FAIL 3205.5 ns block mismatch: tx lane 1 block 196 (kind 0) of rx lane 1 differs at bit 98: ...

The words come from the transmit elastic buffers, not from the deskew. A probe on every deskew
read, in a copy of the bench, found each read returning the next word written in the same round.
In the first round the link is left with a timeout and the skew error, and the members read at
the timeout write blocks 184 to 195 and three words of block 196 into their stopped transmit
buffers, which are then full. The link goes idle before the other members reach the start level,
so the SKP group of the link stays stopped with the transmit gates open and sends no further stop.
Nothing empties those buffers, and in the third round, when a rendezvous forms the link without a
re-form, transmit lane 1 sends the twelve stale blocks first (which the bench accepts, since they
had never left) and then the three words of block 196 followed by a word of the third round.

The skew needs not be beyond the band. ``stale_inside`` sends skew under one word with no skew
error, and an EIOS three blocks after the first point, so that the transmit buffers never reach
their start level. It fails on both RTLs at seed 1::

    BENCH FAIL 3776.5 ns unmatched output: tx lane 0: 705 bits match no block of rx lane 0

In the copy of the bench, 1, 3, 4 and 5 blocks before the EIOS failed, 2 passed only because the
stale blocks of the first round left whole in the third, and 8 passed. This breaks the
*Interface* (exact bits from the first point after a re-form) and the rule of *Stop, start and
re-forming* that every member's transmit buffer is empty when the first word is written. The
specification leaves the gap itself, since it empties a stopped member's buffer at no idle entry
or wake. A stop sent by the SKP group once every member of a stopped link is idle, repeated until
every member reports near empty, passed both scenarios and the twelve runs in a copy of the RTL.
That change is outside this ECO and stays open (``signoff/pending``, ``tx-stale-words``). Both
scenarios stay in the bench patch, outside the twelve runs.

The search loop of ``drain_step`` takes its bound from a variable. With a constant bound, the
simulator that sign-off runs unrolled it at each of its four calls, the bench's main process grew
to two C++ files of 32 MB, and their compilation had not ended after 40 minutes.

``reform_x1`` and the 32 starts keep the bodies of their loops small. Built from a
clean folder with the open Verilator 5.046 on 3 jobs, the bench before them gave 21.1 MB of C++
in 86 files, built in 571 s, and the bench with them 21.5 MB in 86 files, built in 646 s, on a
machine with a load average of 4 to 7.

Not checked
-----------

* Case 1 at the ports shows only the skew error and the re-form. That the word is dropped and
  the count stays at 32 is seen only by the patched deskew's own assertions and, on release 1.2,
  by the bound checker.
* ``deskew_full`` does not reach a full buffer at every seed (not at seed 5 of 1 to 12).
  ``deskew_stall`` covers the same rule on a running link.
* The sweep of ``drain_end`` rests on the handshake rounds meeting every step at the same phase.
  The scenario checks the stop time for it, but a change of the ring's clocking could move the
  drain's end out of the sweep, which the scenario then reports as a sweep that did not cross it.
* ``drain_header`` places lane 6's copy inside the drain only. A copy after the drain is case 2.
* Links of x2 and x4, reversed maps, SRIS offsets, and a ring write, wake or receive reset during
  a given-up point were not sent.
* A second noted member beside one without a note, which must be left out with the skew error, is
  not sent.
* ``reform_x1`` re-forms x1 links on the identity map only. A noted member of an x2 or x4 link,
  whose note must also outlast a close point, is not sent.
* The new scenarios were not run in the sign-off's gate-level simulation, coverage or mutant draw.
