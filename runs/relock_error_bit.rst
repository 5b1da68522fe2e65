Error bit 1 after a relock in the cycle of the loss
===================================================

Simulation of the sources of commit 2350c93 showed two lane words with error bit 1 after one loss
of block lock. The lane was locked in training. A SKP ordered set of 12 symbols with a wrong
``E1`` was cut short by an EIEOS at its fourth word, so the aligner read the SKP for six words and
lost lock on the sixth, which had no ``E1``. In that cycle the EIEOS search completed the EIEOS at
its own offset and the lane locked again on it. The EIEOS went out as the lock block with error
bit 1, and the first word of the next EIEOS carried error bit 1 too. The *Interface* (Lane word)
sets the bit on the first word delivered after the event only. The top reads no error bit 1, so
no bit that leaves the block changed.

Cause and repair
----------------

In ``lane_rx_align`` the pending loss (``lost_pending``) was set by the sixth SKP word without
``E1`` and by the fourth invalid header, with priority over its clear by the lock block in the
same cycle. The lock block reports a loss of its own cycle through ``lock_block_lost``, and the
next word emitted then took the stale pending loss. The lock block now clears the pending loss
ahead of any new one (commit 9fceac8). Every way a loss meets a lock block in one cycle takes the
same path: the sixth SKP word, the fourth invalid header, and a lock taken again at another offset
while locked, all of which happen while ``lock`` is set, so the lock block carries the loss.

Test
----

Two scenarios of the lane testbench (commit 2a774f7), chained on the line ``+test=errors +lane=4
+seed=10 +then=skp_error:3:12,skp_relock:2:19,header_relock:6:20`` of the lane's run list:

- ``skp_relock`` runs the input of the fault 16 times, with TS1 blocks ahead of it chosen so
  that the SKP's header moves through every bit offset of one parity, and a second EIEOS and
  TS2 blocks after it.
- ``header_relock`` runs three invalid headers whose third block is cut short by an EIEOS, so
  that the fourth header read falls inside the EIEOS at another offset. The gap from the EIEOS
  to that header takes every value from 34 to 95 bits except 64 and 65, in 60 rounds, so that the
  search ends before, in or after the cycle of the loss. The expected words are the same in all
  three cases.

After each round exactly two EIEOS must have been delivered, the first one's first word with
error bit 1, and no other word with it. Before the repair (commit 2a774f7) the line fails::

    BENCH FAIL 4085.4 ns Block lock, error bit 1 on the first word after lock is regained: word 113 got data 00000000 sync 01 start 1 valid 1 kind 2 index 0 error 0010, expected data 00000000 sync 01 start 1 valid 1 kind 2 index 0 error 0000
    BENCH FAIL 4163.5 ns Block lock, error bit 1 once after a SKP cut short by an EIEOS: 1 later words with error bit 1, the first data 00000000 sync 01 start 1 valid 1 kind 2 index 0 error 0010, after 1 EIEOS
    7223.7 ns: run skp_relock ends: 3728 checks, 30 errors
    17314.8 ns: run header_relock ends: 10034 checks, 62 errors

After it (commit 9fceac8), with ``skp_relock`` at lane and seed 2:19, 3:23, 5:25 and 7:26::

    7215.2 ns: run skp_relock ends: 3754 checks, 0 errors
    17391.9 ns: run header_relock ends: 10150 checks, 0 errors
    BENCH PASS

Both scenarios passed at twelve lane and seed pairs, each at the default clocks, with a receive
period of 1.0 ns and with the receive polarity inverted. The twelve lines of the top testbench
pass on the repaired RTL.

Layout
------

The lane was synthesized and laid out again through the whole flow from the sources of commit
9fceac8, with no ECO, and its views written again. The top's RTL did not change. It was
synthesized again (19,233 cells, as before) and laid out on the new lane's views, with eight
threads:

==================  =========  ==========  ========  ======  ========  =====  ===========
stage               synthesis  placed      setup SS  hold    overflow  DRC    area (um2)
==================  =========  ==========  ========  ======  ========  =====  ===========
lane, global route  20,748     --          +55.3 ps  +9.8    0         --     --
lane, routed        --         22,845      +54.6 ps  +8.6    0         0      3,757, 58%
top, global route   19,233     --          -113.6 ps +6.5    0         --     --
top, routed         --         26,828      +33.0 ps  +7.5    0         0      3,625 cells
==================  =========  ==========  ========  ======  ========  =====  ===========

The lane grew by 55 cells in synthesis (20,693 before) and kept its outline (48.222 x 142.830 um).
The top's global route missed by 113.6 ps at SS (TNS -376 ps), inside the range of the earlier
layouts of the repaired RTL (-162.6 ps to +21.1 ps), and the repair on the extracted wires closed
it.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record THREADS=15 CHECK_THREADS=3 SYNTH_OPTIONS=threads=4`` on the
sources of commit 9fceac8 took 84 minutes::

    SIGNOFF PASS rtmr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rtmr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================  ==========================  ==========================
figure                 before (commit 4227cf2)     after (commit 9fceac8)
=====================  ==========================  ==========================
lane setup, hold       +61.5 ps, +6.2 ps           +54.6 ps, +9.9 ps
lane cells, synthesis  20,693                      20,748
lane cell area         3,711.4 um2                 3,718.9 um2
lane static IR drop    0.763% VDD                  0.735% VDD
lane power             12.43 mW                    12.53 mW
top setup, hold        +55.2 ps, +6.5 ps           +32.5 ps, +7.3 ps
top static IR drop     1.760% VDD, 1.446% VSS      1.774% VDD, 1.458% VSS
top power, workload    166.64 mW                   167.21 mW
lane mutants           29 of 30, control 20 of 20  29 of 30, control 20 of 20
top mutants            26 of 30, control 14 of 20  26 of 30, control 14 of 20
=====================  ==========================  ==========================

The die areas (6,887.5 and 71,410 um2) and the bench throughput are unchanged. The survivors are
the same as before (lane 0; top 3, 11, 17 and 27, control 95, 100, 101, 103, 104 and 106). The
top's worst setup path runs from a deskew store's ``source_valid`` into a link's ``mismatch``
register.

``make project-checks`` ran beside it with three threads and passed: flat timing 68 checks (worst
setup +33.0 ps at SS, hold +7.5 ps in scan at FF), skew and insertion 94 (``core_clk`` in the top
69.1 ps at SS, across partitions 81.0 ps core and 15.2 ps transmit), Gray buses 222 (worst spread
81.8 ps, worst delay 234.0 ps), cell mix (SLVT 1.1% of 209,588 cells, routed lane utilization
58.0%), reset simulation with no unknown control output, scan shift of every chain with no
mismatch, idle power 4.3% at the top and 1.8% in a lane, and latency 10 core cycles (11 with the
lanes 110 ps apart). Every bad case was rejected.

What failed or was not checked
------------------------------

- ``make lane-bench`` runs only the first scenario of each line, because it turns the commas of
  ``+then=`` into spaces. The two new scenarios, like ``idle_stop`` before them, run in the lane's
  sign-off bench check only. The Makefile is not changed here.
- In ``skp_relock`` the rounds with the SKP's header at bit offsets 28 and 29 read the sixth word
  one cycle before the EIEOS is found, so 1 of the 16 rounds does not meet the fault and passes on
  the old RTL too.
- The bench cannot see whether a round of ``header_relock`` met the cycle of the loss, since that
  needs a reference into the RTL, which breaks on the netlists. The counts of such rounds (23 to 37
  of 60 in each run) come from a probe bound into the aligner, which is not part of the repository.
- The specification does not state what an EIEOS found at another offset while the lane is locked
  does. The aligner takes lock there and sets error bit 1 on the lock block, and the bench expects
  the output of the order on the line.
- The lane's errors line now simulates 17.4 us, against 3.3 us before.
