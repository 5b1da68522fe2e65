Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan. They worked concrete cases through it, recomputed
its budgets and reported only faults they could show with a failing case.
Every finding below was fixed in the plan, and the *Specification* carries the
fix. The last column names the testbench run (``+test=``) or the flow run that
covers it.

First reading
-------------

.. list-table::
   :header-rows: 1
   :widths: 7 42 9 42 20

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-01
     - A reversed x4 link, or an x1 map from receive lane 2 to transmit lane 5,
       leaves every scrambled bit wrong, because the transmit scrambler was
       seeded with its own lane number.
     - serious
     - The top drives each transmit lane with the logical lane number of the
       receive lane that the crossbar selects, and the scrambler is seeded
       with it.
     - ``+test=links``
   * - DR-02
     - Counted as lane words, throughput can reach only 8 x 128/130 = 7.88
       per ns. Counted as transmit beats it is 8.0 whatever the core does.
     - serious
     - The figure counts raw receive words whose bits reach the transmit ports
       unchanged, with every clock at 1.000 GHz. The bound is 7.99.
     - ``+test=workload``
   * - DR-03
     - On a lane with P and N swapped the aligner reads the sync headers
       inverted and misses every SKP that is not 16 symbols, so lock is lost.
       Detection on symbol 0 alone flips a good lane after about 128 data
       blocks.
     - serious
     - Polarity is applied to the raw word ahead of the aligner, by register.
       Automatic detection acts only in training, after 4 inverted TS
       identifiers in a row.
     - ``+test=polarity``
   * - DR-04
     - With two lanes 30 ns apart, the early lane overwrites an entry 31.8 ns
       after writing it, before the late lane's matching word is read 33.8 ns
       after it.
     - serious
     - The tolerated skew is derived from the SRAM depth as 28 ns. A larger
       skew raises the link's skew error.
     - ``+test=skew``
   * - DR-05
     - Lanes of one link leave transmit reset or wake one ``tx_clk`` apart, so
       the grouped SKP control lands on different words of the SKP.
     - serious
     - The west resets are synchronized once and piped with equal depth. The
       top starts all member lanes on one edge after reset and every wake, and
       opens the transmit gates per link.
     - ``+test=resets``, ``+test=idle``
   * - DR-06
     - With lanes aligned at the pins, the same word still leaves the member
       lanes' elastic buffers up to 3 core cycles apart, leaving 1 of the 4
       spare latency cycles.
     - minor
     - The latency is planned as 10 + 3 of 14 cycles and measured from the
       earliest member lane's elastic read.
     - the latency bench (``tests/latency``), 10 core cycles
   * - DR-07
     - A receive reset alone moves the write pointer to 0 while the read side
       holds 45, so the fill reads 19 and stale words are forwarded. At
       power-up with receive clocks stopped the pointers are unknown.
     - serious
     - Each buffer side sees the other's reset through a synchronizer. Both
       pointers stay at zero until both sides are out of reset.
     - ``+test=resets``, the four-state reset simulation
   * - DR-08
     - After electrical idle the top's branch for the lane is gated and the
       tracker sees the lane only through it, so wake words are dropped and
       the link never returns.
     - serious
     - The lane raises a wake flag from ungated core logic into the top's
       branch enable and starts reading its buffer 4 core cycles later.
     - ``+test=idle``
   * - DR-09
     - Lane number and polarity copied into the receive domain return to their
       reset values at every idle, so lanes 1 to 7 descramble with lane 0's
       seed after the first idle exit.
     - serious
     - Each domain takes its configuration again at every release of its
       reset, and the aligner and descrambler wait until it is taken.
     - ``+test=idle``
   * - DR-10
     - Aligning on TS starts aliases once the skew reaches one TS block (4
       words). TS2 rewrites then land on TS1 and SKP changes on data.
     - serious
     - Deskew aligns only on SKP and after EIEOS, which are more than twice
       the depth apart. TS starts only check the alignment.
     - ``+test=training``
   * - DR-11
     - An EIOS still in the receive pipeline when the PHY stops the clock or
       asserts reset is lost, so the link never goes idle.
     - minor
     - The PHY contract keeps the clock at least 16 cycles after the last
       EIOS bit and holds reset 16 cycles after restart.
     - ``+test=idle``
   * - DR-12
     - In mode ``scan`` the functional ports have no delays, so the
       constrained check fails and every port register is reported as a
       crossing.
     - minor
     - Every functional port gets a delay on ``scan_clk`` within the scan
       budget, and scan-mode crossings are listed on their own.
     - signoff run in mode scan
   * - DR-13
     - The top's interface registers on separate muxes near the pins clock
       150 to 280 ps before the lanes' port registers, against 100 ps allowed.
     - serious
     - The top's branch for each lane taps the trunk at the lane's column
       through a mux and gate like the lane's. The budget is 30 ps trunk,
       30 ps OCV and 20 ps leaves.
     - the project's skew script
   * - DR-14
     - Sized at 58% of synthesized cells, the lane ends at 65 to 68% after taps,
       hold buffers, tree and repair.
     - serious
     - The 58% is the routed utilization. The outline is sized for about 50
       to 52% of synthesized cells with scan.
     - the floorplan script on the routed lane
   * - DR-15
     - The lane's IR run feeds its whole M5 pins, but the top injects current
       only where M8 stripes drop, so about 1.8% goes unseen at a 50 um pitch.
     - minor
     - The M8 pitch over the lanes is at most 25 um, and the lane's IR run is
       fed at the drop points.
     - lane signoff ir with sources at the drop points
   * - DR-16
     - 368 crossbar source wires do not fit the band's 323 free M6 tracks, and
       an unrepeated 336 um bus breaks the slew limit.
     - minor
     - The buses run on M6 over the north part of the lanes, with repeaters in
       the band near lanes 3 and 4 and sparse M6 straps in the band.
     - top global route
   * - DR-17
     - The lane read register drives the SRAM write pins directly and needs 27
       to 127 ps of hold padding on about 52 pins per SRAM.
     - minor
     - A top input register stands ahead of each SRAM, within the 10-cycle
       path.
     - top hold at FF
   * - DR-18
     - The SKP loop is two cycles only if the lane's fill flag and control
       registers are its port registers.
     - minor
     - Stated as a rule in the specification and the interface.
     - ``+test=sris`` (same-cycle SKP changes) and the latency bench, which
       measures the loop at 2 ``tx_clk`` cycles

Not changed: choosing the depth to reach a cell count was held to add storage
without function. The requirements set the range, and the tolerated gap
between usable SKP ordered sets grows with depth, so every depth in the range
serves the function. A claim that sign-off reads only the cycle figure was
not upheld, because it records every figure line that the testbench prints, so
the throughput goal binds.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 14 42 14

   * - case
     - failing case
     - verdict
     - fix
     - covered by
   * - 1
     - Lane 3 of an x8 link loses block lock. The member transmit buffers run
       dry without a reset or a wake, each read side resumes one word apart,
       and the next grouped SKP lands on different words.
     - holds, serious
     - Near empty (``skp_fill`` bit 2) stops every member read side on one
       edge. The link re-forms and the top issues the common start again after
       the refill.
     - ``+test=errors``
   * - 2
     - At 32 GT/s EIEOS come in back-to-back pairs, so deskew can pair the
       first EIEOS of one lane with the second of another.
     - holds, serious
     - Deskew aligns on the first block that is not an EIEOS after an EIEOS.
     - ``+test=eieos_pair``
   * - 3
     - The PHY asserts ``rx_rst_n`` long after the lane's core gate closed, so
       the receive reset cannot clear the elastic read pointer.
     - holds, serious
     - ``lane_idle_control`` opens the core gate while the synchronized
       receive reset is seen, until the read side has cleared. The transmit
       buffer keeps its gate open by the same rule.
     - ``+test=idle``
   * - 4
     - An x8 link reduced to x4 at run time hangs, because the deskew, SKP
       group and common start wait for the idle lanes.
     - holds, serious
     - Idle is tracked per lane. An idle lane leaves its link's deskew wait,
       SKP group and common start, and rejoins at the next alignment point
       after it wakes.
     - ``+test=partial_idle``
   * - 5
     - The insertion caps leave no time for the transmit and management
       output delays.
     - does not hold as written
     - Every port budget counts from the mean clock arrival at the port
       registers, and the PHY's transmit clock and the management receiver
       are matched to the 595 ps insertion, so insertion does not consume the
       output budget. The rule is stated in the specification and the
       interface, and sign-off port timing counts from the mean arrival.
     - sign-off timing in mode func

Findings on the routed block
----------------------------

Three findings were raised on the routed block of the RTL freeze. Each is answered below; the
error-bit handling of R-1 was then read afresh, in the next section.

.. list-table::
   :header-rows: 1
   :widths: 6 40 14 42 18

   * - no.
     - finding
     - severity
     - fix
     - covered by
   * - R-1
     - No top unit reads bits 45:42 of the lane word, so a malformed SKP,
       EIEOS or EIOS is acted on like a good one, and a block whose symbol 0
       reads EIOS with its other symbols corrupted can close a live link's
       gates.
     - serious
     - The specification's *Error bits* section decides what each top unit
       does with each bit, and the RTL follows it (commits 0b1f0ac,
       12233c1, 780bdff, f9f53f0).
     - ``+test=errors`` with its six error-bit scenarios
   * - R-2
     - The Gray-bus report took the launch clock at its midpoint, and
       ``u_tx_lane_sync`` carries a binary 3-bit word across clocks.
     - moderate
     - The report credits only the clock path all bits share and derates
       every branch after it (worst spread 49.4 ps at SS on the release
       build). The bench checks that the 3-bit word holds still over the six
       ``tx_clk`` edges before every seed load.
     - ``make measure-gray``; ``make bench``, ``make bench-case``
   * - R-3
     - The top grew from 16,453 synthesized to 25,904 placed cells and each
       lane from 20,574 to 24,019, with no breakdown.
     - moderate
     - The growth is counted by class (*Cell growth* record). Edge-rate
       buffering that no limit asks for was turned off at the top, and the
       lane's trial buffers, scan-enable tree and hold margin were trimmed.
     - ``make measure-growth``

Error-bit handling
------------------

This reading covers the top's handling of the lane word's error bits (bits
45:42) as the specification's *Error bits* section decides it, on the RTL at
commit ``2e30901``. Each case was worked through the specification and the
RTL. Where a simulation is cited, it is the top bench at commit ``8df504c``
with the listed case added as a review run, at its default seed. These review
runs are not kept in the repository.

The decision covers every bit and every top unit that could act on an ordered
set (the deskew, the tracker and the SKP decision), and the transmitted bits
never depend on an error bit. It is not sound for link state. A block whose
symbol 0 reads ``66`` but whose fixed symbols differ is in practice a real
EIOS with a bit error, and the PHY asserts the receive reset after it as
after any EIOS. The specification then counts that reset as a receive reset
without an EIOS, and the link re-forms and drops its last words (cases 2 and
3). Error bit 0 is left to the kind check, which turns one invalid sync header
on a SKP, TS1 or TS2 of one member into a skew error and a re-form of the
whole link (cases 5 and 6).

The specification's decision was then amended for cases 2 to 6 and the RTL
built to it. The fix column gives the amendment and its commit, and the last
column the bench run that now sends each case, all of which pass at commit
463798d.

.. list-table::
   :header-rows: 1
   :widths: 4 40 14 42 14

   * - case
     - failing case
     - verdict
     - fix
     - covered by
   * - 1
     - A malformed EIOS on every member of a live x8 link. The specification
       requires no idle, no stop, no loss of lock and no rate. The deskew's
       EIOS end and the transmit side's EIOS stop are masked by bit 2, the
       tracker reads the block as data and the aligner keeps lock.
     - holds
     - none needed
     - ``+test=errors`` (148 checks, 0 failures on this RTL)
   * - 2
     - An x4 link (lanes 0 to 3) enters electrical idle and the EIOS of lane 2
       is malformed. Lanes 0, 1 and 3 end at their EIOS, lane 2 stays a
       member, and its receive reset re-forms the link as a reset without an
       EIOS. In the review run the re-form comes at 1462.5 ns and the last
       block sent on lanes 0 to 3 is block 165. The EIOS (block 172) is sent
       on no lane. With a good EIOS the same run sends every block through
       172. This breaks the rule that the EIOS is forwarded whole.
     - did not hold, fixed
     - A receive reset that follows a malformed EIOS, with no SKP, EIEOS,
       TS1 or TS2 start between them on that lane, counts as a reset after an
       EIOS. The lane is idle once its deskew buffer is read out, and the link
       does not re-form (specification, *Error bits*; commit 780bdff). A word
       of line noise read after the link went idle was held at the lane's
       input and sent at the wake; the top sends no valid word to a lane from
       the fourth cycle of its ``core_link_idle`` (commit 463798d).
     - ``+test=malformed_idle``, ``+test=malformed_wake``
   * - 3
     - Lanes 4 to 7 of a running x8 link go idle and the EIOS of lane 5 is
       malformed. Lane 5's receive reset re-forms link 0 at 1245.2 ns. All
       eight transmit lanes stop 56 bits into block 122, and lanes 0 to 3
       send electrical idle through the drain (24 bench failures). With a good
       EIOS, lanes 0 to 3 run on without a stop (47 checks, 0 failures), as
       *Tracker outputs* requires for an x8 link reduced to x4.
     - did not hold, fixed
     - The same rule as case 2 (commit 780bdff).
     - ``+test=malformed_partial``
   * - 4
     - The lead lane carries TS1 with the speed change bit, then a malformed
       EIOS, then the PHY asserts the receive reset for the speed change. The
       tracker takes the rate only at the end of a well-formed EIOS, so
       ``mgmt_link_rate`` and ``LINK_STATUS_n`` bits 4:2 keep the old rate
       until the next speed change (from the RTL, not simulated).
     - holds, with a listed weakness
     - The tracker also takes the pending rate at a receive reset that
       counts as following an EIOS under the rule of case 2 (commit 780bdff).
     - ``+test=malformed_idle`` (rate at the reset), ``+test=malformed_live``
       (no rate without the reset)
   * - 5
     - An invalid sync header (``2'b11``, one bit off) on the first TS1 of a
       training sequence on lane 5 of an x8 link. The block reads as data on
       lane 5 and as a TS1 start on the others, and the kind check raises
       the skew error. The link re-forms at 1432.4 ns, all eight transmit
       lanes stop 98 bits into block 165 and send electrical idle, and the
       output no longer matches the input until the next EIEOS (40 bench
       failures). ``mgmt_skew_error`` reports a skew that does not exist.
     - did not hold, fixed
     - The kind check accepts a start that carries error bit 0 as any kind.
       The block is forwarded as the data block it reads as, which *Deskew
       alignment* already allows for an EIEOS with an invalid header
       (commit f9f53f0).
     - ``+test=header_starts``
   * - 6
     - The same header error on a SKP of 16 symbols on lane 5 of a running x8
       link. The link re-forms at 1469.1 ns, the skew error rises and all
       eight transmit lanes stop 20 bits into block 172 (40 bench failures).
     - did not hold, fixed
     - As case 5. The re-form came from the alignment wait, since the member
       held no alignment point, so the deskew keeps the place of the latest
       start with bit 0 in each lane's buffer to stand in for it. The top
       output register sets bit 2 on the SKP start of every member in that
       read, so that no member adds or drops a word in a SKP that one member
       sends as data (commit f9f53f0).
     - ``+test=header_starts``
   * - 7
     - A malformed SKP on one member. It must still be an alignment point
       and a SKP start for the kind check, and no member may add or drop a
       word in it. The deskew's alignment mark ignores the error bits. A SKP
       start with bit 2 on any member sets the link's flag at the crossbar
       destination register, the transmit lane's flag at the rewrite
       register and bit 2 on every member's SKP start at the output register,
       one stage per register. The transmit buffer takes no add or drop point
       from a SKP whose first word carries bit 2.
     - holds
     - none needed
     - ``+test=errors`` (14 malformed SKP on lane 3 under a 5,000 ppm fill,
       each held to its received length). A malformed SKP as the first
       alignment point after a re-form was read, not simulated.
   * - 8
     - A malformed EIEOS in a back-to-back pair. In the review run the first
       EIEOS of the pair is malformed on lane 2, the second on lane 6 and
       both on lane 4, on a running x8 link. No skew error rises, no lane
       stops and every block leaves bit-exact (67 checks, 0 failures).
     - holds
     - none needed
     - ``+test=malformed_pair``
   * - 9
     - A malformed SKP while other members are idle. Lanes 4 to 7 of an x8
       link are idle and six SKP on lane 1 are malformed. No skew error
       rises, lanes 0 to 3 do not stop and each of those SKP leaves at its
       received length (55 checks, 0 failures).
     - holds
     - none needed
     - none
   * - 10
     - Block lock lost and regained on lane 0 of an x8 link (bit 1). No top
       unit reads bit 1. The skew error rises while the lane gives no words,
       and falls once the link has aligned again.
     - holds
     - none needed
     - ``+test=errors``
   * - 11
     - Receive elastic overflow (bit 3). No top unit reads bit 3, and the gap
       is caught at the next alignment point as for bit 1 (from the RTL). The
       receive buffer is read whenever it holds a word, so no bench run can
       make it overflow.
     - holds
     - none needed
     - none

Deskew ECO
----------

The plan of the first functional ECO of the top was read before its patch, against the
requirements and the specification at commit f8240d9, by a reader with no part in the change
(*Review of the deskew ECO*). Each finding came with a failing run on release 1.2's RTL. All
five were upheld. The specification was amended for them at commit 58cbad5, and the RTL patch
``eco/rtmr_top_eco1.rtl.patch`` follows it. The table also holds the three weaknesses of
release 1.2 that the ECO was opened for. The last column names the run of the ECO's bench
(``eco/rtmr_top_eco1.bench.patch``) that sends each case; each fails on release 1.2's RTL and
passes on the patched RTL (*Top bench runs for the deskew change*).

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 42 16

   * - no.
     - failing case
     - verdict
     - fix
     - covered by
   * - ECO-1
     - A word arrives for a full deskew buffer. Lane 7's count reached 33 with sub-word skew
       beyond the band, so a write overran a word not yet read.
     - upheld
     - The word is not written, and the link re-forms with the skew error. Assertions
       ``a_no_write_when_full`` and ``a_count_in_range`` in the deskew.
     - ``+test=skew``, scenario ``deskew_full``
   * - ECO-2
     - A start with error bit 0 in place of the first alignment point after a re-form raises
       the skew error and leaves the lane out.
     - upheld
     - The lane notes the discarded start and keeps no point for 96 words. The link gives the
       point up without a skew error or a stop and drains again.
     - ``+test=ring``, scenario ``reform_header``
   * - ECO-3
     - Two starts with error bit 0 within 32 words on one lane raise the skew error, since only
       the later one was held.
     - upheld
     - Each such start is marked in its buffer entry.
     - ``+test=eieos_pair``, scenario ``header_twice``
   * - E-1
     - An invalid header on the second EIEOS of a pair is taken as the lane's alignment point,
       one block early.
     - upheld
     - No start with an invalid header is a point, and the start after one that follows an
       EIEOS is taken as a start with bit 0 too.
     - ``+test=polarity``, scenario ``eieos_header``
   * - E-2
     - A point discarded in the cycles after the drain count ends, while the registered drop is
       still high, does not extend the drain, and one member is left out.
     - upheld
     - The members' drop ends on the edge on which the link runs.
     - ``+test=training``, scenario ``drain_end``
   * - E-3
     - A start with bit 0 in place of the first point, with the next point 12 words later, pairs
       that lane's later point with the others' earlier one.
     - upheld
     - A noted lane keeps no point for 96 words, and a given-up point drains again.
     - ``+test=ring``, scenario ``header_close``
   * - E-4
     - A start with bit 0 discarded by the drain just before it ends neither extends the drain
       nor notes the lane, so the lane is left out.
     - upheld
     - Every point and start with bit 0 that the drop discards extends the drain.
     - ``+test=partial_idle``, scenario ``drain_header``
   * - E-5
     - Joined members stalled behind one member's point fill first (38 words seen), which
       *Error bits* did not describe.
     - upheld
     - *Error bits* says that the member whose buffer is full first decides. Its next word is
       not written, and the link re-forms.
     - ``+test=sris``, scenario ``deskew_stall``
