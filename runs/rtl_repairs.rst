RTL repairs of both levels
==========================

Simulation of release 1.3 (the ECO top with its lanes, and the lane alone) against the
*Interface* and the *Specification* found ten faults. Three lost or corrupted forwarded data, the
others broke a documented outcome. They touch the lane and the top, so the repairs went into the
sources together with release 1.3's deskew change, and both levels were laid out again from their
RTL (run record *Layout of the repaired RTL*). The ECO stage, its patches and its sign-off
configuration stay in the tree for commit 8cc0b2e and are no longer built.

Each repair has a scenario in one of the project's testbenches, written from the documents and
the fault's input and expected outcome, that fails on the sources of commit 9100843 (release
1.3's RTL with the deskew change folded in) and passes on the repaired RTL. The failing lines
below are from ``make bench`` and ``make lane-bench`` at the seed of the run in ``design.json``
or ``designs/rtmr_lane.json``, built with three threads.

Repairs
-------

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - fault
     - repair
     - scenario and line on commit 9100843
   * - SKP framed by "symbol 0 is not AA" instead of by its E1; a SKP with no E1 kept lock
     - the aligner ends a SKP at the word whose symbol 0 is E1, or at its sixth word, and loses
       lock when the sixth word holds no E1; any other word must read AA four times or the SKP
       is malformed
     - lane ``skp_error`` (after ``errors``): ``BENCH FAIL 536.4 ns Block lock and Ordered sets,
       a malformed SKP is framed by its E1: word 90 got data d45f12ac sync 10 ...``; lane
       ``skp_lost`` (after ``receive``): ``BENCH FAIL 625.8 ns Block lock, a SKP with no E1 in its
       second to sixth word loses lock: unexpected data 44df6927 ...``
   * - a map write that moves a running transmit lane into a newly formed link did not stop it
       on time
     - the SKP group switches its per-lane outputs one cycle after a change of the group widths
       and resets every group register for two cycles, the first opening every gate and the
       second sending the stop, so no control pulse is lost on a gate that was closed for a cycle
     - ``map_moves_lane`` (after ``links``): ``BENCH FAIL 11469.5 ns map write re-forms every
       link: tx lane 3, sending rx lane 0, stops 33 cycles after the first running lane after the
       write of LINK_START 55``
   * - words of an earlier wake left at the next wake
     - a stopped link whose members are all idle gets one more stop from the SKP group, which
       empties its transmit buffers
     - ``stale_inside`` (after ``idle``): ``BENCH FAIL 13637.5 ns blocks before the first point:
       tx lane 0 starts with 60ee48ce a1bb2ede ...``; ``deskew_stale`` (after ``skew`` and
       ``deskew_full``): ``BENCH FAIL 11269.5 ns blocks before the first point: tx lane 1 ...``
   * - a transmit reset alone never re-formed the links
     - the core side sees the transmit side's reset level through a two-flop synchronizer and
       holds every link in its re-form until the release; the transmit buffers restart by a
       handshake of three levels instead of reset synchronizers
     - ``transmit_reset`` (after ``resets``): ``BENCH FAIL 17346.5 ns re-form after a transmit
       reset: tx lane 0 starts with a61b5f1a ... no alignment point of rx lane 0 from block 160
       on``
   * - an invalid header on a single EIEOS re-formed the link
     - the deskew takes the start after any start with an invalid header as one with an invalid
       header too
     - ``eieos_single_header`` (after ``polarity``): ``BENCH FAIL 8801.4 ns single EIEOS with an
       invalid header: mgmt_skew_error rose to 01``
   * - a frame that no station takes kept status bit 0
     - the top's station replaces bit 0 with its own take
     - ``ring_status`` (after ``ring``): ``BENCH FAIL 12887.2 ns status of a frame no station
       takes: frame 23 5D 10 DB leaves as 1a 5d 10 db``
   * - LINK_STATUS kept its value in core reset
     - a reset synchronizer of ``core_rst_n`` on ``ring_clk`` clears the ring side of the status
       handshake
     - ``core_reset_status`` (after ``resets``): ``BENCH FAIL 14847.2 ns status reads in core
       reset: LINK_STATUS_0 reads 60 more than 400 ns into the core reset, its reset value 00
       expected``
   * - ERROR_COUNT lost headers counted just before a receive reset
     - the receive side keeps a 4-bit Gray count of invalid headers, which the ring side takes
       through a two-flop synchronizer and adds by difference, so no receive clock edge is needed
       after a header is counted; the ring reset clears both sides
     - lane ``count_eios`` (after ``idle``): ``BENCH FAIL 1730.0 ns Lane registers, ERROR_COUNT
       keeps a header counted before the EIOS through the receive reset: register 09 reads 01,
       expected 02``; lane ``count_noise`` (after ``resets``): ``... register 09 reads 00,
       expected 02``
   * - asynchronously asserted levels used as data
     - the idle control and the ring station read the lane's synchronized receive reset through
       two-flop synchronizers; the receive buffer's peer reset follows its run register
     - the lane's crossing check, with the receive reset's waiver narrowed to the two reset
       synchronizers whose outputs are used only as resets: ``fail unlisted/func: 4 crossings
       with no [[crossing]] entry: rx_rst_n (asynchronous) to
       u_idle_control.u_rx_reset_seen.second (core_clk), rx_rst_n (asynchronous) to
       u_ring_station.u_rx_reset_seen.second (ring_clk)`` on the lane layout of commit 9100843;
       ``PASS crossings`` on the repaired lane
   * - the lane's ``core_tx_lane`` assertions fired on a legal LANE_NUMBER write
     - the assertions hold each seed load to a number that the synchronized lane word held in the
       five ``tx_clk`` edges before it; ``make bench-case`` inverts a bit of that word and is
       rejected by ``a_tx_lane_seed_at_start``
     - ``lane_number_writes`` (after ``training`` and ``drain_end``) and lane ``lane_change``
       (after ``skp_close``): ``Assertion failed in rtmr_top_tb.dut.u_lane5.a_tx_lane_steady_at_reseed``
       and ``... rtmr_lane_tb.dut.a_tx_lane_steady_at_reseed``, then ``BENCH FAIL exit 1``

The transmit buffer's restart handshake first cleared the write pointer in the cycle in which a
core reset closed the write side. The pointer's jump to zero is no Gray step, and the read side
learns of it and of the closed write side through separate two-flop synchronizers, so a read
side whose pointer synchronizer resolved an edge ahead could fetch and send one old word. This
was found by reading the RTL, and no RTL simulation can show it. The write pointer now clears
only once the read side is seen stopped, and the write side opens only once the pointer reads
zero (commit 840f9bd). The benches, the reset simulation and ``make bench-case`` pass as before.

The map-write scenario is stricter than the fault's outcome. On commit 9100843 transmit lane 3
did stop in simulation, but only when its buffer ran dry, 31 to 35 cycles after lanes 0 and 4,
and its drain emptied it before link 2's words arrived, so the reported outcome (lane 3 never
stopping) did not appear. The scenario requires every running lane to stop within 3 cycles of
the first, since one write re-forms every link in one core cycle.

The lane testbench's sign-off allows twelve runs, so a run goes on through further scenarios
(``+then=NAME:LANE:SEED``), as the top testbench's does. Between scenarios every reset is
asserted and the models are cleared. Each chained scenario fails on commit 9100843 as it does
alone. The unit testbenches in ``tests/unit`` follow the repaired aligner and idle control: the
malformed-block bench corrupts symbol 0 of each middle word of a SKP and the E1 of each length,
and passes with 2,712 words checked, where commit 9100843's aligner gives 2,245 errors.

Weaknesses
----------

These were found by probes and by reasoning while the repairs were made, and are not mended:

- In training with the retimer rewrite on, a single EIEOS whose header arrived invalid leaves
  its lane's descrambler unseeded until the next EIEOS, so the TS1 up to then leave with symbol 5
  rewritten on wrongly descrambled bits (19 block mismatches in the probe). This is the case that
  the specification's *Deskew alignment* section describes, and ``eieos_single_header`` runs with
  the rewrite off. It is listed in ``signoff/pending`` (``eieos-single-rewrite``).
- With the rewrite on, a LANE_NUMBER that differs from the far end's lane number makes the TS1
  and TS2 rewrites act on wrongly descrambled bits outside the write windows too.
  ``lane_number_writes`` runs with the rewrite off.
- ``lane_change`` and ``lane_number_writes`` fail on the old RTL only through its assertion. The
  transmitted bits pass there, and a netlist has no assertion.
- ``count_noise`` makes headers valid that reach the lane fewer than 10 cycles before the
  receive reset, since the documents leave open whether those count, so a count lost in that
  window is not tested.
- ``skp_lost`` takes the SKP's own words, and a sixth word read while the aligner looks for E1,
  as optional and compares them without error bits, since the documents do not say whether they
  are delivered before lock is lost.
- An E1 in symbol 0 of a middle word ends a SKP there, since it cannot be told from a shorter
  SKP, and no bench sends it.
- The stop that the SKP group sends to a stopped link once its members are idle does not start
  the group's 32-cycle hold again. A link that never started can hold more words than the low
  mark, and if a member wakes while such a link still drains after that stop, the group can
  start it and send old words. The receive PHY contract's shortest idle time is estimated to
  make this unreachable, but that was not simulated.
