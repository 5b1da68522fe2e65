RTL changes after the freeze
============================

The RTL was frozen at commit 3355a74. It has changed since for three faults that tests found (the last, the training flag, in release 1.2),
for review finding R-1 (no top unit read the error bits of the lane word), and for two faults
that the first of these changes brought out. Every figure below comes from the commit named in
its table, synthesized and simulated in a clean export of that commit with two threads.

Error bit 2 on every word of a malformed ordered set
----------------------------------------------------

The lane bench (``make lane-bench``) failed at commit 4fa3a76 with 41 failures per seed: a
malformed EIEOS carried error bit 2 only on the word that held the wrong symbol, where Block
lock sets it on every word of the block. The parser checked each word as it passed, so the
earlier words of the block had already gone when a later word turned out wrong.

The aligner now checks the fixed symbols of SKP, EIEOS and EIOS on the extracted word, two
cycles before the descrambler delivers it, and keeps the result for the rest of the block. The
parser holds the words in stages behind its word register and marks every word of the block
that is still in them. The last word of a SKP of 24 symbols is checked five cycles after the
first, which sets the number of stages. The first version had two stages and passed the mark
straight from the aligner to the receive elastic buffer, which synthesis reported as the
lane's worst path::

    Endpoint u_rx_elastic.entry[1][43]$_DFFE_PP_/D, slack -53.1960
    Startpoint u_rx_align.shifted$_DFF_P_/CLK, rising edge of rx_clk

A third stage now registers the lane word (commit 37c7763). The receive chain takes 10
``rx_clk`` cycles from the edge that samples a block's last bit to the elastic write, measured
by ``tests/unit/lane_rx_malformed_tb.sv``, against 7 before. The last word of an EIOS reaches
``core_rx_word`` 13.0 ns after the edge that samples its last bit, against 10.2 ns before, and
the receive PHY contract gives 16 cycles. The figures before the change, and both EIOS figures,
come from a copy of the lane bench with a monitor added, which is not part of the repository.

The two unit testbenches of this record are built like the others in ``tests/unit``, with the
simulator's Verilator front end (``--binary --timing``) from the lane's RTL files, the cell
models in ``model/cells`` and the testbench, whose module is named as its file. They end with
``TEST PASS`` or ``TEST FAIL``.

``tests/unit/lane_rx_malformed_tb.sv`` sends every SKP length with the wrong symbol in each
word in turn, every position of a wrong EIEOS and EIOS symbol, and 400 random blocks, and checks
every lane word and the chain's latency. It passes with 2,371 words checked. It fails with 184
errors when the marking is removed, and with 5 errors when the last stage does not mark, which
are the SKPs of 24 symbols with a wrong ``E1``.

``core_wake`` after an EIOS
---------------------------

With the PHY holding its receive reset after an EIOS, ``mgmt_link_idle`` rose and fell again 3
cycles later (bench ``+test=idle +idle_hold``)::

    BENCH FAIL 1457.2 ns idle after EIOS: mgmt_link_idle bit 0 clear in 166 core cycles
    between lane 0's EIOS and its receive reset

``core_wake`` stayed high until the lane had drained, so it was still high when the tracker
entered idle, and the tracker took it as a wake. ``core_wake`` now follows the receive write
activity, as the interface defines it, and the lane keeps its own awake state for its gate and
read start. The top had relied on the long ``core_wake`` to keep the lane's branch running, so
the branch then stopped with ``mgmt_lane_lock`` still high::

    BENCH FAIL 1457.2 ns lock after EIOS: mgmt_lane_lock bit 0 set in 166 of 166 core cycles

The branch now also runs until the deskew has seen no word for seven cycles, and the run passes
at seeds 1 to 6.

Error bits in the top
---------------------

The specification's section Error bits decides what the top does with each bit. Bits 0, 1 and 3
need no new logic. Bit 1 and bit 3 mark a gap in a lane's word stream, and ``top_deskew_link``
already catches one: a member without words stops the lockstep read until the other members
fill (``joined_overflow``), a member that has lost words reaches its alignment point early and
the read times out (``timeout``, ``holder_late``), and a SKP, TS1 or TS2 start on some members
only sets ``mismatch``. Each raises the skew error and leads to a re-form. This was confirmed by
reading the RTL. The bench's ``errors`` run loses lock on lane 0 and slips lane 3 by 7 bits and
passes, and no run causes an elastic overflow, which the specified clocks cannot.

For bit 2 the tracker reads a malformed block as data, the deskew's per-lane idle ignores a
malformed EIOS, the aligner keeps lock through it and the transmit side does not stop after it.
A malformed SKP start on any member of a link sets bit 2 on the SKP start of every member at the
top output register, and a transmit lane adds or drops no word in a SKP whose first word carries
the bit. ``tests/unit/lane_tx_malformed_tb.sv`` checks the transmit side at every SKP length
with add and with drop, and a malformed EIOS. It fails with 134 errors when the malformed flag is
ignored and with 165 when only each word's own flag counts.

The top bench has no run with malformed ordered sets. A probe outside the repository, a copy of
the bench with one added run and a model that can corrupt a symbol on chosen lanes, sent six
rounds of a malformed EIOS on every lane of an x8 link, a malformed SKP on one lane, a SKP with
a wrong ``E1`` on another, a malformed EIOS on lane 0 with an ordered set of kind other on the
other lanes, and a malformed EIEOS on lane 2, with the SKP drop active. At commits 37c7763 and
f4574f6 it passes at seeds 1 to 4 with 15 SKP words dropped on every lane in step. At commit
1fb3e4a, before the change, it fails: every transmit lane stops at the malformed EIOS. On commit
12233c1 it also fails with the top's SKP mark removed (1,220 failures, lanes out of step) and
with the tracker's change removed (34 failures).

A branch stopped with a word in its output register
---------------------------------------------------

The longer receive chain made the bench's ``links`` run fail at seeds 2, 23, 30 and 46 of 60
(seed 46 from commit 7f098a4 on, the others from commit 37c7763), where commit 4fa3a76 passes all
60::

    BENCH FAIL 4835.5 ns unmatched output: tx lane 0: 705 bits match no block of rx lane 1
    BENCH FAIL 7387.2 ns no traffic: tx lane 0 delivered 0 blocks in 3000 ns

A top branch serves the receive lane and the transmit lane of its column. When both of its
links went idle, the branch stopped even though a word of another receive lane was still on its
way from the crossbar to the top output register. The stopped register held a valid word, and
the lane wrote it into its transmit buffer in every cycle in which its own gate was open. The
next link on that transmit lane found the buffer above the high mark, started at once on stale
words, ran empty and re-formed after the alignment point it should have used. The branch now
runs while a deskew read, crossbar destination, rewrite or output register of its column holds
a valid word (commit f4574f6), and the run passes at all 60 seeds.

Results
-------

Synthesis figures are the tool's own estimates before placement, with ideal clocks and
fan-out wires. Commit 4fa3a76 is the state before the changes.

=========  ======================  ==========  =========  ============  ==========  =========  ============
commit     change                  lane cells  lane area  lane slack    top cells   top area   top slack
                                               (um2)      (ps)                      (um2)      (ps)
=========  ======================  ==========  =========  ============  ==========  =========  ============
4fa3a76    before                  20,574      3,018.3    -58.4         16,425      2,976.2    -16.4
7f098a4    error bit 2, 2 stages   20,742      3,052.5    -44.5         16,425      2,976.2    -16.4
1fb3e4a    ``core_wake``           20,770      3,053.3    -79.9         16,462      2,978.4    -0.1
12233c1    error bits in the top   20,789      3,055.5    -53.2         16,688      3,005.1    +1.5
37c7763    third stage             20,892      3,071.8    -84.5         16,688      3,005.1    +1.5
f4574f6    branch busy             20,892      3,071.8    -84.5         16,666      3,003.8    -7.5
=========  ======================  ==========  =========  ============  ==========  =========  ============

The lane's worst synthesized path moves between runs without a change on it. From commit
37c7763 it is ``u_rx_align.shifted`` to ``u_rx_align.good_count[3]``, the aligner's block
tracking, which was also the worst path at commit 1fb3e4a before the aligner changed. The total
negative slack fell from -8,669 ps to -5,071 ps. The top's worst path lies in the deskew's
marker flags (``keep_at_marker`` or ``step_at_marker`` from ``read_pointer``) at every commit but
1fb3e4a, where it is the core side's configuration handshake. The lane grows by 146 registers and
53.5 um2 (1.8%), nearly all in the three hold stages (135 registers) and the aligner's check.

=====================================  ========  ========  ========  ========  ========  ========
check                                  4fa3a76   7f098a4   1fb3e4a   12233c1   37c7763   f4574f6
=====================================  ========  ========  ========  ========  ========  ========
lane bench, lane 5 and lane 10 seeds   fail      pass      pass      pass      pass      pass
bench, twelve runs, seed 1             12        12        12        12        12        12
bench ``+test=idle +idle_hold``        fail      fail      pass      pass      pass      pass
bench ``links``, seeds 1 to 60         60        59        59        59        56        60
lane equivalence, netlist to RTL       --        pass      pass      pass      pass      pass
=====================================  ========  ========  ========  ========  ========  ========

The twelve runs with ``+idle_hold`` at seeds 1 to 20 fail 23 of 240 times at commit 4fa3a76
(``idle`` at every seed, ``eieos_pair`` at seeds 6, 19 and 20) and 3 times at commit f4574f6
(``eieos_pair`` at the same three seeds).

The sign-off command's ``bench`` and ``coverage`` checks (``--only bench,coverage``) pass at
commit 2e30901, the record of f4574f6, at both levels: the lane at 99.07% of lines and 98.52% of
branches, the top at 99.17% and 98.42%. The top's uncovered branches include the new ones that
only a malformed ordered set reaches (the SKP mark in ``rtmr_top`` and the tracker's data
reading), because no run of the bench sends one. Its ``design`` check passes at both levels.

At commit f4574f6 the four-state reset simulation (``make reset-sim``) gives no unknown control
output at seeds 1 to 4, and the latency bench measures 10 core cycles from elastic read to
transmit write over 2,393 words, as before.

What failed or was not checked
------------------------------

- ``make lane-bench`` prints FAIL for both seeds at every commit, because it reads the last line
  of the log, which is the simulator's closing report, not ``BENCH PASS``. The logs of both seeds
  end their checks with ``BENCH PASS`` and 0 errors from commit 7f098a4 on.
- The bench's ``eieos_pair`` run fails at seeds 6, 19 and 20 at commit 4fa3a76 and at commit
  f4574f6 alike (at seed 6, TS1 blocks lost on transmit lane 0). It was later traced to the testbench (run record *EIEOS pair run at seeds 6, 19 and 20*).
- ``tests/unit/lane_rx_chain_tb.sv`` and ``tests/unit/lane_tx_chain_tb.sv`` connect the old port
  lists of the aligner, parser and transmit buffer and expect error bit 2 on one word. They were
  not run and are not updated here.
- No layout was run on the changed RTL. The lane's synthesized area grew by 1.8%, more than the
  1.5% that the die-area goal leaves for closure growth.
- The aligner still ends a SKP at its sixth word without dropping lock, where Block lock says that
  lock is lost when no ``E1`` stands in words two to six. This was found by reading and is not
  changed here. The parser marks such a SKP as malformed.
- A genuine EIOS that arrives with a wrong symbol keeps the lane locked, so the lane counts the
  invalid headers of the line noise that follows until the PHY asserts its receive reset.

Error bits: malformed EIOS before the receive reset, and one invalid header
---------------------------------------------------------------------------

The design review's section Error-bit handling found four cases in which the RTL did what the
specification said and the link still failed. In cases 2 and 3 a malformed EIOS, which in
practice is a real EIOS with a bit error, was followed by the PHY's receive reset. The top took
that reset as a receive reset without an EIOS and re-formed the link. On an x4 link the EIOS left
on no lane, and on an x8 link reduced to x4 the four lanes that stayed awake stopped. Case 4 is
the same reset on the tracker's source lane after a TS1 with the speed change bit, where the rate
was never taken. In cases 5 and 6 one invalid sync header on lane 5's first TS1 or on a SKP of a
live x8 link raised the skew error. For the TS1 the cause was the kind check. For the SKP it was
the rendezvous. Lane 5 held no alignment point where the other members held their SKP, so the
read stopped until the buffers filled and timed out::

    REVIEW 1432.4 ns link 0 mismatch 1 timeout 0 overflow 0 late 00
    REVIEW 1453.1 ns link 0 mismatch 0 timeout 1 overflow 0 late 00

The specification now decides both (Error bits, Deskew alignment, Tracker outputs, Stop, start
and re-forming). Each lane's deskew holds a malformed EIOS as suspect until the next SKP, EIEOS,
TS1 or TS2 start on that lane, and a receive reset while it is held does not re-form the link
and lets the tracker take the pending rate (commit 780bdff). A start with error bit 0 is left
out of the kind check, and the deskew keeps the place of the latest such start in each lane's
buffer, so that it meets an alignment point of the other members at a rendezvous without being
one. A start with bit 0 on any member also sets bit 2 on that read's SKP starts at the top
output register, so no member adds or drops a word in that SKP (commit f9f53f0). A flag per SRAM
entry, as for the markers, cost 1,644 top cells in a first synthesis, so only one place per lane
is held.

The review runs come from the review's own copy of the top bench, run in a private copy with
two changes. Its model expected a block with an invalid header to be rewritten or sent as an
ordered set, so it now expects such a block to leave exactly as it arrived. A run for case 4
(``review_rate_*``, an x4 link, TS1 asking for 5 GT/s, then the idle entry) was added. Figures are
checks and failures at the default seed.

=====  ===============================  ====================  ====================  ====================
case   review run                       068088e               780bdff               f9f53f0
=====  ===============================  ====================  ====================  ====================
2      ``review_x4_malformed``          48, 0. EIOS sent on   51, 1                 51, 1
                                        no lane (last block
                                        165)
3      ``review_partial_malformed``     47, 24. All eight     46, 2                 46, 2
                                        lanes stop
4      ``review_rate_malformed``        48, 5. Rate 0         52, 2. Rate 2         52, 2. Rate 2
5      ``review_ts_header``             51, 40. Skew error    51, 40                43, 0
6      ``review_skp_header``            51, 40. Skew error    51, 40                43, 0
--     ``review_x4_good``,              --                    --                    0 failures each
       ``review_partial_good``,
       ``review_rate_good``,
       ``review_pair``,
       ``review_skp_idle``
=====  ===============================  ====================  ====================  ====================

From commit 780bdff the EIOS leaves on all four lanes of the x4 link (last block 172), lanes 0 to
3 of the reduced x8 link run on without a restart, and the rate reads 2. The failures left in
cases 2, 3 and 4 are the line noise that the PHY passes between the malformed EIOS and its
receive reset. Those words cannot be told from traffic until the reset, so they are forwarded,
and the transmit lane stops when its buffer runs empty (``cut block: tx lane 2 stops 18 bits
into block 173``). The specification now says so.

=========  ======================  ==========  =========  ============  ==========  =========  ============
commit     change                  lane cells  lane area  lane slack    top cells   top area   top slack
                                               (um2)      (ps)                      (um2)      (ps)
=========  ======================  ==========  =========  ============  ==========  =========  ============
068088e    before                  20,892      3,071.8    -84.5         16,666      3,003.8    -7.5
780bdff    reset after EIOS        20,892      3,071.8    -84.5         16,778      3,015.5    -28.1
f9f53f0    invalid header          20,892      3,071.8    -84.5         17,169      3,067.6    -17.8
=========  ======================  ==========  =========  ============  ==========  =========  ============

The synthesis of 068088e and 780bdff ran in clean exports of those commits. The synthesis of
f9f53f0 and the bench runs of 780bdff and f9f53f0 ran in a working copy whose files matched the
commit. The lane is not changed. The top grows by 503 cells, 36 registers and 63.8 um2 (2.1%). Its worst
synthesized path stays in the deskew's flags from ``read_pointer``, at ``step_at_marker`` for
780bdff, whose logic did not change, and at the new ``keep_at_wild`` for f9f53f0.

========================================  ========  ========  ========
check                                     068088e   780bdff   f9f53f0
========================================  ========  ========  ========
bench, twelve runs, seed 1                12        12        12
bench with ``+idle_hold``, seeds 1 to 20  237       --        237
bench ``links``, seeds 1 to 60            60        --        60
latency bench, core cycles                10        --        10
========================================  ========  ========  ========

The three failures with ``+idle_hold`` are ``eieos_pair`` at seeds 6, 19 and 20 at both commits,
as recorded above (at seed 6, TS1 blocks 1051 to 1053 lost on transmit lane 0). The 068088e
figures of the last three rows are the ones recorded above for commit f4574f6, whose RTL is the
same.

Not done or not checked
~~~~~~~~~~~~~~~~~~~~~~~

- No bench run of the repository sends these cases. The review runs above are not kept.
- The noise between a malformed EIOS and the receive reset is forwarded, and the transmit lane
  can stop inside a block (cases 2, 3 and 4 above).
- A start with bit 0 in place of the first alignment point after a re-form, or a second start
  with bit 0 on one lane within 32 words, still gives the skew error. Neither was simulated.
- A receive reset that follows a malformed EIOS and more data, with no SKP, EIEOS, TS1 or TS2
  between them, counts as a reset after an EIOS and does not re-form the link. This follows the
  rule and was not simulated.
- ``make lane-bench`` and ``make equiv-lane`` were not run, because the lane did not change. No
  layout was run on the changed RTL.

Stale transmit word after a malformed EIOS on a member lane
-----------------------------------------------------------

The bench run ``malformed_wake`` failed at seeds 1 to 20 at commit c09c00e, with 8 failures at
seed 1 (see the error-bit bench record). After the wake, transmit lane 2 sent one word ahead of
the SKP that started the other members of its link, and nothing it sent matched again.

Lane 2 is not the source lane of its x4 link, so its malformed EIOS does not end it in the
deskew, while the good EIOS on lane 0 makes the link idle. The link read the next word of lane 2, which
is line noise, in the cycle after ``core_link_idle`` rose, and the top forwarded it. The lane
counts four quiet cycles once its own copy of ``core_link_idle`` is high and then closes its
core gate. A noise word reached ``core_tx_word`` in the last cycle before the gate closed, so the
input register took it and kept it with its valid bit set. When the gate opened at the wake
the word was written into the transmit buffer as a block start, after the read side had already
drained, and the start sent it first. A monitor in a private copy of the RTL (not kept) shows
the sequence at seed 1 (times in fs, lines shortened). ``lidle`` is the lane's copy of
``core_link_idle``, ``gate`` its core gate enable and ``txv`` the valid bit of its input
register, and ``oval`` and ``ostart`` are the valid and start bits of the top output register::

    1402300784 IC u_lane2.u_idle_control gate 1 open 1 txv 0 lidle 1
    1405123784 DBG oval 1 ostart 1 txword 040cd329f7b0
    1406064784 IC u_lane2.u_idle_control gate 0 open 0 txv 1 lidle 1
    2092053784 WR u_lane2.u_tx_elastic data d329f7b0 idx 0

The write pointer of the transmit buffer moves only on the gated clock, so the word is written
once, at 2092.1 ns. The monitor of the error-bit bench record, which is not kept, most likely
sampled the buffer's inputs on the free-running clock and so counted the held word 698 times.
It was not rerun.

The top output register now blanks every word to a lane from the fourth cycle in which the
lane's ``core_link_idle`` is high (commit 463798d). The lane's gate can close at the earliest
once it has taken the word of the fifth cycle, so one cycle is spare. A first version blanked from the second cycle and cut
the EIOS of link 0 at ``malformed_wake`` seed 18, because there the tracker took the link idle
at lane 0's receive reset, which it counts once lane 0's deskew buffer is read out, one cycle
before the EIOS's last word reached the output register::

    BENCH FAIL 1436.5 ns cut block: tx lane 0 stops 120 bits into block 154
    BENCH FAIL 1717.2 ns EIOS forwarded: tx lane 0 never sent block 154 (kind 3) of rx lane 0
    93 checks, 16 failures, 2537 ns simulated, 16 transmit seed loads checked

That version passed the other 19 seeds. With the blank from the fourth cycle, the last word of
an EIOS reaches ``core_tx_word`` in the first cycle of ``core_link_idle`` at seed 1 and in the
second at seed 18. The specification's *Idle entry, exit and wake* and *Error bits* sections
now state the rule and that noise read after the link is idle is not written.

The bench figures come from the bench built on each commit and run with two runs side by side,
the synthesis of c09c00e from a clean export of it, and that of 463798d in the worktree at that
commit. The lane did not change, and its synthesis of 463798d gives the figures recorded above
for 068088e.

============================================  ==================  ==================
check                                         c09c00e             463798d
============================================  ==================  ==================
``malformed_wake``, seeds 1 to 20             0 pass              20 pass
``make bench``, 18 default runs, seed 1       17 pass             18 pass
18 default runs, seeds 1 to 20                337 of 360          357 of 360
``links``, seeds 1 to 20                      20 pass             20 pass
four-state reset simulation, seeds 1 to 4     --                  0 unknown outputs
top cells                                     17,169              17,354
top registers                                 4,081               4,097
top area (um2)                                3,067.6             3,085.2
top worst slack (ps)                          -17.8               -19.0
lane cells, area (um2), worst slack (ps)      20,892, 3,071.8,    20,892, 3,071.8,
                                              -84.5               -84.5
============================================  ==================  ==================

The three misses left among the 360 runs are ``eieos_pair`` at seeds 6, 19 and 20, with the
same 16 failures at both commits (TS1 blocks 1051 to 1054 lost on transmit lane 0 at seed 6),
as recorded above. The top grows by 185 cells, 16 of them the blank's registers, and by
17.6 um2 (0.6%). Its worst synthesized path moved from ``g_deskew[3].u_deskew.keep_at_wild``
(-17.8 ps) to ``g_link[0].u_deskew_link.required[3]`` from ``lane_read[6]`` (-19.0 ps), both in
deskew logic that the change does not touch, and no path through the new registers is among
the 20 worst.

Not done or not checked
~~~~~~~~~~~~~~~~~~~~~~~

- The *Interface* document's lane section still says only that the lane closes its core gate
  while ``core_link_idle`` is high. It should also say that ``core_tx_word`` carries no valid
  word from the fourth cycle of ``core_link_idle``. It was not edited here.
- No run sends a malformed EIOS on a member of a reversed link or of an x8 link that goes idle
  whole. The rule does not depend on the map, and these cases were not simulated.
- The bench no longer takes ``+idle_hold``, so the twelve runs with it were not repeated.
- No unit test was added, no layout was run, and the mutant draw, ``make lane-bench`` and
  ``make equiv-lane`` were not run. The lane did not change.

Lane SKP faults found by the lane bench
---------------------------------------

The lane bench failed three of its eleven runs on commit 8db7642. Two faults in the lane
caused them, and each is fixed in its own commit.

The ``errors`` run sends a SKP of 28 symbols, whose sixth word still starts with ``AA``. The
aligner ended the SKP at that word and kept lock, so the blocks after it were framed two
symbols off and their headers raised the error count. The *Block lock* section loses lock on
such a SKP. The aligner now drops lock at the sixth word when its symbol 0 reads ``AA``, and
the first word after lock is regained carries error bit 1 (commit d34ff16). The new term sets
``lock`` in a statement of its own after the header chain, because it never coincides with an
acquire or a block start. Placed inside the chain it cost 4.5 ps on the aligner's
block-tracking path at synthesis.

The ``skp_close`` and ``transmit`` runs name a drop on SKP ordered sets a few blocks apart. A
drop passes two words in one cycle, so the read side made it only with two words in its
prefetch queue. The queue refilled at one word per cycle, as fast as it was read, so after a
drop it held one word until the next serializer stall, which comes once in 16 blocks. A
simulation with a counter added to the read side (not committed) showed that every missed
drop point had one word queued and a non-empty buffer. In ``skp_close`` 9 of 20 drop points
were missed. In ``transmit`` the missed one came 38 cycles after the previous drop with no
stall between them. The elastic store is now held in even and odd banks, and the read side
fetches two words in a cycle when its queue holds fewer than two and the buffer holds two
(commit 4bf598b). The read pointer passed to the write side still steps one word per cycle
and trails the fetch position after a double fetch until the fetch pauses. The *SKP grouping*
section gives the rule. The store keeps the name ``memory``, so the held-word constraints and
the crossing list still match it. A first build with the banks under other names lost that
match and showed -260.2 ps from the store to the queue at synthesis.

The same instrumented build, run on commit 4bf598b, found no missed drop point and no write
refused as full. The largest lag of the write side's pointer was 6 words in ``skp_close``
(20 drops made), 2 in ``transmit`` (6 drops) and in ``workload`` (3 drops), and 0 in
``overflow``.

============================================  ==============  ==============  ==============
check                                         8db7642         d34ff16         4bf598b
============================================  ==============  ==============  ==============
``make lane-bench``, 11 runs                  8 pass          9 pass          11 pass
``errors`` failures                           2               0               0
``skp_close`` failures                        9               9               0
``transmit`` failures                         1               1               0
``make bench``, 18 runs                       --              18 pass         18 pass
``make equiv-lane``                           --              equivalent      equivalent
lane cells                                    20,892          20,894          20,780
lane registers                                5,592           5,592           5,630
lane area (um2)                               3,071.8         3,071.6         3,079.3
lane worst slack (ps)                         -84.5           -38.1           -83.4
lane total negative slack (ps)                -5,071.3        -437.8          -2,860.1
============================================  ==============  ==============  ==============

The figures of 8db7642 come from the stock flow's baseline synthesis of that commit, from the
``errors`` run of the lane bench built on it, and from the lane bench record for the other
runs. The transmit runs of d34ff16 stand for it there, because the aligner change does not
reach the transmit side. The others come from ``make
synth-lane``, ``make lane-bench``, ``make bench`` and ``make equiv-lane`` run in the worktree at
each commit, with three threads. The worst path at every commit runs from
``u_rx_align.shifted`` to ``u_rx_align.bad_count``. Its slack moves between -38.1 ps and
-83.4 ps with the way synthesis structures the aligner, which the drop fix does not touch. The
38 added registers are the fetch position, its Gray codes, the bank slots and the lag count.
The netlist of 4bf598b keeps no register of the published pointer's own address counter,
which nothing reads.

Not done or not checked
~~~~~~~~~~~~~~~~~~~~~~~

- Only the default seeds of both benches were run. No unit test of the read side was added,
  and depths other than 48 were not simulated or synthesized.
- The bound on the write side's lag is argued in the specification, not proven. A forced drop
  on every SKP, as in ``skp_close``, reached 6 words.
- The mutant draw, the crossing check, the sign-off checks and the layout were not run on
  either commit.

Training flag in a core reset
-----------------------------

The top bench's core reset window (*Top bench*, Reset edges and outputs in every cycle) failed at
commit 0b4bb4e in every core reset of the default runs: ``mgmt_link_training`` read 1 on every
formed link for one cycle, on the 5th ``core_clk`` edge after ``core_rst_n`` fell, where the
*Interface* gives 0 for every ``mgmt_`` output while the logic is in reset::

    BENCH FAIL 2173.9 ns core reset outputs: mgmt_ outputs set 5 edges after core_rst_n fell, 0 after it rose: idle 00 training 11 rate 000000 eq 0000 lock 00 skew 00

The tracker's reset branch set the flag to ``link_valid``, which the link map clears on the same
edge, so the flag took the old 1 once. The branch is taken only in reset or with ``link_valid``
low, so the flag now takes 0 there (commit 12cc33d), and all twelve top runs pass. The top's
netlist changed with it (17,346 cells of its own against 17,338), so the top was laid out again;
the lane is untouched. The release 1.2 build judged the change whole (*Releases*).
