Functional ECO of the top
=========================

The first functional change of the top (``rtmr_top_eco1``) corrects three cases of the deskew,
which the specification's *Deskew and tolerated lane-to-lane skew* and *Error bits* sections
decide. It was made on release 1.2 of ``rtmr_top`` as a patch on a copy of the sources and a
scripted stage on release 1.2's routed database, which build at commit 8cc0b2e (``make
eco-final`` there). The change is part of the sources since, and both levels are laid out from
them. The patches in ``eco/``, the stage's scripts (``flow/eco.mk``, ``flow/top/eco*.tcl``) and
its sign-off configuration stay in the tree for that commit and are not built.

Cases
-----

Cases 1 to 3 are the weaknesses that release 1.2 left open. Cases 4 to 6 were found by the
review of this plan (*Design review*, section *Deskew ECO*), and the change covers them too.

==  ==========================================  ============================================  ==========================================
    case                                        release 1.2                                   after the ECO
==  ==========================================  ============================================  ==========================================
1   a word arrives for a full deskew buffer     written over the oldest unread word; the      not written, count stays at 32, skew
    (32 words held, no read, no discard)        count reaches 33 (seen with sub-word skew     error raised, link re-forms
                                                beyond the band)
2   a start with bit 0 in place of the first    discarded; the other members wait until one   discarded and noted; the link gives the
    alignment point after a re-form             is full, the lane is left out with the skew   point up without a skew error, drains
                                                error and rejoins through a re-form           again and forms at the next point
3   two starts with bit 0 within 32 words on    only the later one is held, so the earlier    each is marked and meets the others'
    one lane                                    one stops the read at the others' point and   point or passes as data, no skew error
                                                raises the skew error
4   an invalid header on the second EIEOS of a  taken as the lane's alignment point, one      taken as a start with bit 0, and so is
    pair                                        block early; the lane is forwarded out of     the start after it; neither is a point
                                                step or the link re-forms
5   a point arriving in the two cycles after    discarded by the lanes' late drop without     the drop ends on the edge on which the
    the drain count ends                        extending the drain, so one member misses     link starts, so every discarded point
                                                the point and is left out                     extends the drain
6   a start with bit 0 discarded by the drain   neither extends the drain nor notes the       extends the drain like a point
    just before it ends                         lane, so the lane is left out
==  ==========================================  ============================================  ==========================================

The line noise between a malformed EIOS and the receive reset is not changed. It is still
forwarded as the specification's *Error bits* section says, and stays an open weakness.

Causes and change
-----------------

Case 1. ``top_deskew`` writes every valid word into its SRAM and counts it, and relies on the
link's flags to act before the buffer is full. A lane that holds its marker while the link
waits on others, a lane left out of a running link, and a joined member that keeps filling while
the read waits at another member's point have no flag that stops them in time. The change gates
the SRAM write enable, the write pointer, the count and the marks with ``store``, which is low
for a word that arrives while 32 words are held and the buffer is neither read nor discarded in
that cycle. The lane reports such a word on a registered ``overrun`` output, and
``top_deskew_link`` treats it as a skew error that re-forms the link. Two assertions in the
deskew state that no word is written into a full buffer and that the count never exceeds 32.

Case 2. While a lane discards up to its point, a start with an invalid header is dropped like
any other word, so the lane has no point where the others have one, and the link's wait ends in
the timeout that leaves the lane out. The change adds a 7-bit count per lane, ``missed_words``,
loaded with 96 when the lane discards such a start outside a drop, counted down by the lane's
words and cleared by a drop. While it is not zero the lane reports ``missed`` and keeps no
marker. ``missed`` is a register of its own, set and cleared with the count, so that the link
reads it without a zero test of the count on its path. In the link controller, a timeout before any member has joined, in which every required
member without a marker reports ``missed``, becomes a retry: the drain count starts again from
zero without a stop, no lane is left out and no skew error is raised.

Case 3. The deskew held the place of one start with an invalid header per lane
(``wild_held``, ``wild_address``). The change replaces them with a mark per SRAM entry
(``wild_marked``, 32 bits per lane), written beside the alignment marks, and the read-ahead flags
take the mark at each offset as they do for markers.

Case 4. The marker rule took any start after an EIEOS that was not an EIEOS, including one
whose header was invalid. The change takes no start with an invalid header as a marker, and a
register per lane, ``after_bad_eieos``, makes the start after such a start that follows an EIEOS
a start with an invalid header too.

Cases 5 and 6. The link's drop reaches the lanes two cycles after it is decided, so it lasted two
cycles past the end of the drain count, where a discarded point no longer extends the drain. The
change ends the drop two counts early (``drop_ends``), and each lane reports every marker and
every start with an invalid header that its drop discards (``dropped``), which the drain rule
counts.

The added state is 42 registers per lane (32 marks, ``overrun``, ``after_bad_eieos``,
``missed`` and the seven bits of ``missed_words``), 336 in all, and six registers are removed
per lane (``wild_held`` and ``wild_address``), 48 in all. Every other register keeps its name and
function.

Tests
-----

Each case is a scenario of the top's testbench, folded into its existing runs, which stay at
twelve. Each is run on release 1.2's RTL, where it must fail, and on the patched RTL, where it
must pass. Case 1 is seen on release 1.2 only inside the deskew, since the link re-forms before
a wrong word leaves: its run there carries a checker bound to ``top_deskew`` that states the
same rule as the new assertion.

Stage
-----

The ECO stage starts from the frozen top's final database:

1. the patched copy of the sources is synthesized with the frozen top's script and options;
2. the fan-in cones of the registers, SRAM inputs and outputs that differ between the frozen and
   the new synthesized netlist are brought into the database by register name, and the gates
   left without loads are removed;
3. new cells are placed with every frozen cell held, and each new register is connected to a
   nearby leaf buffer of its clock tree, made a scan flop and put in the chain just ahead of the
   nearest frozen scan flop on that leaf;
4. a frozen driver whose changed net reaches new loads over 20 um away gets a buffer beside it
   for those loads, since frozen cells keep their size;
5. timing is repaired on the changed paths only, once on the placement's wires and once on the
   incremental global route's, with a fifth of the slew limit in hand and wires cut at 100 um as
   in the frozen tree step, and only the nets whose pins changed are routed again;
6. cells on paths that still miss setup on the extracted wires take the fastest threshold
   flavour of their master, whose layout and pins are the same, and are counted as resized;
7. the layout is filled, and its DEF, GDS (merged with the lanes), netlist and parasitics are
   written.

There is no new floorplan, global placement or clock tree synthesis. The ECO's own sign-off
configuration, ``rtmr_top_eco1``, holds it to the top's limits, keeps the ports, pins, pin
order, outline, placement and clock tree of the frozen database with the removed cells and the
added registers as the only exceptions, and sets goals on the cells added, removed and moved and
the nets routed again, derived from the patch's synthesized cone.
