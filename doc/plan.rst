Aludra-RTMR lane-crosspoint core
================================

The core forwards one direction of eight PCIe 5.0 lanes at 32 GT/s inside a
16-lane PCIe and CXL retimer. The chip holds four cores, one per direction and
octet. Each lane arrives from its receive PHY as 32 raw bits per cycle on its
own recovered clock. The lane finds the 128b/130b block boundaries, corrects
polarity, descrambles, classifies ordered sets and passes the words into the
core clock through an elastic buffer. The top deskews the lanes of each link,
switches lanes through a registered 8x8 crossbar, follows each link's ordered
sets, rewrites the retimer fields of TS1 and TS2, and hands every word to a
transmit lane. The transmit lane crosses into the transmit clock through a
second elastic buffer, adds or drops SKP words together with the other lanes of
its link, scrambles again and serializes 130-bit blocks into 32-bit words.

The design has two levels. The lane partition ``rtmr_lane`` is hardened once and
placed eight times as ``u_lane0`` to ``u_lane7``. The top ``rtmr_top`` holds the
deskew SRAMs, the crossbar, the trackers, the grouped SKP decision, the
register ring entry and the clock trunks. The kit is ASAP7 at 1.0625 GHz. The
ports, the lane word, the register ring and the registers are defined in the
*Interface* document, and that document is the contract between the RTL and the
testbench.

Data flow
---------

Receive column
~~~~~~~~~~~~~~

The receive column occupies the west half of each lane and flows north.

=======================  ====================================================
unit                     function
=======================  ====================================================
``lane_rx_polarity``     inverts the raw word ahead of the aligner
``lane_rx_align``        finds the sync headers, holds block lock, and
                         delivers whole blocks of 8 to 24 symbols (SKP) or
                         16 symbols (all others)
``lane_rx_descramble``   23-bit LFSR of the 128b/130b code
``lane_rx_parse``        classifies the block and builds the 46-bit lane word
``lane_rx_elastic``      ``ELASTIC_DEPTH`` entries, written on ``rx_clk`` when
                         the word is valid, read on ``core_clk``
=======================  ====================================================

The receive chain must deliver the last word of a block to its elastic buffer
within 10 ``rx_clk`` cycles of the edge that samples the block's last bit at the
pin. The receive PHY contract below depends on it. Three of the 10 cycles are
hold stages after the parser, because error bit 2 is set on every word of a
malformed ordered set and the last word of a SKP of 24 symbols is checked five
cycles after the first.

Elastic buffers
~~~~~~~~~~~~~~~

Both elastic buffers pass Gray-coded pointers through two-flop synchronizers.
``ELASTIC_DEPTH`` is any even value from 16 to 48, so the pointers use a Gray
sequence of even length rather than a power of two. The lane is built at 48,
the depth that brings it nearest the planned cell count in the first
synthesis. In the receive buffer each side sees the other side's reset through
a reset synchronizer. The transmit buffer restarts through a handshake of three
levels, ``read_ready`` and ``read_run`` from the read side and ``write_run``
from the write side, each held until the other side answers and each passed
through a two-flop synchronizer. The read side is ready once it has seen the
write side closed since its own reset, and runs while it sees the write side
open. The write side opens once it sees the read side ready, stopped and with
its pointer cleared, and closes when it sees the read side no longer ready. A
reset of either side, however short, therefore passes through both domains
before the pointers move again. In both buffers, while either side is in reset
or restarting, both pointers are held at zero, the read side shows no word and
the write side accepts none. The write side restarts first once both sides are
out of reset. The receive buffer is read whenever it holds a word. The transmit
buffer is read one word per ``tx_clk`` cycle while its read side runs.

Deskew
~~~~~~

``top_deskew`` registers each valid lane word on the top side and writes it into
that lane's ``rtmr_sram_32x46`` (32 entries). Both SRAM ports run on
``core_clk``. For every link, the deskew discards each member's words up to the
member's next alignment point, holds the words from there, and reads all
member lanes together in every cycle in which each member holds its next word.
The alignment rule is given under `Protocol rules`_.

The read decision of each link is a register at the centre of the band. Each
lane's deskew registers its flags (word held, alignment point at the read
address, near full) one cycle ahead, for the next cycle both with and without
a read in it, and the link takes the right pair with its own read register.
The decision therefore still falls in the cycle after the SRAM write, and no
lane flag crosses the row and returns to another lane in one cycle.

Crossbar
~~~~~~~~

``top_crossbar`` is a registered 8x8 crossbar. Each transmit lane selects one
receive lane according to the link map (see `Link forming`_). Each source is
registered at its own lane's column, the 368 source wires run along the row on
M6, and each destination is multiplexed and registered at its lane's column.
The top also drives each transmit lane with the logical lane number of the
receive lane it selects (``core_tx_lane``), which seeds the transmit scrambler.
Unchanged bits therefore leave exactly as they arrived on any lane map.

Tracker
~~~~~~~

``top_os_tracker`` (one per possible link) follows speed change, equalization
and electrical idle, decides which lanes are idle, rewrites the retimer fields
and drives the ``mgmt_`` outputs. It sits in the top's central logic, on a
branch that is never gated.

Grouped SKP
~~~~~~~~~~~

``top_skp_group`` runs on ``tx_clk`` at the centre of the north band. For every
link it combines the fill flags of the member transmit lanes, registers the add
or drop decision once, and sends it to every member. It also stops and starts
all member read sides on one edge and drives the transmit gate enables.

Transmit column
~~~~~~~~~~~~~~~

The transmit column occupies the east half of each lane and flows south.

=======================  ====================================================
unit                     function
=======================  ====================================================
``lane_tx_elastic``      ``ELASTIC_DEPTH`` entries, written on ``core_clk``,
                         read on ``tx_clk``, adds or drops one SKP word
``lane_tx_scramble``     same LFSR rules as receive, seeded with the logical
                         lane number of the selected receive lane
``lane_tx_serialize``    130-bit blocks into 32-bit words, one per cycle
=======================  ====================================================

The lane also holds ``lane_ring_station`` (its registers and status),
``lane_idle_control`` (its root gate enables and the wake flag) and the clock
and reset wrappers.

Sizing
------

Both elastic buffers count lane words of four symbols. A 130-bit block carries
four words in 4.0625 cycles of 32 bits, so a clock offset between two sides is
the same offset in words.

Receive elastic buffer
~~~~~~~~~~~~~~~~~~~~~~

The core clock is faster than any receive clock. The write side delivers at
most ``1.005 GHz x 4 / 4.0625 = 0.99`` words per ns, and the read side takes up
to 1.0625 words per ns, so the read side keeps up with any receive clock below
1.079 GHz and never needs to remove a SKP word. The buffer only holds the words
written while the read side is not yet reading, which is the wake case. The
first word written after a wake is seen by the ungated core logic 3 core
cycles later, ``core_wake`` is registered one cycle after that, and the read
side starts 4 core cycles after ``core_wake``. That is 8 core cycles (7.5 ns,
at most 8 words). The write side sees the read pointer another 3 cycles late.
The buffer must therefore hold ``3 + 1 + 4 + 3 = 11`` words, which every depth
from 16 to 48 does.

Transmit elastic buffer and clock offset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Under SRIS the receive clock can be 5,000 ppm off the transmit clock. Each SKP
ordered set can take exactly one added or dropped word (four symbols). The
fill is measured on the read side as the synchronized write pointer minus the
read pointer. The lane reports it against three marks, with ``/`` rounding
down:

==============  ======================  ==========================
flag            condition               depth 48
==============  ======================  ==========================
above high      fill > 5D/8 - 2          fill > 28
below low       fill < D/2 - 2           fill < 22
near empty      fill <= 2                fill <= 2
==============  ======================  ==========================

Three effects place the marks. The read pointer runs up to three words ahead
of the last word sent, because the read side prefetches, and each side sees the
other's pointer about three words late, so the write side finds the buffer full
at a fill of about ``D - 3``. A start comes through the two-cycle SKP loop and
the lane's port registers while words keep arriving, so reading begins with the
fill 3 to 5 words above the low mark. The band between the marks must hold that
start level at depth 48, so that a link at equal clocks makes no SKP change,
and must stay narrow at depth 16. The fill also moves by up to 3 words with the
block structure, the synchronizers and the one-word correction. The headroom
from each mark to the point where the buffer fails is therefore::

    above     H_high = (D - 3) - (5D/8 - 2) - 3, about 3D/8 - 4
    below     H_low  = (D/2 - 2) - 2 - 3     = D/2 - 7
    headroom  H = min(H_high, H_low)

Between two usable SKP ordered sets the fill drifts by ``e x 4.0625 x G``
words, where ``e`` is the offset and ``G`` the gap in blocks::

    tolerated e = H / (4.0625 x G)        over a gap of G blocks
    sustained e <= 1 / (4.0625 x (I + 1)) one word per SKP, interval I

With the SRIS schedule (a SKP ordered set after at most 37 other blocks) the
sustained bound is ``1 / (4.0625 x 38) = 6,480 ppm``, so 5,000 ppm holds with a
drift of 0.77 word per interval. Depth sets how long a gap between usable SKP
ordered sets the buffer rides through. A SKP of 8 symbols cannot take a drop
and one of 24 symbols cannot take an add, so such a SKP does not end a gap, and
one such SKP in the SRIS schedule makes a gap of 75 blocks.

=====  ========  ==================  ==================  ======================
depth  headroom  offset, G = 37      offset, G = 75      longest gap at
                                                         5,000 ppm
=====  ========  ==================  ==================  ======================
16     1 word    6,650 ppm           3,280 ppm           49 blocks
18     2 words   13,300 ppm          6,560 ppm           98 blocks
20     3 words   19,960 ppm          9,850 ppm           147 blocks
24     5 words   33,260 ppm          16,410 ppm          246 blocks
32     8 words   53,220 ppm          26,260 ppm          393 blocks
48     14 words  93,140 ppm          45,950 ppm          689 blocks
=====  ========  ==================  ==================  ======================

The transmit chain's unit testbench confirms the table within a word. The
table counts from the high mark, which holds once the SKP ordered sets have
brought the fill down to it. After a start the fill lies 3 to 5 words above the
low mark, which is above the high mark at every depth below 24, and at the top
of that range below depth 40. Until the SKP ordered sets have taken it down,
one word each, the headroom above it is::

    H_start = (D - 3) - (D/2 + 3) - 3 = D/2 - 9

That is no word at depths 16 and 18, so these depths can lose a word in the
first gap after a start at offsets under 5,000 ppm. It is one word at depth 20,
three at depth 24 and seven at depth 32, below the table's headroom, and 15 at
depth 48, above it. In the unit testbench reading begins at a fill of 10 words
at depth 16, 11 at depth 18 and 12 at depth 20, 4 words above the low mark. Its
writer keeps an even pace, and at 5,000 ppm the fill rose by 1 to 2 words and
lost no word before the first SKP ordered set, with first gaps of 30 to 80
blocks, so it does not reach the bound (run record *Transmit headroom after a
start*).

Once the fill is down to the high mark, a depth holds an offset while no gap
between SKP ordered sets that can take the change is longer than
``H / (4.0625 x e)`` blocks, which the last column gives at 5,000 ppm. Whether a
schedule keeps to that depends on how many SKP ordered sets in a row cannot
take the change. With a SKP ordered set every 24 blocks, ``n`` of them in a row
make a gap of ``24n + 23`` blocks. At 5,000 ppm depth 16 then rides through one
(47 blocks) but not two (71 blocks), and depth 18 through three (95 blocks) but
not four (119 blocks). With one every 38 blocks the gap is ``38n + 37`` blocks,
and at 5,000 ppm depth 16 rides through none, depth 18 through one, depth 20
through two and depth 24 through five. In the gaps right after a start, depths
16 and 18 are sure to ride through none. Depths 16 and 18 therefore do not hold
the full SRIS offset when SKP ordered sets of 8 to 24 symbols come at random.
Once the fill is down, the low side binds at these two depths, because
``H_low`` is the smaller headroom, and right after a start the high side does.
Where every SKP ordered set can take the change, the one-word-per-SKP rate
binds before the depth does at every depth, so the tolerated sustained offset is 6,480 ppm at the SRIS interval and 663 ppm
at the 370-block interval of a common reference clock.

Deskew and tolerated lane-to-lane skew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The early lane writes word ``k`` and, 32 words later, overwrites that entry
with word ``k + 32``. At the fastest receive clock that happens
``32 x 0.995 ns = 31.8 ns`` after word ``k``. The late lane's word ``k`` can
reach the top one word later than its pin skew implies, because skew is seen in
whole words (1.0 ns). The same word can also leave the member lanes' elastic
buffers up to 3 core cycles apart, from the synchronizers and the read start,
and the aligned read follows the last member's write (2.8 ns in all). The
tolerated skew at the pins is therefore::

    31.8 ns - 1.0 ns - 2.8 ns = 28.0 ns

The deskew raises ``mgmt_skew_error`` for the link when a member's SRAM would
overwrite a word that has not been read, or when the members do not reach an
alignment point, or a TS start, in the same read. A skew up to 28 ns never
raises it. Beyond 28 ns the result depends on word phase, and from 37 ns up to
37 ns less than the spacing of the link's alignment points the error is always
raised. A skew closer to that spacing can pair one alignment point on the late
member with the next point on the others, which looks like a skew of the
spacing less the real skew. From 28 ns less than the spacing on, such a pairing
raises no error and the link runs a whole spacing out of step. In L0 only the
SKP ordered sets mark the stream, so no deskew can tell that case from a small
skew. After the error the link re-forms (see `Stop, start and re-forming`_).

A lane's buffer is full when it holds 32 words. A word that arrives for a full
buffer, in a cycle in which the buffer is neither read nor discarded, is not
written. The write pointer and the count stay as they are, so the 32 words held
keep their order and the count never exceeds 32. The word is lost, the link's
skew error is raised, and the link re-forms, which discards every member's
words. Words that arrive for the full buffer before the re-form reaches the
lane are not written either.

Latency
~~~~~~~

The path from the receive elastic read to the transmit elastic write is 10
``core_clk`` cycles.

=====  ===============================================
cycle  register
=====  ===============================================
1      lane elastic read register (``core_rx_word``)
2      top input register
3      SRAM write
4      SRAM read
5      deskew register, which is the crossbar source
6      crossbar destination register
7      rewrite register
8      top output register
9      lane input register (``core_tx_word``)
10     transmit elastic write
=====  ===============================================

The same word can leave the member lanes' elastic buffers up to 3 cycles apart
with the lanes aligned at the pins, and the deskew waits for the last one. The
latency is measured from the earliest member lane's elastic read to the
transmit elastic write, so it is ``10 + 3 = 13`` of the 14 cycles allowed (DR-06).
The testbench measures it with every lane aligned at the pins.

Protocol rules
--------------

The lane word, the ordered set table, the sync header encoding and the
scrambler are defined in the *Interface* document. The rules below complete
them.

Block lock
~~~~~~~~~~

The aligner acquires block lock on an EIEOS only: an ordered set header
followed by 32 zero bits, 32 one bits, 32 zero bits and 32 one bits, or the
bitwise inverse of that 130-bit pattern. The EIEOS on which lock is acquired is
delivered as the first block. The descrambler is loaded with its seed after
that EIEOS, as after every EIEOS. An EIEOS found in the inverse pattern reads as
a data block in the applied polarity and is not delivered.

While locked, a counter is incremented at every invalid sync header and cleared
after 16 consecutive valid headers. Lock is lost when the counter reaches 4.
A SKP ordered set ends at the first word after its first whose symbol 0 reads
``E1``, and at its sixth word at the latest. Lock is also lost when that sixth
word holds no ``E1`` in symbol 0 (a SKP longer than 24 symbols, or one whose
``E1`` arrived corrupted). Every word before the one that ends the SKP must
read ``AA`` in all four symbols. Any other value, except ``E1`` in symbol 0,
makes the SKP malformed without moving its end, so the framing is kept. Lock is
also dropped, without an error, after the last word of an EIOS in which every
symbol reads ``66``, and a malformed EIOS keeps lock. A block with an invalid
header is delivered as a data block with error bit 0 set and its header as
received. The first word delivered after lock is regained from an error
carries error bit 1, unless a receive reset came in between.

An ordered set whose symbol 0 names a kind but whose fixed symbols do not match
(SKP, EIEOS or EIOS) keeps its kind and carries error bit 2 on every word of
the block. The first word written after the receive elastic buffer dropped a
word because it was full carries error bit 3.

Polarity
~~~~~~~~

The applied inversion is ``POLARITY`` bit 0 exclusive-or the detected flip.
Automatic detection is enabled by ``POLARITY`` bit 1 and acts only while the
tracker reports training on the lane's link (``core_training``). An inverted TS
identifier is a block whose header reads ``2'b10`` and whose raw symbol 0 reads
``E1`` or ``D2`` (the inverse of ``1E`` and ``2D``). A counter is incremented at
each block that starts with an inverted TS identifier and cleared by every
other block and outside training. At 4 blocks in a row the detected flip
toggles and the counter clears. A data stream never flips the lane, because
training ends before it (see `Tracker outputs`_), and a scrambled symbol 0
matches only 2 values in 256.

The detected flip is held in the receive domain and shown in ``LANE_STATUS``
bit 1 as part of the applied inversion. A receive reset and any write of
``POLARITY`` clear it. The lane therefore detects again during the training
that follows every electrical idle.

TS1 and TS2 retimer fields
~~~~~~~~~~~~~~~~~~~~~~~~~~

When ``CONTROL`` bit 0 is set, every TS1 and TS2 is rewritten in the rewrite
register. Symbol 5 lies in bits 15:8 of the block's second word. If symbol 5
bit 4 (Retimer Present, word bit 12) is clear it is set. Otherwise symbol 5
bit 5 (Two Retimers Present, word bit 13) is set. Nothing else in the block
changes. Every member lane of a link is rewritten in the same cycle, because
the deskew reads them together.

Tracker outputs
~~~~~~~~~~~~~~~

Each link's tracker follows one source lane, the link's first receive lane (the
lane whose ``LINK_START`` bit starts the link), whatever its logical lane
number. The fields below are taken from the descrambled words of the source
lane as the deskew reads them for the link. Words read just before a re-form
count, although they are not transmitted, and words discarded ahead of the
first alignment point do not. ``LINK_STATUS_n`` carries them as bit 0 idle,
bit 1 training, bits 4:2 rate, bits 6:5 equalization phase and bit 7 skew
error.

=================  ==========================================================
output             rule
=================  ==========================================================
training           set by a TS1 or TS2 and by idle entry, cleared by a data
                   block that directly follows an ordered set of kind other
                   (the SDS)
rate               updated at the end of an EIOS, or at a receive reset that
                   counts as following one (see `Error bits`_), when the last
                   TS1 or TS2 before it had the speed change bit (symbol 4
                   bit 7) set, to the highest set bit among symbol 4 bits 1
                   to 5 of that TS (1 for 2.5 GT/s to 5 for 32 GT/s, 0 when
                   none)
equalization       symbol 6 bits 1:0 of every TS1
idle               the source lane is idle, by the per-lane rule below
skew error         as under `Deskew and tolerated lane-to-lane skew`_
=================  ==========================================================

Every output resets to 0 and reads 0 for a lane that does not start a formed
link. A map write leaves the tracker of a link that still starts at the same
lane as it is. A newly formed link starts with every field at 0. A rate change
is reported only. The datapath does not depend on the rate. Training ends
only at a data block after an SDS, so that an inverted source lane, whose
ordered sets all read as data blocks, stays in training until its polarity is
corrected.

Idle is also tracked per lane. A receive lane is idle from the last word of an
EIOS without error bit 2 on that lane, or while its receive reset is asserted,
until it wakes. An idle lane wakes in any cycle in which ``core_wake`` is high,
and wins over an idle entry in the same cycle. An idle lane leaves its link's
deskew wait, SKP group and common start. Its wake re-forms the link, and it
rejoins at the link's first alignment point after the drain (see
`Idle entry, exit and wake`_). The link stays formed with its awake members,
so an x8 link reduced to x4 at run time keeps forwarding on the four remaining
lanes without a stop.

Deskew alignment
~~~~~~~~~~~~~~~~

An alignment point is the first block that is not an EIEOS after one or more
EIEOS, or the first word of a SKP ordered set. At 32 GT/s EIEOS come in
back-to-back pairs, and aligning on an EIEOS itself could pair the first EIEOS
of one lane with the second of another. Points of one kind are further apart
than twice the SRAM depth, so with a skew inside the tolerance the copies of
one point cannot be taken for the next. A larger skew can pair one point on the
late member with the next on the others (see
`Deskew and tolerated lane-to-lane skew`_). A SKP and an EIEOS can follow each
other within a few blocks, and the drain rule of `Stop, start and re-forming`_
keeps the members on one point then as well. TS starts only check the
alignment. A SKP, TS1 or TS2 start read on one member must be read on every
member in the same read, and a difference is a skew error that re-forms the
link. A start with an invalid sync header (error bit 0) counts as any kind in
this check. It also meets an alignment point of the other members in the same
read, although it is never an alignment point itself. Such a start may be an
EIEOS, single or the second of a pair, so the start after it may be the point
itself. The start after any start with bit 0 is therefore taken as a start
with bit 0 too, and neither is a point on that lane. Other kinds may differ
between members. An EIOS on some members ends them at run time, and an EIEOS
whose sync header arrived invalid, single or one of a pair, reads as a data
block on that lane only. That block is forwarded as a data block on its lane
and as an EIEOS on the others, without a skew error or a re-form. Both
scramblers of the lane treat it as data, so its bits leave as they arrived.
When that EIEOS is the first of a pair, the second seeds them again.
Otherwise they run on unseeded until the next EIEOS, so the lane descrambles
its TS1 and TS2 wrongly in that time, and the tracker reads them wrongly when
the lane is its source lane. With ``CONTROL`` bit 0 set, the rewrite then
inverts bit 4 or bit 5 of their symbol 5, or neither, as the wrong bits select,
instead of setting the right one.

SKP grouping
~~~~~~~~~~~~

The lane's fill flag register is its output port register, and its SKP control
register is its input port register. ``top_skp_group`` registers the decision
once, so the loop from any member's flag to every member's control is exactly
2 ``tx_clk`` cycles. For the awake members of a link:

* ``skp_add`` is set when any member is below the low mark and none is above
  the high mark.
* ``skp_drop`` is set when any member is above the high mark and none is below
  the low mark.
* With members on both sides, neither is set.

The lane samples ``skp_add`` and ``skp_drop`` in the cycle in which its read side
reads the first word of a SKP ordered set. An add repeats one ``AA`` word if
the SKP is shorter than 24 symbols. A drop removes one ``AA`` word if the SKP
is longer than 8 symbols. The members read the same SKP in the same cycle and
see the same control, so they change the same ordered set in the same cycle.
A drop passes two words in one cycle, so the read side fetches two words at
once whenever its prefetch queue holds fewer than two and the buffer holds two.
Every drop that the decision names is then made, at any spacing of the SKP
ordered sets. The read pointer passed to the write side still moves at most one
word per cycle, so that its Gray code changes one bit at a time. It trails the
fetch position by one word after each double fetch until the fetch pauses, so
the write side can see the buffer fuller by that lag, never emptier. A drop
moves the two pointers apart by one word and lowers the fill by one, so the
write side sees no more than the fill it would see without the drop, and the
headroom of `Transmit elastic buffer and clock offset`_ stands.
A SKP whose first word carries error bit 2 is neither lengthened nor shortened
(see `Error bits`_).

Stop, start and re-forming
~~~~~~~~~~~~~~~~~~~~~~~~~~

A transmit read side is stopped after reset. It stops on ``skp_stop``, after the
last word of an EIOS whose first word carries no error bit 2, and when its
buffer is empty when a word is due. While stopped it drives ``tx_idle`` high and
first discards the words in its buffer until it sees the buffer empty, then
keeps every word written. On ``skp_start`` it loads the scrambler with the seed
of ``core_tx_lane``, skips any word without the start flag, and transmits from
the next block. Stop wins over start in the same cycle, and a start while
running is ignored.

``top_skp_group`` stops every awake member of a running link on one edge when
any of them reports near empty, when an idle member wakes, and when the core
side asks for a re-form. It starts all members on one edge once the link is
stopped, the drain period is over and no member reports below the low mark. It
counts the drain as over 32 ``tx_clk`` cycles after the stop. A member that
held more than about 30 words at depth 48 is still discarding then, but its
fill already reads below the low mark at every depth from 16 to 48, so the
start waits until the drain is over and the buffers have refilled. A near
empty stop is reported back to the core side, and a re-form that starts on the
core side sends a stop to the members, one toggle per transmit lane each way. A
re-form that arrives while the link is stopped stops its members again, because
they may already keep words of the alignment point that the core side has just
given up.

A lane's ``skp_`` input registers run on its gated transmit clock, so a pulse
counts only when the lane's gate enable was high in that cycle and the one
before. Every link map write reaches ``top_skp_group`` with the group widths
of the new map. It therefore switches its per-lane outputs to the new groups
one cycle late, on a registered copy of the widths, and holds every group
register in its reset state for two cycles. The first of them opens every gate,
and the second sends a stop to every lane, which reaches the lanes in the
second ``tx_clk`` cycle after the write arrives. A lane that moves into a new
link therefore drains and starts with the link's other members.

A link re-forms after a near empty stop, a link map write, a skew error, a
core or transmit reset, a receive reset of a member without an EIOS before it
(a reset after a malformed EIOS counts as after an EIOS, see `Error bits`_),
and when an idle member wakes. The deskew then sends the link nothing for 64
core cycles (the drain period, which covers the crossing, the 2-cycle loop and
48 words of drain), discards each member's words up to its next alignment
point, and forwards from there.
Words that the deskew read up to the re-form are not written into the transmit
buffers, and the stop is sent 5 core cycles after the re-form, so that every
member's read side sees the last word written before it drains. The drain
ends no earlier than 32 core cycles after a member last discarded an alignment
point, or a start with bit 0 that may have been one. The members' drop ends on
the edge on which the link starts, so every point that the drop discards
counts for this rule. With skew inside the tolerance, the copies of one point on the members
are then all discarded or all kept, so the members cannot start from different
points.
All member transmit buffers are empty when that word is written into them in
the same cycle, so the common start puts them in lockstep again. A lane that
lost block lock in an x8 link is handled the same way. Its link runs dry, the
near empty flag stops every member, and the link restarts together once the
lane has locked again.

A transmit reset clears the stop toggles and every transmit buffer, so the core
side sees the transmit side's reset level itself, through a two-flop
synchronizer, and holds every link in its re-form until the release. The drain
period follows the release and outlasts the reopening of every member's write
side, so the members of each link start together from its next alignment point,
on one edge.

After a re-form the transmitted bits are exact from the first alignment point
when that point follows an EIEOS, because both scramblers were just seeded.
When the point is a SKP ordered set they are exact again from the next EIEOS.
The running lanes of a link send electrical idle for the drain period and the
refill when an idle member wakes.

Idle entry, exit and wake
~~~~~~~~~~~~~~~~~~~~~~~~~

The EIOS is forwarded whole. After its last word the transmit read side stops
by itself. Once every member of a stopped link is idle, ``top_skp_group``
empties the members and then closes their gates. It sends one more stop when
every member has been idle and near empty for 8 ``tx_clk`` cycles. A link that
has not started since its last stop can hold more than the near empty level,
so the same stop is also sent 8 cycles after every member is idle and at least
32 cycles have passed since that stop. The stop discards any words left in the
buffers, written after the EIOS or while the link had not started, so none of
them leaves at the next wake. Once every member has again been near empty for
8 cycles, the top closes the gates, so that the last words have left the
scrambler and serializer and ``tx_idle`` is high before the clock stops. The
gates therefore close about 17 ``tx_clk`` cycles after the members drain, and
no earlier than about 49 cycles after the last stop for a link that has not
started since. ``lane_idle_control`` closes the lane's core gate once
``core_link_idle`` is high and the lane has drained (see the *Interface*
document, section Core side). From the fourth cycle in which
``core_link_idle`` is high, ``core_tx_word`` carries no valid word, so that no
word waits in the lane's input register when the gate closes, to be written when
it opens again. The last word of the EIOS reaches the lane in the first or
second of those cycles. In electrical idle the receive PHY stops
the recovered clock and asserts the receive reset. While the synchronized
receive reset is seen, ``lane_idle_control`` opens the core gate until the read
side of the receive buffer has cleared. The lane likewise keeps its transmit
gate open while the transmit read side is held by its buffer's restart
handshake, so that the read pointer takes its reset.

On exit the PHY restarts the clock and releases the reset. The first word
written into the receive buffer raises ``core_wake`` from ungated core logic.
``core_wake`` follows the write activity and falls once words stop, so the
last words of an EIOS do not wake the link that the EIOS has just made idle.
The top opens its branch for the lane, the tracker clears the lane's idle, and
the lane starts reading its buffer 4 core cycles after ``core_wake`` rises (the
first word read is on ``core_rx_word`` after the fifth ``core_clk`` edge that
follows the one that raises ``core_wake``). The link's transmit gates open and
the link is started once it is aligned and refilled. A waking link forms at its
first alignment point after the drain of `Stop, start and re-forming`_. The
point right after the wake's EIEOS reaches the deskew before the drain is over
and is discarded, so the transmitted bits are exact from the next EIEOS. A wake
that arrives while a gate is closing keeps it open or opens it again, and no
word is lost because the receive buffer holds them (see
`Receive elastic buffer`_).

Error bits
~~~~~~~~~~

The lane sets the error bits of its words as given under `Block lock`_. The
top reads bits 0 and 2. Bit 2 keeps a malformed ordered set from acting as one,
and bit 0 keeps a single invalid header on one member from re-forming a live
link. Every word is forwarded with the data, sync, kind, index and error bits
read from the lane, except that the top can set bit 2 on the first word of a
SKP as described below. The transmitted bits never depend on an error bit.

=====  ============================  ==================================================
bit    cause                         handling in the top
=====  ============================  ==================================================
0      invalid sync header           Deskew: a start with bit 0 counts as any kind in
                                     the kind check and meets the other members'
                                     alignment point, without being one itself, and
                                     one in place of the first point after a re-form
                                     moves the link to the next point (see below). SKP:
                                     when a member's start in a read carries bit 0,
                                     no member adds or drops a word in a SKP that
                                     starts in that read. Every other unit handles
                                     the block as a data block.
1      block lock lost and regained  None at once. The words missing from the stream
       before the word               put the lane out of step with the other members.
                                     The deskew finds it at the link's next alignment
                                     point, raises the skew error and re-forms the
                                     link.
2      malformed SKP, EIEOS or EIOS  Deskew: the block keeps its place in the stream
                                     and its kind for alignment and for the kind
                                     check, and a malformed EIOS does not make the
                                     lane idle. A receive reset that follows a
                                     malformed EIOS, with no SKP, EIEOS, TS1 or TS2
                                     start between them on that lane, counts as a
                                     reset after an EIOS. Tracker: the block is read
                                     as a data block. SKP: no member of the link adds
                                     or drops a word in a malformed SKP.
3      receive elastic overflow      As bit 1.
=====  ============================  ==================================================

Bits 1 and 3 mark a gap in the lane's word stream, and the existing alignment
rules catch it. A lane that gives no words holds up the link's read until the
other members fill. It is then left out with the skew error and rejoins through
a re-form at a later alignment point. A member that was left out, for any
reason, asks for that re-form at the next alignment point that it holds. When
it holds the point in the read in which the other members meet theirs, it is
read there and asks at once. Otherwise, as when it is later than they are, it
asks once its buffer is full at the point. A lane that has lost words reaches its
next alignment point before the other members. The read stops there, and the
member whose buffer is full first decides. When it is that lane, the skew error
is raised and the members that did not reach the point are left out. When it is
another member, a word arrives for its full buffer, and the skew error is raised
and the link re-forms (see `Deskew and tolerated lane-to-lane skew`_). The link re-forms when they rejoin or when their
transmit lanes run empty. A SKP, TS1 or TS2 start that is read on some members
only, with no invalid header on the others, raises the skew error and re-forms
the link at once. No alignment survives the gap, so the bits need no action of
their own.

The place of a block in the stream rests on its sync header and symbol 0, which
the lane has checked, so the deskew keeps using a malformed SKP as an alignment
point, and the first block after a malformed EIEOS that is not an EIEOS as one
too. Both scramblers of the lane reload their seed after a malformed EIEOS as
after any other, so its bits leave as they arrived. The content of the block is
not used. The tracker reads a block with bit 2 as a data block, so a malformed
EIOS is no idle entry and takes no rate by itself, and a malformed EIEOS or SKP
starts no ordered set for the SDS rule. The per-lane idle of the deskew ignores
a malformed EIOS too. The lane keeps block lock through it, and its transmit
read side does not stop after it, so a live link forwards the block and runs on.

A malformed SKP still reads as a SKP start on every member in the same read,
which the kind check requires. When the SKP start of any member in a read
carries bit 2, the top output register sets bit 2 on the SKP start of every
member of the link in that read. A transmit lane adds or drops no word in a
SKP whose first word carries bit 2, whatever ``skp_add`` and ``skp_drop`` say.
Every member then sends that SKP as received, the members stay in lockstep, and
the grouped decision, which is a level, is applied at the next SKP. The gap
between usable SKP ordered sets grows as it does after a SKP that cannot take
the change, which the sizing of the transmit elastic buffer allows for.

A malformed EIOS is in practice a real EIOS with a bit error, and the PHY
asserts the receive reset after it as after any EIOS. A receive reset that
follows a malformed EIOS, with no SKP, EIEOS, TS1 or TS2 start between them on
that lane, therefore counts as a reset after an EIOS. The lane is idle once its
deskew buffer has been read out, the link does not re-form, and the members
that stay awake run on. When the lane is a tracker's source lane, the tracker
takes the pending rate at that reset as at the end of an EIOS. A malformed EIOS
that more traffic follows without a reset still closes nothing. The words
between a malformed EIOS and the reset cannot be told from traffic until the
reset, so they are forwarded until the link reads idle, which on a lane other
than the tracker's source lane can come before the reset. Words read after that
are not written (see `Idle entry, exit and wake`_). They are the PHY's line
noise, and the transmit lane stops when its buffer runs empty, which can fall
inside a block. Only a
well-formed EIOS ends the lane's words at its last word.

A bit error in the sync header turns one member's SKP, TS1 or TS2 start into a
data block on that lane only. The deskew accepts a start with bit 0 as any kind
in the kind check, and such a start meets an alignment point held by the other
members in the same read, so the read goes on in lockstep and no skew error is
raised. The block is forwarded as the data block it reads as, and its bits
leave as they arrived (see `Deskew alignment`_). Because that block may be a
SKP that its transmit lane sends unchanged, a start with bit 0 on any member in
a read sets bit 2 on the SKP start of every member of the link in that read at
the top output register, as a malformed SKP does. The deskew marks every start
with bit 0 that it keeps, as it marks alignment points, so two or more of them
on one lane, at any spacing, each meet the other members' point or pass as
data in the lockstep read, and none raises the skew error.

Until a link has formed at its first alignment point after a re-form, each
member discards its words up to its own copy of the point. A start with bit 0
in place of that copy is discarded like the words ahead of it, and a lane that
discards one outside the drop notes it. While the note stands, for the next 96
words of that lane, the lane keeps no alignment point, so that it cannot pair
a later point of its own with the other members' copies of the earlier one.
The note clears when the 96 words have passed and when the link drops the
lane. The other members wait at the point until one of their buffers is full,
which takes fewer than 96 words with skew inside the tolerance. When every
member then still without a point carries the note, the link gives that point
up without a skew error and without a stop. It drains again as after a re-form,
every member discards its words up to its next alignment point, no member is
left out, and the link forms there. Nothing is forwarded for the words ahead
of that point, as for every word ahead of the first point after a re-form.
When a member without a point carries no note, the members at the point join,
that member is left out with the skew error, and it rejoins through a re-form
at a later point, as before. A link of one lane has no other member to wait
for, and forms at the first point that the lane keeps.

Link forming
~~~~~~~~~~~~

``LINK_START`` bit ``n`` marks receive lane ``n`` as the first lane of a link.
Bit 0 is always set. A link spans from its first lane to the lane before the
next set bit, or to lane 7. A link of width ``w`` that starts at lane ``s`` sends to transmit
lanes ``d`` to ``d + w - 1``, where ``d`` is ``LINK_DEST_s``. Transmit lane
``d + i`` selects receive lane ``s + i``, or ``s + w - 1 - i`` when
``LINK_REVERSE`` bit ``s`` is set.

A link is formed only when ``w`` is 1, 2, 4 or 8, ``s`` and ``d`` are multiples
of ``w``, and its transmit lanes overlap no formed link with a lower first
lane. Otherwise the link is not formed. Its receive lanes are discarded, its
own transmit lanes stay in electrical idle, and every status bit of that link
reads 0. Transmit lanes that no formed link selects stay in electrical idle.
Any write of ``LINK_START``, ``LINK_REVERSE`` or a ``LINK_DEST_n`` re-forms every
link with the new map.

===============  ==========================================  ============================
``LINK_START``   ``LINK_DEST_n``                             links
===============  ==========================================  ============================
0x01             reset values                                one x8 link, identity map
0x55             ``LINK_DEST_n`` = n                         four x2 links
0x11             ``LINK_DEST_0`` = 4, ``LINK_DEST_4`` = 0     two x4 links, swapped
0x09             any                                         x3 and x5, neither formed
===============  ==========================================  ============================

Register ring
~~~~~~~~~~~~~

The ring frame, its timing and every register are given in the *Interface*
document, section Register ring. Ring registers reach the other domains
through a request and acknowledge handshake, so a value is stable when it is
taken.

Clocking
--------

==============  ========================  ==========  ============================================
clock           source                    SDC period  domain
==============  ========================  ==========  ============================================
``rx_clk_N``    receive PHY, south        0.995 ns    aligner, descrambler, parser, elastic write
``core_clk``    local PLL, north centre   0.941 ns    elastic read, deskew, crossbar, trackers,
                                                      transmit elastic write
``tx_clk``      transmit PLL, north       1.000 ns    transmit elastic read, SKP group,
                centre                                scrambler, serializer
``ring_clk``    west edge                 10 ns       register ring
``scan_clk``    west edge                 10 ns       every register in mode ``scan``
==============  ========================  ==========  ============================================

The receive period is 1.0 GHz plus 5,000 ppm. Every functional clock is
asynchronous to the others. Setup uncertainty is 3% of each period (28 ps on
``core_clk``, 30 ps on ``rx_clk`` and ``tx_clk``) and hold uncertainty is 10 ps,
with 5% early and late derates and 10% on the SRAM, which has a typical view
only. Every Gray pointer bus has a bit-to-bit arrival spread of at most 120 ps
and a data-path delay of at most 700 ps at both corners.

Each lane has four clock muxes (``rtmr_clock_mux``), at the roots of its
receive, core, transmit and ring trees, that select ``scan_clk`` when
``scan_mode`` is set. Root clock gates (``rtmr_clock_gate``) follow the mux on the
core and transmit trees, with ``scan_mode`` as test enable. Their enables come
from ungated logic on the same clock. The receive domain needs no gate because
the PHY stops its clock in electrical idle.

The core and transmit trunks run unmuxed from their pins at the centre of the
north edge along the band to a tap at each lane's column, balanced to within
30 ps. Each tap feeds the lane's north clock pin and the top's own branch for
that lane. The branch has its own mux and gate of the same cells as the lane's
root, so registers on both sides of every lane-to-top interface see the same
insertion. The top's central logic has its own mux and a branch padded to the
arrival at the lanes' interface registers.

The enable register of each branch gate stays on the ungated side and is
clocked from the branch mux, since the gate must hold its enable before the
next edge. Its clock pin is padded by a chain of buffers to the mean arrival
of the registers behind the gate, so that it is not a sink about 200 ps ahead
of the rest of the top. The enable then leaves its register about 200 ps after
the edge at the gate and must reach the gate before the next edge there. That
path is timed by the gate's clock-gating setup and hold checks at SS and FF,
and the skew targets hold for every sink, the enable registers included.

=================================  ==========
skew across partitions             budget
=================================  ==========
trunk taps                         30 ps
OCV on the unshared paths          30 ps
interface registers on leaves      20 ps
total, against the 100 ps target   80 ps
=================================  ==========

Within a partition the skew target is 80 ps. The insertion caps are 350 ps for
each receive clock from the lane pin, and 595 ps for core and transmit from the
block pin, root mux and gate included. The 595 ps matches the PHY's transmit
timing. The split is an estimate from the outline, to be replaced after the
first clock tree. It is about 250 ps of trunk to the farthest tap, 60 ps of
root mux and gate, and 250 ps of lane tree.

Port budgets
~~~~~~~~~~~~

Every port budget counts from the mean arrival of its clock at that
interface's port registers, not from the clock pin. The PHY's transmit clock
and the management receiver are matched to the 595 ps insertion, so insertion
does not consume the output budgets. Sign-off port timing in mode ``func``
counts from the same mean arrival.

The lane budgets follow from the top budgets and the top's wires. Each PHY
port meets a buffer of the block in the south margin under its lane pin
(`Floorplan`_), so the lane's receive and transmit budgets are the block's
plus that buffer and its wires. On the routed top these take at most 27 ps
late at SS on ``rx_data`` and at most 36 ps on ``tx_data`` and ``tx_idle``,
so the lane budgets are rounded up to 430 ps on receive and 440 ps on
transmit. The buffer on ``rx_clk`` needs no share, because every budget counts
from the arrival at the registers, which includes it. The minimum delays stay
0 at the lane pins, which is the safe side, since each buffer adds at least
10 ps at FF. The lane-to-top core and SKP interfaces are register to register,
and the lane keeps about a third of the period.

============================  =========  ===============  ============  ==================
interface                     clock      top budget       top wire      lane budget
============================  =========  ===============  ============  ==================
``rx_data``                   rx_clk     input 400 ps     port buffer   input 430 ps
``tx_data``, ``tx_idle``      tx_clk     output 400 ps    port buffer   output 440 ps
``mgmt_``                     core_clk   output 470 ps    west edge     none
``ring_``                     ring_clk   5 ns each way    up to 0.5 ns  5 ns each way
``core_``, ``core_rst_n``     core_clk   register to      up to 60 ps   input and output
                                         register                       600 ps
``skp_``, ``tx_rst_n``        tx_clk     register to      up to 200 ps  input and output
                                         register                       640 ps
``scan_in``, ``scan_out``     scan_clk   2.5 ns each way  west edge     700 ps bound
                                         in scan, 7.5 ns                in func
                                         bound in func
============================  =========  ===============  ============  ==================

On ``core_clk`` the lane keeps ``941 - 600 - 28 = 313`` ps for its port register
and wire, and on ``tx_clk`` ``1000 - 640 - 30 = 330`` ps. The top's share covers
its wire, its register and the 100 ps skew across partitions. The longest
``skp_`` wire runs from lane 0 to the centre of the band. The ``mgmt_`` output
registers are placed near the west edge and keep ``941 - 470 - 28 = 443`` ps
for clock to output and wire. Every input is driven by ``BUFx2_ASAP7_75t_L``
and every output drives 5 fF.

The scan chain ports move only in shift, where the tester drives and samples
them on ``scan_clk`` with 2.5 ns of its 10 ns period each way. In mode ``func``
nothing samples them, because ``scan_en`` holds every flop on its D pin, but
every asynchronous port still keeps a bound. The block's ``scan_in`` and
``scan_out`` are therefore bounded at ``10 - 2.5 = 7.5`` ns in ``func``, counted
without clock latency and with no hold check. This is the time that the same
wires are given in shift, so the bound asks nothing of the layout that mode
``scan`` does not already ask. The bound from ``scan_in`` also covers the path
from the port to the head of each of the top's own chains. The 700 ps bounds on
the resets, the synchronizers' first stages, the asynchronous clears, the
handshake words and the scan flops' SI pins stay as they are. The lane bounds
its own chain ports at 700 ps in ``func``, which it meets inside its outline.

Hold budgets
~~~~~~~~~~~~

Each level closes hold against its own mean clock arrival, while the flat
design times a hop between partitions from the launch register's arrival to
the capture register's. A hop therefore holds only if the two sides' minimum
delays together cover the difference between the two partitions' mean
arrivals. On ``core_clk`` and ``tx_clk`` the trees are balanced across
partitions (see Clocks), and the minimum external delays are 0. The ring and
scan clocks are not balanced. Their mean arrivals by partition, from the flat
timing of the routed block at commit 4fa3a76 (run record *Lane hold budgets*),
are:

==============  ======  ==============  =======
clock           corner  lanes           top
==============  ======  ==============  =======
``ring_clk``    SS      400 to 431 ps   467 ps
``ring_clk``    FF      237 to 255 ps   284 ps
``scan_clk``    SS      544 to 575 ps   433 ps
``scan_clk``    FF      328 to 347 ps   262 ps
==============  ======  ==============  =======

The budgets below are minimum delays, negative where a side must hold past its
own mean arrival. Maximum delays are those of the table above.

====================================  ======  ==========  ==========================================
ports                                 mode    minimum     covers
====================================  ======  ==========  ==========================================
lane ``ring_in_*``, ``ring_rst_n``    func    -20 ps      with the sending lane's -20 ps, 31 ps
lane ``ring_out_*``                   func    -20 ps      between neighbouring lanes (lane 6 to 7)
lane ``scan_in*``                     scan    -90 ps      the block's tester inputs count from the
                                                          top's mean, up to 85 ps before a lane's
                                                          at FF
lane ``scan_out*``                    scan    -25 ps      the lanes' means, up to 23 ps from the
                                                          block's mean at SS
other ports                           both    0           balanced trees, or no shift path
====================================  ======  ==========  ==========================================

In shift no scan flop takes its D pin, so the functional ports of a lane carry
no hold path in mode ``scan``. The block's own ports count, at the top alone,
from the mean over the top's registers, which on ``ring_clk`` and ``scan_clk``
lies 30 to 117 ps from the mean over every register of the block. A budget at
those ports shifts both views alike, so the flat timing must take the block's
port reference from the same registers as the top. Hold across the boundary is
checked by the flat timing of both levels.

In mode ``func`` the block's chain ports keep the 7.5 ns bound of the Port
budgets with no hold check, and the chains are held to the 2.5 ns scan budget
in mode ``scan``.

Resets
------

``core_rst_n``, ``tx_rst_n`` and ``ring_rst_n`` enter on the west edge, are
synchronized once by ``rtmr_reset_sync`` next to their pins, and reach the top's
logic and every lane as synchronous resets through pipelines of equal depth
(two stages in the top and the lane's input register), so all eight lanes leave
reset on the same edge. ``core_rst_n`` also reaches a second synchronizer on
``ring_clk``, which holds the ring side of the status handshake in reset with
the core domain. Each lane synchronizes its own ``rx_rst_n``. The raw
resets reach only the synchronizers, and every other flop has a synchronous
reset because no ASAP7 scan flop has an asynchronous one. The release timing
seen at the ports is given in the *Interface* document.

Configuration that a domain copies from the ring is taken again at every
release of that domain's reset (DR-09). The aligner and descrambler stay idle,
and the core forms no link, until it is taken.

=======  =====================================================================
reset    effect when asserted alone, with the other domains running
=======  =====================================================================
rx       The lane's aligner, descrambler, parser and receive write side
         reset, and its receive buffer empties. The lane counts as idle and
         its link re-forms without it unless an EIOS came first. When the
         reset ends the lane takes its configuration, locks on an EIEOS,
         wakes and rejoins its link.
core     Every receive buffer read side, the deskew, crossbar, trackers and
         every transmit buffer write side reset. Both buffers of every lane
         empty. The receive sides keep lock and their words are dropped. The
         transmit read sides stop once they see their write sides closed.
         ``mgmt_`` outputs and ``LINK_STATUS_n`` read 0. After the release the
         link map is taken again and every link re-forms.
tx       Transmit read sides, scramblers, serializers and ``top_skp_group``
         reset. ``tx_idle`` is high and ``tx_data`` is 0. Every transmit buffer
         empties. Receive, deskew and trackers run on and words for the
         transmit lanes are dropped. The core side holds every link in its
         re-form until the release, and then every link re-forms.
ring     Every ring register returns to its reset value and frames in the
         ring are lost. The other domains keep the values they took and run
         on. They take the reset values at their own next release, or a new
         value when a register is written.
=======  =====================================================================

No port accepts a transfer while the logic behind it is in reset.

Receive PHY contract
--------------------

In electrical idle the PHY stops the recovered clock and holds ``rx_rst_n_N``
low. It keeps the clock running for at least 16 ``rx_clk`` cycles after the
last bit of an EIOS, and asserts the reset no earlier than that. After it
restarts the clock, it holds the reset low for at least 16 cycles. The 16
cycles cover the receive chain (10 cycles to the elastic write) and the
synchronizer and read on the core side, so the EIOS reaches the tracker before
the reset clears the buffer (DR-11).

Modes
-----

There are two modes, named ``func`` and ``scan`` in every SDC and
configuration. In ``func``, ``scan_mode`` and ``scan_en`` are held at 0 by case
analysis. In ``scan`` (shift), both are held at 1 and ``scan_clk`` is the only
clock. Capture is not a signed-off mode. The sign-off SDC holds ``scan_en`` and
``scan_mode`` by case analysis, and the flow's SDC leaves them free so that
shift paths get hold repair. In mode ``scan`` every functional port also has a
delay on ``scan_clk`` within the 2.5 ns scan budget, and scan-mode crossings
are listed on their own. The reset pins are the exception: in both modes they
reach only reset synchronizers, so they are bounded as asynchronous inputs
(700 ps, no hold check) and the tester holds them during shift.

The tester holds the clocks of the other mode still: the functional clocks in
``scan`` and ``scan_clk`` in ``func``, each by case analysis at the top. The
root muxes would stop them anyway, but the lane's timing view hides its muxes.
That view carries both modes: the arcs of its functional view, written with
``scan_mode`` at 0, and the arcs on ``scan_clk`` of its shift view, written with
``scan_mode`` and ``scan_en`` at 1 and the scan flops' D checks disabled, since
the view writer drops the false path to those pins. The top's shift timing so
reaches the lanes' chain ends, and its functional timing stays as before. The
block's own Liberty views are merged from its two modes in the same way.

Timing exceptions inside one clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four exceptions remove a check on paths that can start and end on one clock.
Each rests on the structure and the case analysis of its mode.

================================  ======  ==============================================
exception                         mode    reason
================================  ======  ==============================================
no hold check into the SI pins    func    ``scan_en`` is held at 0, and the scan flop's
                                          next state with SE at 0 does not depend on SI
                                          (its Liberty function), so no SI value is taken
no hold check into the first      scan    the first stages are plain flops off the chains;
stage of a synchronizer                   their only load is the second stage, which takes
                                          SI in shift, so a first stage's value is never
                                          shifted out
no hold check from a register     scan    the reset synchronizers are off the chains, and
into a reset synchronizer's               in shift their state reaches no chain, so only the
clear                                     release through their own stages matters
no path into the D pins of the    scan    ``scan_en`` is held at 1, and the scan flop's
scan flops, lane and top                  next state with SE at 1 does not depend on D
================================  ======  ==============================================

The testbench does not reach these paths, since no functional run enters
shift. The equivalence check, which compares the netlists with ``scan_en`` and
``scan_mode`` at 0, covers the first row, and the scan shift simulation
(``tests/scan``) covers the shift paths that keep their checks.

Floorplan
---------

The block is a 2.5:1 rectangle, estimated at 405 um by 162 um. The eight lanes stand
in a row along the south edge in lane order, lane 0 at the west, all in
orientation R0, with 4 um channels that carry no rows and get placement
blockages. The north band, about 24 um high, is set by the SRAM's 16.8 um
height and its halo. Each lane's SRAM and deskew sit above that lane, the
crossbar spreads along the band, and the SKP register and the trunk roots sit
at its centre.

The lanes stand 2.16 um (eight rows) above the south edge. Under each lane
that margin carries five rows for the port buffers, from one row above the die
edge up to two rows below the lane. The two rows against the lane stay empty,
because the grid's M5 straps end about 0.55 um short of the lane and could not
feed their rails. Every PHY port meets a buffer (``BUFx2_ASAP7_75t_L``, and
``BUFx4_ASAP7_75t_L`` on ``rx_clk_N``) at the nearest free place to its lane
pin, so the port, the buffer and the lane pin lie within a few um of each
other. The margin rows end at the lane's edges, so the channels stay without
rows. Each margin row has a tap at both ends and in the middle, and a soft
placement blockage keeps every other cell out of the margin. After placement,
every other port but a clock that still meets a lane pin or a logic cell (the
chain ends on the west edge, ``ring_in_frame``, the reset pins, ``scan_en`` and
``scan_mode``) gets a ``BUFx2_ASAP7_75t_L`` at its pin. The clock pins meet
the trunk and tree buffers.

==============================================  ==================================================
pins                                            edge
==============================================  ==================================================
``rx_*_N``, ``tx_data_N``, ``tx_idle_N``        block south edge, under lane N over its PHY macro
``core_clk``, ``tx_clk``                        block north edge, centre
resets, ``ring_*``, ``mgmt_*``, ``scan_*``      block west edge
lane ``rx_*``, ``tx_data``, ``tx_idle``         lane south edge
lane ``core_*``, ``skp_*``, clocks, resets,     lane north edge
``scan_*``
lane ``ring_in_*`` and ``ring_out_*``           lane west and east edges, chained across the
                                                channel
==============================================  ==================================================

Lanes route M1 to M5 and the top M1 to M7. M8 and M9 carry power. The
crossbar's 368 source wires run east and west on M6 over the north part of the
lanes, with M7 taps up into the band and repeaters in the band near lanes 3
and 4. The band's own M6 straps are kept sparse for them.

Utilization
~~~~~~~~~~~

The partition target of 58% is the routed lane's utilization (cells, taps,
tree and repair buffers over the core, fill aside), measured by the project's
floorplan script. The first plan expected taps, shift hold buffers, the clock
tree and fanout repair to add 7 to 10 points after synthesis, and sized for
about 50 to 52% of the synthesized cells with scan (DR-14). The factor is now
taken from the measured growth. An outline sized for 52.8% of the synthesized cells with scan
routed at 58.2%. The flow then stopped adding cells that the lane does not
need (trial buffers of placement, a scan enable tree at fanout 24, hold repair
20 ps past the check), and the same outline routed at 56.75%. The floorplan
therefore sizes for ``0.528 x 58 / 56.75 = 54.0%``, which routes at the 58%
target. The lane is then 47.79 um by 141.48 um (6,761 um2, within its
7,000 um2 die-area goal). The first estimates and the planned sizes corrected
from synthesis (release 1.2) are:

==============================  ==================================  ======================================
quantity                        first estimate                      corrected (release 1.2)
==============================  ==================================  ======================================
lane cells                      22,000                              20,780 at ``ELASTIC_DEPTH`` 48
lane registers                                                      5,630
lane cell area before scan                                          3,079 um2
lane cell area with scan        3,300 um2
lane outline at 52%             ``3,300 / 0.52 = 6,350`` um2,       47.79 um by 141.48 um at 54.0%
                                about 46 um by 138 um               (above)
top cells of its own            14,000                              17,346 (lanes and SRAMs aside;
                                                                    17,338 before the tracker's
                                                                    reset fix)
top registers                                                       4,097
block                           ``8 x 46 + 7 x 4 = 396`` um of      423.36 um by 169.29 um
                                lanes, about 405 um by 162 um
==============================  ==================================  ======================================

The top comes out about a quarter over its estimate because of its registers.
The kit's plain flop (``DFFHQNx1_ASAP7_75t_R``) has only an inverted output,
and synthesis keeps every register's polarity for equivalence and scan, so
each register takes an inverter. The top's 4,097 registers bring 4,031
``INVx1_ASAP7_75t_R`` cells (23% of its cells). Without them the top has about
13,300 cells, near the estimate. The lane has the same inverters (5,366 of its
cells) and still stays under 22,000 at the largest depth that the plan allows.

Power grid
~~~~~~~~~~

The static IR drop of 3% per rail is shared as 1% in the lane and 2% in the
top, because the two drops add. At the typical supply of 0.70 V these are 7 mV
and 14 mV. The top's share is measured from its M9 supply pins, which the chip
grid feeds along their whole length.

The lane grid is M1 and M2 rails with M5 straps at a 5.4 um pitch, and its
supply pins are those straps. The top adds M5 straps in the band, ties the
SRAMs' M4 supply pins, and lays an M8 and M9 mesh. The top injects current into
a lane only where an M8 row drops onto its M5 pins. The drop along the lane's M5
between two drops grows with the square of the M8 pitch. It is about 1.8% at
50 um and 0.45% at 25 um, so the M8 pitch over the lanes is at most 25 um
(DR-15), and the lane's own IR run is fed at these drop points.

The currents come from full-load power at 0.70 V. Each SRAM is counted at
2 mW, and the sign-off check adds this to the SRAM's own Liberty power
(4.65 mW), so the grid is sized for 6.65 mW an SRAM.

==========================  ==========  =======  ==================================
load                        power       current  area
==========================  ==========  =======  ==================================
lane, each (routed)         13.8 mW     19.8 mA  48.4 um by 143.4 um
top's own cells             11.2 mW     16.0 mA  the band, 424 um by 23 um
SRAM, each, as checked      6.65 mW     9.5 mA   6.1 um by 16.8 um
==========================  ==========  =======  ==================================

M8 and M9 have a sheet resistance of about 0.34 and 0.36 ohm a square (8.4 and
8.9 ohm/um at their 40 nm minimum width), and 0.4 is used below as a bound.

M8 runs east and west in VDD and VSS rows 2.6 um apart. Over the lanes the rows
lie 6.0 um (VSS) and 8.6 um (VDD) above each lane's lower edge and every 10.8 um
from there, 13 rows a net. Every other row is a row of the former 21.6 um pitch,
so the lane's feed points stay valid, and the lane's drop between drops falls
to about a quarter of the 21.6 um figure. Each row is 0.544 um wide. The width
is bound by the via stack from M5 to M8, whose M6 pad is as tall as the row. M6
may be at most 640 nm tall (M6.W.2) and no even multiple of its 32 nm minimum
width (M6.W.3). A row of 0.544 um (17 times 32 nm) leaves a pad of 0.534 um,
within both rules with room for the enclosure. Over the band,
two more pairs cross the SRAMs a quarter and three quarters up, so that each
SRAM strap meets two rows of each net.

The IR check does not spread a lane's current over the lane. It takes the
whole current in at the middle of each of the lane's M5 supply pins, nine a
net, 71.55 um up the lane. At 13.8 mW each pin then carries 2.19 mA from the
M8 rows next to the middle, through the pin itself (0.12 um wide, so 3.86 ohm/um
at 0.463 ohm a square) and a stack of 4.0 ohm (seven cuts on each of V5, V6
and V7, at 11.8, 8.2 and 8.2 ohm a cut). With rows every 10.8 um only, the
nearest VSS row lies 0.51 um from the middle and the nearest VDD row 1.61 um,
and the next row of each net about 10 um away, so each pin has one path of
about 6.0 ohm (VSS) and 10.2 ohm (VDD), or 13 and 22 mV before M8. The VDD
path alone is over the top's 14 mV, and the VSS path leaves 1 mV for the rest.

Two more pairs therefore close in on the pair at the lane's middle, one pair
below it and one above. Their rows are 0.544 um wide with 1.1 um gaps, because
M8.S.8 asks for 1.0 um next to any M8 edge longer than 1 um. Around the middle
the rows then run VSS, VDD, VSS, VDD, VSS, VDD at 67.51, 69.16, 70.8, 73.4,
75.04 and 76.69 um up the lane. Each net has rows on both sides of the middle.

=====  ===========================================  ==========  ===========
net    rows from the middle (nearest cut)           path        drop at
                                                                2.19 mA
=====  ===========================================  ==========  ===========
VDD    1.61 and 4.9 um above, 2.15 um below          4.5 ohm     9.9 mV
VSS    0.51 um below, 3.25 um above, 3.8 um below    3.6 ohm     7.8 mV
=====  ===========================================  ==========  ===========

That leaves about 4 mV for M8 and V8, which the M9 pitch below provides. The
crossbar's wires run over the north part of the lanes, so the added stacks at
the middle take no M6 track that they need.

M9 runs north and south in VDD and VSS pairs, 1.6 um wide and 1.0 um apart, at
a quarter of the lane pitch (13.068 um). One pair stands over the middle of
each SRAM, three more between it and the next, and one more at the east edge of
the core. An M8 row then carries current at most 6.53 um to the nearest M9 of
its net. With the current spread over a lane at
``19.8 mA / (48.4 um x 143.4 um) = 2.85 uA/um2``, and each M8 row collecting it
from a strip of its own pitch, the worst drop along M8 would be

``2.85 uA/um2 x 10.8 um x (13.068 um)^2 x 0.4 ohm / (8 x 0.544 um) = 0.48 mV``.

The IR check puts the lane's current onto the few rows at the middle instead,
about 2.2 mA a pin into rows whose M9 lies up to 6.5 um away. At half the lane
pitch the VDD row at the middle carried 2.3 mA over 3.7 um of M8 to its M9
(2.7 ohm, 6.2 mV), which the quarter pitch halves.

Each crossing of a lane's M5 pin and an M8 row is a stack of seven cuts on each
of V5, V6 and V7, about 4 ohm in all. A lane has 135 such stacks a net, so with
the current spread over the lane each carries 0.15 mA and adds 0.6 mV. The V6
cuts stand at a 0.08 um pitch, because the kit's rules ask for 45 nm between V6
cuts (V6.S.1 to V6.S.3) where the technology LEF allows 34 nm. V8 cuts stand at 0.114 um, 70 to a crossing of M8
and M9.

Each SRAM has its own M5 straps, 0.12 um wide at a 0.54 um pitch across its M4
supply rails, ten or eleven a net. Each strap meets both M8 rows of its net, so
every SRAM reaches M8 at 20 points on VDD and 22 on VSS, right under its own M9
pair. At 9.5 mA a stack carries under 0.5 mA (2 mV), and no M4 rail lies more
than 4.7 um of strap from a row. The band's own cells reach M8 over M5 straps at
a sixth of the lane pitch (8.712 um), placed so that they pass beside every
SRAM and its 1 um halo. A strap cut by an SRAM would leave a stub in the rows
above the SRAM, and the grid generator would join the stubs with short M8
pieces that break the M8 spacing rules.

The grid stage estimates the drop of the mesh under the lanes and SRAMs alone
at the powers above, fed along the M9 pins, with the kit's sheet and cut
resistances and each lane's current put in at the middle of its pins as the IR
check does (``scripts/grid_drop.tcl``). It stops above 2%. The block's supply
pins are its M9 straps, 33 a net, and the chip grid feeds the block only
through them, from above. Its own drop along them is outside this budget. The
whole block draws ``8 x 19.8 + 16.0 + 8 x 9.5 = 250`` mA over 71,860 um2, or
3.5 uA/um2, so if the chip grid meets each M9 pin every 50 um, its drop along
the pin is
``3.5 uA/um2 x 13.068 um x (50 um)^2 x 0.4 ohm / (8 x 1.6 um) = 3.6 mV``.

Cells are LVT by default. SLVT is used only where a path needs it, at most 25%
of cells, because SLVT leakage counts against the idle budget (standard-cell
power with every link in electrical idle at most 15% of full load).

Scan
----

Every functional flop becomes ``SDFHx*`` after the floorplan. There are 36
chains: ``4N`` to ``4N + 3`` in lane N and 32 to 35 in the top. Chains stay inside
one lane or the top, are stitched by location after global placement, and hold
at most about 1,500 flops (about 1,250 per lane chain, estimated). Reset
synchronizers and the first stages of other synchronizers are not on chains.
Clock gates are forced open by their test enable. Where a chain passes from one
clock tree to another, a lockup latch is placed.
