Lane testbench
=============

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

The read start after a wake is checked as 4 or 5 core cycles after ``core_wake`` is seen,
because the specification's "4 core cycles after the rise" does not name the edge; the RTL
gives 5. A mutant that moves the start by one cycle toward 4 is not caught. The fill flags are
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
