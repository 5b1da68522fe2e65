Lane testbench
==============

The lane's sign-off bench is now ``tests/lane/rtmr_lane_tb.sv``, a testbench at the ports
of ``rtmr_lane`` alone, with a reference model (``tests/lane/rtmr_lane_model_pkg.sv``) written
from the *Specification* and the *Interface* document and not from the lane RTL. The model
builds the receive PHY's bit stream and the lane words that the block lock, scrambler and
lane-word rules make of it, and the transmitted bit stream that the words written at
``core_tx_word`` must give. ``designs/rtmr_lane.json`` names it, and ``make lane-bench`` runs
the same runs in the simulator. Outputs are sampled in the middle of each cycle, clear of the
gated clocks' edges.

Runs
----

============================  ================================================================
run                           what it checks
============================  ================================================================
``workload``                  sustained run: received words looped back to ``core_tx_word`` as
                              the top would, SKP control from the fill flags, invalid headers,
                              training on and ring frames back to back; every lane word and
                              every transmitted bit checked; prints ``FIGURE words_per_ns``
``receive`` (two)             every lane-word field on good and bad blocks: lock at a random
                              offset, every SKP length, near-miss kinds, invalid headers
                              (error bit 0), lock lost after four (error bit 1 on the next
                              EIEOS), EIOS lock drop, error count, status; lane 10 with the
                              PHY inverted and ``POLARITY`` bit 0 set
``errors``                    malformed SKP, EIEOS and EIOS (error bit 2 on every word), and a
                              SKP of 28 symbols, which must lose lock
``polarity``                  detection on four inverted TS identifiers in training, no flip on
                              three, none outside training, flip cleared by a write, the set
                              inversion
``overflow``                  core clock at 1.5 ns, so the receive buffer overflows; every word
                              read is in the stream and error bit 3 is set exactly after a loss
``transmit``                  fill marks at every fill from 0 to 36 words, start skipping
                              words without a start, scrambler seed per start, SKP add, drop,
                              both and neither, malformed SKP and EIOS, EIOS stop, stop cut,
                              stop against start, empty stop, closed transmit gate
``skp_close``                 drops on SKP ordered sets a few blocks apart
``idle``                      idle entry with the PHY reset and the clock stopped, wake, the
                              read start after ``core_wake``, idle without a receive reset
``resets``                    each reset alone in mid-traffic, an access right after each,
                              the lane number taken again at each release
``ring``                      pass-through, latency of 2 cycles, every register, masks,
                              unused addresses, back-to-back frames, error-count saturation,
                              ring reset
============================  ================================================================

Results
-------

On commit b6d3070 (the RTL of the branch that fixed the malformed flag, merged), in Verilator
built as the sign-off command builds it and in the simulator (``make lane-bench``), eight of
eleven runs pass. The workload run gives ``words_per_ns`` 0.9998 for one lane.

=============  ===================================================  ===========================
run            failure                                              cause
=============  ===================================================  ===========================
``errors``     after a SKP of 28 symbols the lane keeps lock and    lane-skp-lock: the aligner
               delivers misframed blocks, where the Block lock      ends a SKP at its sixth
               section loses lock; the error count reads 1 more     word instead of losing lock
``skp_close``  a drop on a SKP a few blocks after the previous      the read side drops only
               drop is not made (10 of 15)                          with two words prefetched,
                                                                    refilled at a serializer
                                                                    stall
``transmit``   one drop in the drop segment not made (SKP block     same as ``skp_close``,
               574 of 3 words)                                      seen at 20 blocks spacing
=============  ===================================================  ===========================

Before the merge, the ``errors`` run failed 22 times on the malformed flag (bit 2 only on the
word with the wrong symbol), which is the bench seen failing on a faulty design. The branch's
commit 7f098a4 cleared those.

The read start after a wake was checked as 4 or 5 core cycles after ``core_wake`` is seen,
because the specification's "4 core cycles after the rise" did not name the edge; the RTL
gives 5. A mutant that moved the start by one cycle toward 4 was not caught (now exact, see
*Read start after a wake* below). The fill flags are
checked against a prefetch of 0 to 3 words that must be the same at all three marks; the RTL
fits 3.

Not done
--------

The mutant draw was not run with this bench: ``signoff run --only mutants`` needs every run to
pass with no mutant, and three runs fail on the RTL. The figure stands at 23 of 30 from the top
bench (run ``signoff_mutants_before``, commit 4fa3a76), whose survivors were the malformed
flag, the sync of later words, the core gate in idle, the read start after a wake, one
synchronizer stage and an overflow; the ``errors``, ``receive``, ``idle`` and ``overflow`` runs
were written to reach each of them. A run of the draw with the three failing runs left out was
started on commit 60cc649 and stopped at the deadline before its first mutant ran. ``signoff run --only lock,design,bench`` was run on commit
d1104b9 before the merge (design passed, bench failed on the runs above and on a Verilator
queue-slice fault in the bench, since fixed). Coverage and the power run on the netlist were not
run.

Bench under the sign-off build
------------------------------

The lane's whole sign-off run on commit 05cfe55 built the bench in Verilator with
``--x-initial unique`` and ran each gate-level simulation from three random starts and from all
ones. Two bench faults showed there that ``make lane-bench`` had not shown. Neither is in the
RTL.

The transmit run failed in the RTL build, from every ``+verilator+seed`` and from a zero reset
alike, so random initial values are not its cause. Both builds use a core period of 0.941 ns, but
their runs drift apart from the fill-mark part on (the next part starts at 1140.5 ns in sign-off's
build and at 1147.1 ns in the simulator's). In sign-off's build the ``skp_stop`` pulse then
arrives in the cycle right after the read side has taken the last word of a block. The serializer
still held 30 bits of that block. It sent them padded with two zeros in one more word and raised
``tx_idle``. Every bit of the block was checked and the block was whole. The model then read the
two padding bits as the header of a cut next block, which has no word on the line. A cut block
always shows its header and at least one whole word, which is 34 bits. Fewer bits after the last
whole block are now taken as the padded end of the serializer's last word and are not judged,
because the *Interface* document does not define them. A cut block of 34 bits or more is checked
as before.

The gate-level runs failed at 20.0 ns with a run of one frame byte on ``ring_out_frame``. The
lane registers ``ring_rst_n`` once before the ring station (the *Specification*, section Resets),
so the station's output register takes its reset value on the second rising ``ring_clk`` edge in
reset (15 ns). The bench had judged the output at the falling edge at 10 ns, when the netlist's
flops still held their random start. The ring station resets ``ring_out_frame`` and
``ring_out_data`` as specified. The bench now counts rising edges in the ring reset and judges
the ring outputs from the second one. It also now requires ``ring_out_frame`` to be 0 from that
edge for as long as the reset is held, which the *Interface* document requires in the section on
resets. The RTL build showed the same failure with ``+verilator+rand+reset+2``.

======================================  ==============================  ===========================
check                                   before (sign-off on 05cfe55)    after
======================================  ==============================  ===========================
bench, ``transmit``                     BENCH FAIL 5563.1 ns,           pass
                                        cut block header
bench, other ten runs                   pass                            pass
gatesim, synthesized netlist            22 of 44 runs fail at 20.0 ns   44 of 44 pass
gatesim, routed netlist                 22 of 44 runs fail at 20.0 ns   not finished
======================================  ==============================  ===========================

The gatesim ``transmit`` runs also failed on the cut block header from every start.

The figures after come from ``signoff run signoff/rtmr_lane.toml --only design,bench,gatesim``
(run ``signoff_bench``) on commit 760db32 with the synthesized and routed netlists of the sign-off
build of 05cfe55: design passed 14 of 14 items, bench 18 of 18. Before that run, the eleven runs
were repeated in the RTL build with sign-off's options, from ``+verilator+seed+1``, from
``+verilator+rand+reset+1`` and from ``+verilator+rand+reset+2`` with two seeds, and all 44
passed.

Not done
~~~~~~~~

The gatesim check of run ``signoff_bench`` did not finish before the deadline and was stopped
while the routed netlist was compiling, so the check itself gave no verdict. The 44 runs on the
synthesized netlist were started by hand from that run's own gate-level program, with the
options of its command files (three random starts and all ones), and all passed. The routed
netlist was not simulated. The mutant draw was not run. The new check
that ``ring_out_frame`` is 0 two edges into the ring reset has not yet been seen to fail on a
faulty design (a ring station whose output register resets ``ring_out_frame`` to 1 is the
intended case). The point at which the two builds' transmit runs drift apart was not found. The
bench reads ``skp_fill``, a transmit-domain output, at the falling ``core_clk`` edge, which can
coincide with a ``tx_clk`` edge, and this is the likely place. The bits that follow a whole block
in the serializer's last word after a stop are not defined by the *Interface* document and are
not checked.

Sign-off checks after the fixes
-------------------------------

On the netlists of the release build (commit 05cfe55) and the bench of commit cf31377,
``signoff run signoff/rtmr_lane.toml -j 10 --only bench,gatesim,mutants`` gave::

    FAIL  bench        18 of 19 items passed
            fail pending/*: nothing fails under the pending row rtmr_lane:bench: remove the row
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent,
            2 set aside)
    FAIL  gatesim      22 of 23 items passed
            fail pending/*: nothing fails under the pending row rtmr_lane:gatesim: remove the row

Every bench run and every gate-level run, on the synthesized and the routed netlist, passed; the
failing items were the pending rows of the faults just fixed, since removed. The general draw caught 25 of 30, one short of 26, and the control draw passed. The
survivors are the receive buffer's empty flag with its read run stuck at 0, the inverted-pattern
search at bit offset 9, one bit of the inverted lock vector, bit 6 of the EIOS symbol compare in
the descrambler's kind, and an inverted constant bit in a synchronizer's last stage. No test was
written for them in this session.

Tests for the survivors of the general draw
-------------------------------------------

The draw on the netlists of 05cfe55 caught 25 of 30 in the general draw. Three of its five
survivors change a lane word that the lane's ports show, and the two ``receive`` runs now carry
a case for each. The other two change nothing that the *Specification* defines at the ports. No
run was added, so the bench still has eleven.

==========================================  ==============================================  ==========
case (both ``receive`` runs)                what it checks                                  survivor
==========================================  ==============================================  ==========
inverse EIEOS at every bit offset           an EIEOS in the inverse of the applied          3, 16
                                            polarity takes lock at each of the 32 bit
                                            offsets of the word and is not delivered; the
                                            next block gives the first word delivered,
                                            with error bit 1 on the offsets where lock
                                            went by four invalid headers
                                            (*Specification*, Block lock)
symbol 0 one bit from an identifier         an ordered set whose symbol 0 differs in one    4
                                            bit from ``AA``, ``00``, ``66``, ``1E`` or
                                            ``2D`` reads as kind other (*Interface*,
                                            Ordered sets), 40 blocks
==========================================  ==============================================  ==========

The whole receive stream is queued at once, so the model places each inverse EIEOS one bit
further along the word than the last by a pad of random bits. On the inverse offsets the lock
is dropped alternately by an EIOS and by four invalid headers. The model takes the inverse EIEOS
as a lock that reseeds the descrambler and delivers nothing, and passes a pending lock error to
the next block delivered.

Each case was first run against a copy of the RTL under ``/tmp`` with the survivor's change made
by hand, and failed there. With the RTL unchanged, all eleven runs pass.

========  =========================================  ================================================
survivor  change in the copy                         first failure (``receive``, lane 5, seed 1)
========  =========================================  ================================================
3         the inverted flag of the search at offset  ``BENCH FAIL 2330.9 ns lane word: word 1617 got
          9 is not loaded on an inverse start        data 8b951f04 ... kind 0 ... error 0000,
                                                     expected data 9ef896fb ... kind 0 ...``
4         bit 6 of symbol 0 read as 1 in the EIOS    ``BENCH FAIL 896.8 ns lane word: word 448 got
          compare of the descrambler's kind          data e3d42326 sync 01 ... kind 3 ..., expected
                                                     ... kind 6``
16        bit 19 of the inverse mask of the lock     ``BENCH FAIL 2671.5 ns lane word: word 1861 got
          block held at 1                            data 00000000 sync 01 ... kind 2 ..., expected
                                                     data c240503e sync 10 ... kind 0``
========  =========================================  ================================================

The lane 10 run, with the PHY inverted, failed on each copy as well. Survivor 3 took no lock at
offset 9, so the words of that round never came. Survivor 16 delivered an EIEOS of four words
before the first block after the inverse lock.

Two survivors are left, and no test was written for them:

- Survivor 0 holds the receive buffer's empty flag low while the read side is held in reset
  (``read_run`` low) and the synchronized write pointer is not zero. In that state the read
  pointer and ``core_rx_word`` are held at their reset values whatever the read enable, so the
  flag's one other load is the drain condition that closes the core clock gate in idle. The
  mutant can only keep the gate open longer, for example when the receive reset and the
  stopped clock come before the drain in idle has finished, so that the write pointer is never
  cleared. The gate and the clock behind it have no port, and an open gate changes no word, so
  only the idle power shows it.
- Survivor 8 cuts the synchronizer that brings the write pointer of the transmit buffer to the
  read side from two stages to one. In simulation, which has no metastability, the read side
  then sees each word one ``tx_clk`` cycle earlier, and ``skp_fill`` and the empty stop move by
  that cycle. The *Specification* gives the pointer delay only as about three words (section
  Transmit elastic buffer and clock offset) and fixes no cycle for either, so a test would pin
  down the RTL's own latency rather than a requirement. The two-flop rule of the *Specification*
  (section Elastic buffers) is structural and would need a structural check.

=====================================  ===============================  ===============================
figure                                 before (draw on 05cfe55)         after (122fe09)
=====================================  ===============================  ===============================
general draw                           25 of 30 caught, 83.3%           28 of 30 caught, 93.3%
survivors, general                     0, 3, 4, 8, 16                   0, 8
control draw                           17 of 20 caught                  19 of 20 caught
survivors, control                     91, 104, 105                     91
``receive`` runs, simulated time       2.9 us each                      4.5 us each
``receive`` runs, wall time            0.051 s and 0.050 s              0.070 s and 0.078 s
all eleven runs, wall time             1.081 s                          1.048 s
sign-off bench check                   760.7 s at ``-j 8``              717.4 s at ``-j 3``
sign-off mutant check                  916.3 s at ``-j 8``              853 s at ``-j 3``
=====================================  ===============================  ===============================

The draw is the same 30 and 20 mutants, with 14 and 15 of the general draw set aside as before. The inverse sweep
also caught control mutants 104 (the step condition of the search at offset 15) and 105 (the step
compare behind the found vector). The bench check's time is mostly the build, so the two
longer ``receive`` runs do not show in it. An earlier bench check of the same tree, one blank line
short, took 710.7 s. The figures after come from
``signoff run signoff/rtmr_lane.toml -j 3 --only design,bench`` (run ``signoff_bench``, design
14 of 14, bench 18 of 18) and ``--only mutants`` (run ``signoff_mutants``) on commit 122fe09.
The mutant check reads FAIL only on its pending item, which asks for the pending row of the
general draw to go now that the draw passes.

Not done: survivor 91 of the control draw (bit 5 of the receive domain's pending error count
stuck at 0) has no test. It needs 32 header errors to gather before the ring takes them. The
ring takes the count about every 9 blocks, and lock is lost at the fourth invalid header in
fewer than 16 valid ones, so, as far as was reasoned here, only a held ring reset lets that many
gather. The *Interface* document does not say whether headers that arrive during a ring reset
are counted after it. The coverage and gate-level checks were not run on this bench.

Read start after a wake
-----------------------

The *Interface* document said that the lane starts reading 4 core cycles after ``core_wake``
rises, without naming the edge that the count starts from, so the bench accepted the first word
on ``core_rx_word`` 4 or 5 core cycles after it saw ``core_wake`` high. The RTL gives 5, and a
change that moved the read one cycle earlier would have passed. The *Interface* document and
the *Specification* (Idle and wake) now name the edge: counted from the ``core_clk`` edge that
raises ``core_wake``, the first word read is on ``core_rx_word`` after the fifth edge. The
bench's three wake cases expect exactly 5.

The eleven runs of ``make lane-bench`` pass, each wake case at 5 (core cycles 2059 to 2064,
2576 to 2581 and 2975 to 2980 in ``+test=idle``). The check was run on two copies of the RTL
with the wake counter's last value (``READ_DELAY_LAST`` in ``lane_idle_control``) changed: at 2
the first read comes 4 cycles after the rise, which the old check passed, and at 4 it comes 6
cycles after; ``+test=idle,+lane=2,+seed=6`` fails all three wake cases on both, with "first
read 4 core cycles after core_wake rose, expected 5" and "... 6 ... expected 5".
