Review of the deskew ECO
========================

The first functional ECO of the top (*Functional ECO of the top*) was read
before its patch was applied, together with the requirements, the
*Specification* at commit f8240d9 (sections Deskew, Deskew and tolerated
lane-to-lane skew, Deskew alignment, Stop, start and re-forming, Idle entry,
exit and wake, Error bits and Link forming), the *Interface* and the release
1.2 RTL of the deskew and its link controller. The patch itself was not read.
Each case was worked through the documents and then run on release 1.2's RTL
in a copy of the top testbench with four added scenarios, kept outside the
repository. Every run used seed 1, ``core_clk`` at 0.941 ns and receive clocks
at 0.995 ns, and the times below come from those runs. Where the plan's change
decides the outcome, the case was reasoned from the plan's text, and the entry
says so.

.. list-table::
   :header-rows: 1
   :widths: 5 55 12 28

   * - no.
     - failing case
     - severity
     - proposed fix
   * - E-1
     - An invalid sync header (``00``) on the second EIEOS of a pair on lane 6
       of an x8 link, followed by an SDS block and data. Lane 6 delivers that
       EIEOS as a data block with bit 0, so under the rule of *Deskew
       alignment* (the first block that is not an EIEOS after an EIEOS) it is
       lane 6's alignment point, one block ahead of the other members' point.
       The same section and *Error bits* say that a start with bit 0 is never
       a point, and that such an EIEOS is forwarded without a re-form. The
       plan does not change this, because the block is a marker of the
       deskew, not a start with bit 0 in the plan's sense. On a running link
       the read stops at lane 6's point, six other members pass 32 words (up
       to 38), the timeout at 1415.5 ns reads lane 6 alone, the skew error
       rises, the link re-forms at 1424.9 ns and all eight transmit lanes stop
       inside a block. As the first point after a re-form (``LINK_START``
       written with its own value), the rendezvous at 2141.9 ns reads lane 6's
       EIEOS with the others' SDS block. Lane 6 then leaves one block behind
       the other seven transmit lanes for about 36 blocks. At the next SKP it
       is left out with the skew error (2290.6 ns), and the link re-forms.
     - wrong data forwarded
     - A start with bit 0 that directly follows an EIEOS, and the start after
       it, are both marked as starts with bit 0 and neither is a point, so
       the other members' point meets whichever of them lies opposite it.
       State this in *Deskew alignment* and add both runs to the bench.
   * - E-2
     - A re-form with no error bit and members 6.5 ns apart from clock phase
       alone. x8 link, ``LINK_START`` written with its own value, the first
       SKP after it timed in one-cycle steps across the end of the drain (14
       start times). In one of them lane 4's copy enters the deskew in the
       cycle in which the drain count has reached 64 while the lanes' drop,
       registered behind it, is still high. The copy is discarded, and the
       32-cycle restart is not taken because it applies only while the count
       is below 64. Lane 7's copy one cycle later and the other six are kept.
       Lane 4 has no point, the timeout at 9692.5 ns leaves it out with the
       skew error, and the link re-forms again when it rejoins at 9922.1 ns.
       *Stop, start and re-forming* says that with skew inside the tolerance
       the copies of one point are all discarded or all kept. This is a fault
       of release 1.2 that the plan leaves in place.
     - status wrong
     - Take the 32-cycle restart for every point discarded while the members'
       drop is asserted, including the cycles after the count ends in which
       the registered drop is still high, for example by ending the count and
       the members' drop on the same edge.
   * - E-3
     - A start with bit 0 in place of the first point after a re-form, when the
       next point follows within 31 words. x8 link, ``LINK_START`` rewritten,
       then a SKP with sync header ``00`` on lane 6, two EIEOS and an SDS block
       (the EIEOS point, 12 words after the SKP). *Deskew alignment* holds that
       points lie further apart than twice the depth, but a SKP may come just
       before an EIEOS pair. Lane 6 discards its SKP and keeps its EIEOS point,
       which clears its note, before any buffer fills. The rendezvous at
       4033.3 ns then reads lane 6 from the EIEOS point and the others from the
       SKP, and the kind check re-forms the link at 4037.1 ns with the skew
       error. The plan gives the same outcome. Reasoned from the plan: with
       lane 6 25 ns late, its note survives to the timeout, and the retry
       discards the others' copies of the EIEOS point, which lie within their
       32 words, while lane 6 keeps its own copy, which arrives after the retry. Lane
       6 alone then holds a point, fills, and the other seven are left out
       with the skew error.
     - status wrong
     - While a member carries the note it keeps no point, and a retry returns
       the link to the last 32 cycles of the drain (every member dropped, the
       32-cycle restart in force, no stop sent). Correct the spacing sentence
       of *Deskew alignment*.
   * - E-4
     - A start with bit 0 in place of the first point after a re-form, with the
       early member's copy inside the drain. x8 link, lane 6 14 to 20 ns ahead
       of the others (inside the 28 ns), ``LINK_START`` rewritten, the first
       SKP with sync header ``00`` on lane 6 reaching the deskew 1 to 11 cycles
       before the drain ends (runs at counts 53, 56 and 63). Lane 6's start is
       discarded under the drain's drop. It is not a point, so the 32-cycle
       restart does not run, and the others' copies arrive after the drain and
       are kept. The plan sets the note when the lane discards such a start
       and clears it when the lane is dropped, and the drop stays asserted for
       the rest of the drain, so the note is clear at the timeout. The link
       takes the ordinary timeout, and lane 6 is left out with the skew error
       (2556.0 ns in the run at count 53). *Error bits* promises neither a
       skew error nor a lane left out in this case. For a start in the last
       drop cycle the outcome depends on whether the set or the clear wins,
       and neither document says which.
     - status wrong
     - Count a start with bit 0 discarded under the drop as a discarded point
       for the 32-cycle restart, so that the drain runs past the other
       members' copies and every copy is discarded. State that the note is
       set only when the lane is not dropped.
   * - E-5
     - A member reaches its point before the others on a running link (the
       run of E-1, or a lane that has lost words). The read stops for every
       member, and each member that receives its words ahead of that lane
       fills first. In the run of E-1, lane 4 held 33 words at 1412.7 ns, 3
       cycles before the timeout on lane 6's full buffer. Under the amendment
       lane 4's 33rd word is not written and the link re-forms at once.
       *Error bits* still says that the read waits until the early lane's
       buffer fills, that this lane joins and that the others are left out.
       In ``+test=errors`` lane 4 reached exactly 32 words at 2702.8 ns while
       lane 0, which gave no words, was being dropped, so the same change of
       outcome is one word away there. The plan's cause names only a member
       that holds its marker while the link waits and a member left out of a
       running link. It omits this path, joined members stalled behind one
       member's point, which is the one seen to reach 38 words.
     - wording
     - Reword *Error bits*: the first member to fill decides, its next word is
       not written and the link re-forms. Add the stalled joined members to
       the plan's cause and to the bench scenario of case 1.

Checked and found sound
-----------------------

The rule for a full buffer keeps the 32 words in order and the count at 32
or below. In the twelve bench runs at seed 1 no deskew count exceeded 32,
and neither did it in ``+test=errors`` and ``+test=skew`` at seeds 2 to 6. At
28 ns of skew the highest count in ``+test=skew`` was at most 29, so the new
rule did not raise the error inside the tolerance. The retry of case 2 is sound
when the start with bit 0 reaches the deskew after the drain and the next point
lies more than 31 words on. In the runs in which lane 6's start came after the
drain (counts 64 and later), release 1.2 raised the skew error, as the plan's
table of cases says, and by the plan one drop then discards every copy of the
given-up point. The per-entry marks of case 3 act only for joined members at a
rendezvous of a running link, because a member that has not joined always has
a point at the head of its buffer. The kind check and the bit 2 rule of the
SKP start are unchanged. A malformed SKP as the first point remains a point. A
first EIEOS with an invalid header (``+test=eieos_pair``) and malformed EIEOS
pairs (``+test=malformed_pair``) pass. After an EIOS the deskew writes no more
words. Idle members are dropped and are never required for a retry, and a member
left out while it holds its point is dropped before its buffer passes 32 words,
as the timing of its full flag shows. E-1, E-3 and E-4 need at least two members
and apply at every width from x2 up.

Not checked
-----------

The patch, the ECO stage and its sign-off were not read or run. Links of x2 and
x4 and reversed maps were not simulated for these cases. SRIS offsets, a receive
reset, a ring write or a wake that arrives during a retry, and a member that
loses block lock while it carries the note were not worked. The added scenarios
have no pass condition of their own beyond the bench's checks and a check that
the skew error stays low, and they are not part of the repository.
