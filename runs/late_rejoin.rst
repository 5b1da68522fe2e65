Rejoin of a late member
=======================

Simulation of release 1.4 showed an x8 link that forwarded nothing for good after one member lost
block lock. The member arrived 8 to 20 ns after the other seven, inside the 28 ns tolerance. The
link left it out with the skew error, as the specification's *Error bits* section asks, and stopped
on near empty. Once the member had locked again, the seven others met at every SKP 8 to 10 core
cycles before it held its copy of the same SKP, so it was never read at a rendezvous. It held its
marker until its buffer was full and was dropped to its next marker, while the seven read on. Its
transmit lane got no words, so the link never started, and no near-empty stop re-formed it.
``mgmt_skew_error`` stayed set.

Cause and repair
----------------

In ``top_deskew_link`` a left-out member asked for its re-form only when it was read at a
rendezvous (``rejoin``). A member later than every required member never is. The ``rejoin`` term now
also takes ``holder_late`` of a left-out member, which holds its point until its buffer is full
while the joined members read on (commit 4227cf2). The link re-forms, every member discards its
words up to its next alignment point, and the link forms there with all its members. The term is
the same for a member left out after a lock loss, lost words, a late wake or a timeout, and every
link width uses the one module. The *Error bits* section of the specification states the rule.

A lane beyond the tolerance now re-forms its link at each of its alignment points, where it was
dropped to the next one before. Either way the link forwards nothing while the lane is out,
because its transmit lane gets no words.

Test
----

The top bench's scenario ``late_rejoin`` (commit 3a25925, on the line ``+test=sris
+then=deskew_stall,late_rejoin``) runs the input of the fault twice: lane 5 10 to 13 words late,
then lane 2 17 to 20 words late. The other lanes are within 3 words of each other. Four invalid
headers, one every other block, take the late lane out of lock. After about 120 blocks one EIEOS
locks it again, and only data with a SKP every 17 to 37 blocks follows for about 9.7 us. Each
transmit lane must then start once, all on one edge and at one alignment point after the relock,
and the skew error must fall. The blocks after the next EIEOS must leave exact, because a start at
a SKP is exact only from there.

Before the repair (commit 3a25925), at every seed tried (2 to 13 alone)::

    round 0: lane 5 10 words late locks again at 2047 ns, transmit starts on lanes 00 never, mgmt_skew_error 01 at 11747 ns
    BENCH FAIL 11747.2 ns late rejoin: mgmt_skew_error bit 0 still set 9700 ns after lane 5 locked again
    CASE late_rejoin FAIL, 163 failures

After it (commit 4227cf2), at seeds 1 to 16 of the line::

    round 0: lane 5 10 words late locks again at 2047 ns, transmit starts on lanes ff at 2417 ns, mgmt_skew_error 00 at 11747 ns
    round 1: lane 2 17 words late locks again at 13547 ns, transmit starts on lanes ff at 13897 ns, mgmt_skew_error 00 at 23337 ns
    CASE late_rejoin PASS, 0 failures

The link starts 270 to 440 ns after the relock. All twelve lines of ``make bench`` pass on the
repaired RTL, and the line of ``late_rejoin`` takes about 4.4 s.

Layout
------

The lane's sources did not change, and its layout was rebuilt with the same figures. The top was
synthesized and laid out again through the whole flow from the sources of commit 4227cf2, with no
ECO, with eight threads:

==================  =========  ==========  ========  ======  ========  =====  ===========
stage               synthesis  placed      setup SS  hold    overflow  DRC    area (um2)
==================  =========  ==========  ========  ======  ========  =====  ===========
top, global route   19,233     --          -50.6 ps  +6.9    0         --     --
top, routed         --         26,534      +32.1 ps  +7.5    0         0      3,620 cells
==================  =========  ==========  ========  ======  ========  =====  ===========

The repair on the extracted wires closed the global route's -50.6 ps, inside the range of the
earlier layouts of the repaired RTL (-162.6 ps to +21.1 ps).

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record THREADS=15 CHECK_THREADS=3 SYNTH_OPTIONS=threads=4`` on the
sources of commit 4227cf2 took 72 minutes::

    SIGNOFF PASS rtmr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rtmr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================  ==========================  ==========================
top figure             before (commit 24ad6e7)     after (commit 4227cf2)
=====================  ==========================  ==========================
setup, hold            +31.7 ps, +8.1 ps           +55.2 ps, +6.5 ps
cells, synthesis       19,191                      19,217
cell area              3,658.1 um2                 3,620.1 um2
static IR drop         1.869% VDD, 1.446% VSS      1.760% VDD, 1.446% VSS
power, workload        166.45 mW                   166.64 mW
mutants                26 of 30, control 14 of 20  26 of 30, control 14 of 20
=====================  ==========================  ==========================

The die area (71,410 um2) and the bench throughput (8 words per ns) are unchanged. The mutant draws
caught as many as in the earlier run, with the same survivors (top 3, 11, 17 and 27, control 95, 100, 101,
103, 104 and 106; lane 0). The lane's figures are those of its earlier sign-off (setup +61.5 ps,
hold +6.2 ps, IR drop 0.763% VDD, mutants 29 of 30 and 20 of 20), and ``runs/signoff.csv`` changed
only in the top's rows.

``make project-checks`` ran beside it with three threads and passed:

=====================  =====================================================================
check                  result
=====================  =====================================================================
``make measure``       pass: flat timing 68 checks (worst setup +33.8 ps at SS, hold +7.5 ps),
                       skew and insertion 94 (core_clk in the top 56.9 ps at SS, across
                       partitions 67.9 ps core and 23.6 ps transmit), Gray buses 222 (spread
                       40.4 ps, delay 289.7 ps), cell mix (SLVT 1.4% of 208,046 cells, channels
                       4.05 um, routed lane utilization 57.9%)
``make measure-bad``   every bad case rejected
``make simtests``      pass: reset simulation of seeds 1 to 4 with no unknown control output,
                       scan shift of the lane's 4 chains (placed and routed) and the top's 4,373
                       flops with no mismatch, idle power 4.4% of full load at the top and 1.7%
                       in each lane; each bad case rejected
``make latency``       10 core cycles with the lanes aligned, 11 with them 110 ps apart, the
                       SKP loop off its 2-cycle rule in 0 of 2,500 cycles; a limit of 9 rejected
=====================  =====================================================================

Not run on this state: ``make release`` and the hand-off views, which release 1.4 made from the
sources before the repair, and CI, which runs on landing.
