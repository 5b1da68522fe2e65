Top bench runs for the error bits
=================================

The runs below send the cases of the specification's *Error bits* section to the top bench
(``tb/rtmr_top_tb.sv``) and check the transmit pins and management outputs against the
sections it points to. They were written from the specification and the *Interface* document,
not from the RTL. Every figure comes from commit 166d159, built once and run with
``make bench THREADS=2`` (default seed 1), and from the same program at seeds 1 to 20.

Runs
----

The bench's checkers stay on throughout, so every run also checks that each block leaves its
transmit lane bit-exact and in order, and that no block of a lane is lost.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - run
     - sends
     - checks
   * - ``malformed_idle``
     - Two x4 links (lanes 0 to 3 and 4 to 7) go idle. Lane 2's EIOS and the EIOS of lane 4,
       the source lane of link 4, are malformed, and the PHY asserts the receive reset after
       each as after any EIOS. TS1 with the speed change bit come first, asking for rate 2 on
       link 0 and rate 4 on link 4.
     - The EIOS and every block before it leave on all eight transmit lanes, no transmit lane
       stops and restarts, ``mgmt_skew_error`` never rises, both links read idle with
       ``tx_idle`` high on every lane, and ``mgmt_link_rate`` and ``LINK_STATUS_4`` bits 4:2
       show rate 4 for link 4, taken at the reset.
   * - ``malformed_wake``
     - As ``malformed_idle``, then both links wake.
     - Every block after the wake's alignment point leaves exact and in lockstep.
   * - ``malformed_partial``
     - Lanes 4 to 7 of a running x8 link go idle, and lane 5's EIOS is malformed.
     - The EIOS leaves on transmit lanes 4 to 7, lanes 0 to 3 deliver more than 160 blocks in
       800 ns with no stop or restart and ``tx_idle`` low throughout, no skew error, and link 0
       does not read idle.
   * - ``malformed_live``
     - Every member of the running link at lane 4 carries a malformed EIOS after TS1 with the
       speed change bit, and traffic with a SKP follows without a reset. Then lane 6 alone is
       held in receive reset for 200 cycles.
     - Through the malformed EIOS and 600 ns after it: the block leaves on every lane, no
       ``tx_idle``, no link idle, no loss of lock, no skew error, no rate, more than 100 blocks
       per lane. At the later reset, which has a SKP start between it and the malformed EIOS,
       transmit lanes 4, 5 and 7 stop while lane 6 is still in reset, because that reset is
       one without an EIOS and re-forms the link.
   * - ``header_starts``
     - On a running x8 link under a 5,000 ppm fill, an invalid sync header (``2'b11`` or
       ``2'b00``) on the first TS1 of a sequence on lane 5, on a TS2 in the middle on source lane
       0, and on eight SKP starts of 16 symbols on lanes 5, 0, 2 and 7 in turn.
     - No skew error, no stop or restart, lock kept, training ended by the SDS. Each such block
       leaves exactly as received, on its own lane as a data block with the header as received.
       Every member sends each of those SKP at its received length, while other SKP of the run
       are shortened (5 words dropped on each lane at seed 1).
   * - ``malformed_pair``
     - Three back-to-back EIEOS pairs on a running x8 link, each followed by TS1. The first of
       each pair is malformed on lane 2, the second on lane 6, and both on lane 4.
     - No skew error, no stop or restart, lock kept. Every block leaves exact, including the
       TS1 after each pair, which needs both scramblers of each lane reseeded after a malformed
       EIEOS.

The words between a malformed EIOS and the receive reset are line noise. The runs do not judge
them, and a transmit lane may stop inside them. The lane's checker is relaxed only from the
cycle in which the EIOS has left whole until the lane is in reset and its transmit lane is idle.
A malformed SKP at an alignment point under add and drop is already sent by the ``errors`` run
(14 on lane 3 under a 5,000 ppm fill, each held to its received length), so no new run repeats
it. That run sends only a single malformed EIEOS, so the pair case is new.

One change to the bench model was needed. A TS1 or TS2 sent with an invalid sync header passes
as a data block, so the checker now expects it without the retimer field rewrite (commit
a739fab). No earlier run sends such a block.

Results
-------

============================  ============  ================  ====================
run                           seed 1        seeds 1 to 20     checks at seed 1
============================  ============  ================  ====================
``malformed_idle``            pass          20 pass           88
``malformed_wake``            fail          20 fail           103, 8 failures
``malformed_partial``         pass          20 pass           70
``malformed_live``            pass          20 pass           86
``header_starts``             pass          20 pass           71
``malformed_pair``            pass          20 pass           118
============================  ============  ================  ====================

``make bench`` ran all 18 default runs: 17 passed and ``malformed_wake`` failed. The six new
runs take 5.5 s together. They are not among the sign-off bench runs of ``design.json``, which
already holds the twelve runs that the sign-off command allows, so they do not yet count for
the mutant draw.

``malformed_wake`` fails
------------------------

After the wake, transmit lane 2 sends one word ahead of the SKP that the other members start
with, so its blocks are shifted and its scrambler is one word out of step, and nothing it sends
matches again::

    BENCH FAIL 2265.5 ns unmatched output: tx lane 2: 705 bits match no block of rx lane 2
      tx lane 2: no pair of seeds explains the bits
    BENCH FAIL 4947.2 ns no traffic: tx lane 2 delivered 0 blocks in 3000 ns
    BENCH FAIL 5147.2 ns missing block: tx lane 2 never sent block 209 (kind 1) of rx lane 2

Lane 4, which also carried a malformed EIOS, and the lanes with a well-formed EIOS start
cleanly. A copy of the bench with a monitor on lane 2's transmit buffer (not part of the
repository) shows the cause. After the malformed EIOS and the receive reset, the top writes
the same word into lane 2's transmit buffer in every core cycle while the link is idle, 698
times from 1436.2 ns to 2092.1 ns, each with the start flag set (index 0) and sync ``00``. No
stop reaches the lane before the wake's start at 2239.5 ns, and the first word read after the
start is that stale word::

    1436.2 lane2 txbuf write 568b5109 sync 00 kind 0 index 0 mal 0
    2092.1 lane2 txbuf write 568b5109 sync 00 kind 0 index 0 mal 0
    2239.5 lane2 start 1 stop 0
    2240.5 lane2 txbuf read 568b5109 start 1
    2241.5 lane2 txbuf read aaaaaaaa start 1

Under *Stop, start and re-forming*, the transmit bits after a re-form are exact from the first
alignment point after an EIEOS, so this is a fault of the RTL. It stays in the default runs,
failing. The same wake after the x8 link reduced to x4 (lanes 4 to 7 rejoining) passed at seeds
1 to 3 in a copy of ``malformed_partial``, which is not kept.

After the fix
-------------

Commit 463798d stops the top from sending a valid word to a lane from the fourth cycle in
which its ``core_link_idle`` is high (see the RTL change record). The monitor's 698 writes were
the held word seen on the free-running clock; the buffer took it once, at the wake. On that
commit ``malformed_wake`` passes at seeds 1 to 20, and ``make bench`` passes all 18 default
runs. The results above are those of commit 166d159.

Seen to fail
------------

Each run was built with the RTL of commit 068088e (before the error-bit changes), exported to a
folder outside the repository, or with a copy of the current RTL with one change, and run at
seed 1.

=====================  =========================================================  ==========
run                    bad input                                                  failures
=====================  =========================================================  ==========
``malformed_idle``     RTL of 068088e: the EIOS is sent on no lane of either      42
                       link and link 4 keeps rate 0
``malformed_partial``  RTL of 068088e: all eight transmit lanes stop 56 bits      57
                       into block 122
``header_starts``      RTL of 068088e: the link re-forms at the invalid header    68
                       on lane 5's TS1, all lanes cut 108 bits into block 160
``header_starts``      an invalid header no longer keeps the SKP of that read     1,836
                       unchanged (``rtmr_top.sv``, SKP keep flag)
``malformed_live``     the deskew ends a lane at a malformed EIOS too             38
                       (``top_deskew.sv``, EIOS end)
``malformed_live``     the tracker reads a malformed EIOS as an EIOS              23
                       (``top_os_tracker.sv``)
``malformed_live``     no SKP, EIEOS, TS1 or TS2 start ends the hold on a         1
                       malformed EIOS (``top_deskew.sv``), so lane 6's later
                       reset does not re-form the link
``malformed_pair``     a malformed EIEOS does not make the next block an          67
                       alignment point (``top_deskew.sv``)
``malformed_wake``     fails on the current RTL                                   8
=====================  =========================================================  ==========

``malformed_live`` and ``malformed_pair`` pass on the RTL of 068088e, as the design review's
cases 1 and 8 found it. The five changed copies each failed only the run meant for them among
``malformed_idle``, ``malformed_live``, ``header_starts`` and ``malformed_pair``.

Not checked
-----------

* A second start with an invalid header on one lane within 32 words, and a start with an
  invalid header in place of the first alignment point after a re-form. The specification
  decides both, and no run sends them.
* A malformed SKP as the first alignment point after a re-form.
* Receive elastic overflow (error bit 3), which the bench cannot cause.
* Line noise other than zeros between a malformed EIOS and the reset. The bench's PHY sends
  zeros there, so the noise holds no SKP, EIEOS, TS1 or TS2 start by chance.
