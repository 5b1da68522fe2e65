Interface
=========

This page defines what is seen at the ports and registers of ``rtmr_top``
and of the lane partition ``rtmr_lane``. The functions behind them, and the
protocol rules that decide their values, are given in the *Specification*.

Bit and symbol order
--------------------

Bit 0 of every 32-bit word on ``rx_data_N`` and ``tx_data_N`` is the earliest
bit on the wire. A 130-bit block is a 2-bit sync header followed by 16
symbols, each sent least significant bit first. The sync header is written
with its first bit in bit 0: ``2'b10`` (first bit 0, second bit 1) marks a
data block and ``2'b01`` an ordered set block. Any other header is invalid.
Within a lane word, payload word ``j`` of a block holds symbols ``4j`` to
``4j+3``, symbol ``4j`` in bits 7:0.

Ordered sets
------------

Ordered set blocks are recognized by symbol 0, after polarity correction.

========  ==========================================  ===========  ===========================
kind      symbols                                     length       scrambled
========  ==========================================  ===========  ===========================
SKP       ``AA`` repeated, ``E1``, three more         8 to 24      no, LFSR held
EIEOS     0-3 ``00``, 4-7 ``FF``, 8-11 ``00``,        16           no, LFSR reseeded after
          12-15 ``FF``
EIOS      every symbol ``66``                         16           no, LFSR advances
TS1       symbol 0 ``1E``                             16           symbols 1 to 15
TS2       symbol 0 ``2D``                             16           symbols 1 to 15
other     any other symbol 0                          16           no, LFSR advances
========  ==========================================  ===========  ===========================

A SKP ordered set is 8, 12, 16, 20 or 24 symbols long, so ``E1`` always
stands in symbol 0 of the last 32-bit word. Data blocks are scrambled in
every symbol and advance the LFSR. A block with an invalid sync header is
handled as a data block.

Scrambler
---------

The LFSR is the 23-bit generator x^23 + x^21 + x^16 + x^8 + x^5 + x^2 + 1 of
the 128b/130b code, in Galois form. For each bit, the key bit is ``s[22]``,
and the next state is ``{s[21:0], 1'b0} ^ (s[22] ? 23'h210125 : 23'h0)``. A
scrambled bit is the data bit XOR the key bit. The LFSR advances eight bits
per symbol, never over sync headers. It is loaded with the seed of the
logical lane number modulo 8 (``rtmr_pkg::SEED``) at reset and after the
last symbol of every EIEOS.

The receive descrambler uses the lane's own ``LANE_NUMBER``. The transmit
scrambler uses ``core_tx_lane``, the logical lane number of the receive lane
that the crossbar selects, and is also loaded at every start of the transmit
read side.

Lane word
---------

=========  ======  ===================================================
bits       name    meaning
=========  ======  ===================================================
31:0       data    descrambled payload, symbol 0 of the word in 7:0
33:32      sync    sync header of the block, as received
34         start   first word of a block
35         valid   word holds data; every other field is ignored when 0
38:36      kind    0 data, 1 SKP, 2 EIEOS, 3 EIOS, 4 TS1, 5 TS2, 6 other
41:39      index   word number within its block, 0 to 5
45:42      error   0 invalid sync header, 1 block lock lost before this
                   word, 2 malformed ordered set, 3 elastic overflow
=========  ======  ===================================================

The start flag is set exactly when the index is 0. On ``core_rx_word`` every
word of a block carries the same sync, kind and error bit 0 and 2. Error bit 1
and bit 3 are set on one word only, the first word delivered after the event.
On ``core_tx_word`` the top can also set error bit 2 on the first word of a SKP
ordered set, when a member of the link carries a malformed SKP or a start with
an invalid header in the same read. Kind 7 is not used.

Timing reference
----------------

Every port budget counts from the mean arrival of the port's clock at that
interface's port registers, not from the clock pin. The transmit PHY and the
management receiver are matched to the 595 ps insertion of ``tx_clk`` and
``core_clk``. The budgets themselves are derived in the *Specification*,
section Port budgets.

Resets
------

A reset of ``core_rst_n``, ``tx_rst_n`` or ``ring_rst_n`` is asserted
asynchronously at its synchronizer and then passes three pipeline stages (two
in the top and the lane's input register), so the logic of that domain, in the
top and in every lane, first acts in reset on the 4th rising edge of its clock
after the pin falls. The release passes the two-stage synchronizer and the same
three stages, so the logic first acts out of reset on the 6th rising edge of its
clock after the pin rises. In silicon it can be one edge later, when the
synchronizer's first stage resolves late. The lane synchronizes ``rx_rst_n`` on
its own.

No port accepts a transfer while the logic behind it is in reset. Outputs hold
their reset values in that time: ``tx_idle`` is 1, ``tx_data`` is 0, every
``mgmt_`` output is 0 and ``ring_out_frame`` is 0. Each domain takes its
configuration from the ring again at every release of its reset. What a reset
of one domain alone does to the others is given in the *Specification*,
section Resets.

Top ports
---------

``N`` is the lane, 0 to 7.

===========================  =====  ===========  ===========================================
port                         dir    clock        meaning
===========================  =====  ===========  ===========================================
``rx_clk_N``                 in                  recovered receive clock of lane N
``rx_rst_n_N``               in     async        receive reset, low in electrical idle
``rx_data_N[31:0]``          in     rx_clk_N     raw receive bits
``tx_data_N[31:0]``          out    tx_clk       transmit bits
``tx_idle_N``                out    tx_clk       transmitter in electrical idle
``tx_clk``                   in                  transmit clock
``tx_rst_n``                 in     async        transmit reset
``core_clk``                 in                  core clock
``core_rst_n``               in     async        core reset
``mgmt_link_idle[7:0]``      out    core_clk     link that starts at lane n is idle
``mgmt_link_training[7:0]``  out    core_clk     link n is training
``mgmt_link_rate[23:0]``     out    core_clk     3 bits per link, data rate identifier
``mgmt_eq_phase[15:0]``      out    core_clk     2 bits per link, equalization phase
``mgmt_lane_lock[7:0]``      out    core_clk     block lock of receive lane n
``mgmt_skew_error[7:0]``     out    core_clk     link n exceeded the tolerated skew
``ring_clk``                 in                  ring clock
``ring_rst_n``               in     async        ring reset
``ring_in_data[7:0]``        in     ring_clk     ring entry
``ring_in_frame``            in     ring_clk     ring entry frame marker
``ring_out_data[7:0]``       out    ring_clk     ring exit
``ring_out_frame``           out    ring_clk     ring exit frame marker
``scan_clk``                 in                  scan shift clock
``scan_en``                  in     scan_clk     shift enable
``scan_mode``                in     static       selects ``scan_clk`` on every tree
``scan_in[35:0]``            in     scan_clk     chains 4N to 4N+3 in lane N, 32 to 35 in the top
``scan_out[35:0]``           out    scan_clk     chain outputs
===========================  =====  ===========  ===========================================

Receive
~~~~~~~

``rx_data_N`` is sampled on every rising edge of ``rx_clk_N`` while the lane's
receive reset is released. There is no valid qualifier. The receive PHY must
keep the contract of the *Specification*, section Receive PHY contract. It
runs the clock for at least 16 cycles after the last bit of an EIOS before it
asserts the reset or stops the clock, and holds the reset for at least 16
cycles after it restarts the clock. After the release the lane takes its
configuration and starts the block search within 100 ``rx_clk`` cycles. An
EIEOS that begins 100 or more cycles after the release is always used for block
lock. An earlier one can be missed.

Transmit
~~~~~~~~

While a transmit lane runs, ``tx_idle_N`` is 0 and ``tx_data_N`` carries blocks
back to back, 32 bits per ``tx_clk`` cycle. The first bit after a start is in
bit 0 of the first word with ``tx_idle_N`` low. When the lane stops after the
last word of an EIOS, the bits after the EIOS in that word are 0 and
``tx_idle_N`` rises with the next word. A stop on ``skp_stop`` or on an empty
buffer cuts the block in progress after the current payload word, and the rest
of that ``tx_data_N`` word is 0. While ``tx_idle_N`` is 1, ``tx_data_N`` is 0.

The transmitted bits equal the received bits of the selected receive lane,
except that each SKP ordered set can be one ``AA`` word longer or shorter, the
TS1 and TS2 retimer fields are rewritten, and the blocks before the first
alignment point of a link are not sent. After a re-form the bits are exact from
the first alignment point when it follows an EIEOS, and otherwise from the next
EIEOS.

Management
~~~~~~~~~~

Every ``mgmt_`` output is a register on ``core_clk`` in the top. Bit ``n`` (or
field ``n``) of the link outputs belongs to the link whose first receive lane
is ``n`` and reads 0 when no formed link starts at lane ``n``.

===========================  ============================================================
output                       value for link n
===========================  ============================================================
``mgmt_link_idle``           the link's source lane is idle
``mgmt_link_training``       the link is training, set by a TS1 or TS2 and by idle entry,
                             cleared by a data block that directly follows an SDS
``mgmt_link_rate``           bits ``3n+2:3n``, rate code 1 (2.5 GT/s) to 5 (32 GT/s), taken
                             at an EIOS after a TS with the speed change bit set, 0 before
``mgmt_eq_phase``            bits ``2n+1:2n``, symbol 6 bits 1:0 of the last TS1
``mgmt_lane_lock``           block lock of receive lane n, synchronized, whatever the map
``mgmt_skew_error``          high from a skew error until the link next aligns
===========================  ============================================================

The source lane and the rules are given in the *Specification*, section
Tracker outputs.

Ring and scan
~~~~~~~~~~~~~

The ring ports are described under `Register ring`_. In the RTL the scan ports
are not connected and ``scan_out`` is driven 0. The chains are inserted in the
layout. In mode ``scan`` with ``scan_en`` high, each chain shifts one bit per
rising edge of ``scan_clk`` from ``scan_in`` to ``scan_out``.

Lane ports
----------

Every lane port is registered inside the lane next to its pin.

======================  ===  =========  ===================================================
port                    dir  clock      meaning
======================  ===  =========  ===================================================
``rx_clk``              in              receive clock
``rx_rst_n``            in   async      receive reset
``rx_data[31:0]``       in   rx_clk     raw receive bits
``tx_data[31:0]``       out  tx_clk     transmit bits
``tx_idle``             out  tx_clk     transmitter in electrical idle
``core_clk``            in              core clock from the top's tap
``core_rst_n``          in   core_clk   synchronized core reset, synchronous
``core_rx_word[45:0]``  out  core_clk   elastic read register: received lane word
``core_rx_lane[3:0]``   out  core_clk   configured logical lane number
``core_rx_idle``        out  core_clk   receive reset asserted (synchronized)
``core_wake``           out  core_clk   receive activity, from ungated core logic
``core_tx_word[45:0]``  in   core_clk   lane word for the transmit elastic buffer
``core_tx_lane[3:0]``   in   core_clk   logical lane number of the selected receive lane
``core_link_idle``      in   core_clk   the tracker declares this lane's link idle
``core_training``       in   core_clk   the tracker reports training on this lane's link
``tx_clk``              in              transmit clock from the top's tap
``tx_rst_n``            in   tx_clk     synchronized transmit reset, synchronous
``skp_fill[2:0]``       out  tx_clk     0 above high mark, 1 below low mark, 2 near empty
``skp_add``             in   tx_clk     add one SKP word at the next SKP
``skp_drop``            in   tx_clk     drop one SKP word at the next SKP
``skp_start``           in   tx_clk     one-cycle start of the read side and serializer
``skp_stop``            in   tx_clk     one-cycle stop of the read side and serializer
``skp_gate_en``         in   tx_clk     transmit root gate enable
``ring_clk``            in              ring clock
``ring_rst_n``          in   ring_clk   synchronized ring reset, synchronous
``ring_in_data[7:0]``   in   ring_clk   ring from the previous station
``ring_in_frame``       in   ring_clk
``ring_out_data[7:0]``  out  ring_clk   ring to the next station
``ring_out_frame``      out  ring_clk
``scan_clk``            in
``scan_en``             in
``scan_mode``           in
``scan_in[3:0]``        in   scan_clk
``scan_out[3:0]``       out  scan_clk
======================  ===  =========  ===================================================

Core side
~~~~~~~~~

``core_rx_word`` has the valid bit set in exactly the cycles in which a word
was read from the receive buffer. The lane reads whenever the buffer holds a
word and its read side runs. ``core_rx_lane`` is ``LANE_NUMBER`` as taken by the
core domain. ``core_rx_idle`` is the receive reset synchronized into
``core_clk``. A reset synchronizer on ``core_clk`` takes ``rx_rst_n``, asserts
at once, even while the receive clock is stopped, and releases on the second
``core_clk`` edge after ``rx_rst_n`` rises, and a two-flop synchronizer and the
output register follow it. ``core_rx_idle`` therefore rises on the third
``core_clk`` edge after ``rx_rst_n`` falls, and falls on the fifth after it
rises. In silicon either can be one edge later.

``core_wake`` is high while the lane's ungated core logic sees words written
into the receive buffer. The write activity is stretched to 4 ``rx_clk`` cycles
after each word and passes a two-flop synchronizer, so ``core_wake`` rises
within 4 core cycles of the first word written and falls within 8 ns of the
last. It is low while the synchronized receive reset is seen, and it does not
stay high while the lane drains after an EIOS. When the lane's core gate is
closed and ``core_wake`` rises, the lane opens the gate and starts reading 4
core cycles after the rise. The first word read is on ``core_rx_word`` after
the fifth ``core_clk`` edge that follows the one that raises ``core_wake``. The
top opens its own branch for the lane on ``core_wake`` and keeps it open until
the lane's link is idle, ``core_wake`` is low, no word has reached the lane's
deskew for 7 cycles and no word is on its way from the lane's deskew read or
crossbar input to its output register, so ``core_tx_word`` never holds a valid
word while the branch is stopped. An idle
lane wakes in any cycle in which ``core_wake`` is high.

``core_tx_word`` is written into the transmit buffer when its valid bit is set.
The top writes the member lanes of a link in the same cycle. Words are ignored
while the transmit write side is closed, which is during the core reset and
from the time the write side sees the read side's reset until the buffer's
restart handshake opens it again (see the *Specification*, section Elastic
buffers).
``core_tx_lane`` seeds the transmit scrambler. The scrambler loads the seed
while the read side passes no word, so at every start, and after every EIEOS.
The lane samples ``core_tx_lane`` on ``core_clk`` and passes it to ``tx_clk``
through a two-flop synchronizer as plain binary, and takes a new number only
when two samples in a row agree. A load on one of the first five ``tx_clk``
edges after the ``core_clk`` edge at which the lane samples a new value of
``core_tx_lane`` takes the old or the new number, never a mix of the two, and
every later load takes the new one. Only edges on which the lane's transmit
root gate is open count. The transmit side reads error bit 2 of the first word
of a block and no other error bit. With bit 2 set, a SKP ordered set is sent
without an added or dropped word, and the read side does not stop after an
EIOS.

``core_link_idle`` is high when the lane's receive lane is idle and the receive
lane selected by its transmit lane is idle, or belongs to no formed link. The
lane's core gate is open while ``core_link_idle`` is low. It closes once
``core_link_idle`` is high and the lane has drained, which is in the fourth
cycle in a row in which the lane sees ``core_link_idle`` high, its receive
buffer empty, no receive activity and no valid word in its transmit input
register, with its receive read side started if the lane has woken. A rise of
``core_wake`` opens the gate, which then stays open until the lane has drained
again, whether ``core_link_idle`` falls or not. The gate is also open during
the core reset, for 4 cycles after the synchronized receive reset is first
seen, so that the receive read side clears, and while the transmit write side
is closed. ``core_tx_word`` carries no
valid word from the fourth cycle in which ``core_link_idle`` is high, so that no word
is held at the lane's input while its gate is closed. ``core_training`` is the
training state of the link that the lane's receive lane belongs to, and
enables automatic polarity detection.

SKP interface
~~~~~~~~~~~~~

``skp_fill`` is the lane's output port register, and ``skp_add``, ``skp_drop``,
``skp_start``, ``skp_stop`` and ``skp_gate_en`` feed its input port registers.
The fill is measured on the read side as the synchronized write pointer minus
the read pointer, with depth ``D``.

=======  ===================  ===================================================
bit      set when             use in the top
=======  ===================  ===================================================
0        fill > 5D/8 - 2      drop when any member is above and none below
1        fill < D/2 - 2       add when any member is below and none above, and
                              no start while any member is below
2        fill <= 2            stop every member of the running link
=======  ===================  ===================================================

``skp_add`` and ``skp_drop`` are levels, sampled in the cycle in which the read
side reads the first word of a SKP ordered set. An add repeats one ``AA`` word
when the SKP is shorter than 24 symbols, a drop removes one when it is longer
than 8, and both together do nothing. ``skp_start`` and ``skp_stop`` are
one-cycle pulses that the top sends to every member of a link on one edge. The
read side's states and the re-form that follows a stop are given in the
*Specification*, section Stop, start and re-forming.

A stop drains the buffer until the read side sees it empty, at most ``D + 2``
``tx_clk`` cycles after the edge that samples ``skp_stop`` high. Every word on
``core_tx_word`` at a ``core_clk`` edge 2 ns or more before that edge is sent
ahead of the stop or discarded, and every word on it ``D`` cycles or more after
that edge is kept. A word in between may be kept, because it can reach the
read side after the drain has found the buffer empty, so no word may be written
in that time. ``skp_start`` must not come before the drain is over, because a
start ends it and the words not yet discarded are then sent. The top sends it
at least 32 ``tx_clk`` cycles after ``skp_stop``, and only while no member
reports below the low mark. A member still draining at that time reads below
the low mark at every depth from 16 to 48, so the start waits for the end of
its drain. These cycles count only while the transmit root gate is open.

``skp_gate_en`` opens the transmit root gate. The lane also keeps the gate open
during the transmit reset and while its transmit read side is held by the
buffer's restart handshake, so that the read pointer takes its reset. When
every member of a stopped link is idle, the top sends the members one more
``skp_stop``, which empties their buffers, and then closes their gates. The
*Specification*, section Idle entry, exit and wake, gives the timing. The top
opens the gates again when a member's source lane wakes.

Register ring
-------------

The ring carries frames of four bytes, each with ``ring_in_frame`` high:
station address, command, data and status. The four bytes arrive on
consecutive ``ring_clk`` cycles. Frames can follow one another without a gap,
and the bytes are counted in fours from the first high cycle after a low one.
Every station delays each byte by a fixed number of ``ring_clk`` cycles and
subtracts one from the address byte as it passes. A station acts on a frame whose address byte
reads 0 on arrival. The command byte holds the write flag in bit 7 and the
register address in bits 6:0. On a read the station replaces the data byte with
the register value. The station that acts sets bit 0 of the status byte. A
frame that no station takes leaves with status bit 0 clear. Station 0 is the
top, stations 1 to 8 are lanes 0 to 7, in the order of the ring.

The ring runs from ``ring_in`` through station 0, the eight lanes in order and
the top's exit register to ``ring_out``. Station 0 takes one cycle, and each
lane takes two because its ring input and output are both port registers, so
every byte leaves exactly 18 ``ring_clk`` cycles after it entered. A frame addressed
to station ``k`` leaves with address byte ``k - 9`` modulo 256. The command
byte, the data byte of a write and status bits 7:1 pass unchanged.

A station acts on every register address. A read of an address that holds no
register returns 0x00. Writes to such an address, to a read-only register and
to bits that the tables do not name are ignored, and those bits read 0. A write
takes effect in the ring domain when the data byte passes the station and
reaches the domain that uses it within 100 ns. A status register returns a
copy synchronized into the ring domain, which can be up to 100 ns old.

After the ring reset is released, the ring takes a frame whose first byte is
sampled on the 6th rising edge or later, with ``ring_in_frame`` low in the
cycle before. Bytes of a frame that began earlier are discarded, and
``ring_out_frame`` stays low for them.

Top registers (station 0)
~~~~~~~~~~~~~~~~~~~~~~~~~

=========  ================  =====  ======  ===========================================
address    name              type   reset   meaning
=========  ================  =====  ======  ===========================================
0x00       LINK_START        rw     0x01    bit n set: receive lane n starts a link;
                                            bit 0 reads 1
0x01       LINK_REVERSE      rw     0x00    bit n: the link that starts at lane n is reversed
0x02-0x09  LINK_DEST_n       rw     n       bits 2:0, first transmit lane of the link
                                            that starts at receive lane n
0x0A       CONTROL           rw     0x01    bit 0 rewrite retimer fields
0x10-0x17  LINK_STATUS_n     ro             status of link n (table below)
=========  ================  =====  ======  ===========================================

Links are formed from ``LINK_START``, ``LINK_REVERSE`` and ``LINK_DEST_n`` as
given in the *Specification*, section Link forming. Any write of one of them
re-forms every link, even with the same value. ``LINK_REVERSE`` bits and
``LINK_DEST_n`` of lanes that start no link are kept and have no effect.

``LINK_STATUS_n`` holds the ``mgmt_`` values of link ``n`` and reads 0x00 when no
formed link starts at lane ``n``. Its reset value is 0x00. The ring side of the
status copy is held in reset with the core domain, so ``LINK_STATUS_n`` reads
0x00 from the second ``ring_clk`` edge after ``core_rst_n`` falls until the first
copy taken after the core domain's release.

=====  ==============  =========================================
bits   field           value
=====  ==============  =========================================
0      idle            ``mgmt_link_idle[n]``
1      training        ``mgmt_link_training[n]``
4:2    rate            ``mgmt_link_rate[3n+2:3n]``
6:5    equalization    ``mgmt_eq_phase[2n+1:2n]``
7      skew error      ``mgmt_skew_error[n]``
=====  ==============  =========================================

Lane registers (stations 1 to 8)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  ================  =====  ======  ===========================================
address    name              type   reset   meaning
=========  ================  =====  ======  ===========================================
0x00       LANE_NUMBER       rw     0x00    bits 3:0, logical lane number (scrambler seed)
0x01       POLARITY          rw     0x02    bit 0 invert, bit 1 automatic detection
0x08       LANE_STATUS       ro             bit 0 block lock, bit 1 inverted, bit 2 receive idle
0x09       ERROR_COUNT       rw     0x00    saturating count of invalid sync headers;
                                            any write clears it
=========  ================  =====  ======  ===========================================

While the receive reset is asserted, ``LANE_STATUS`` bit 0 reads 0 and bit 2
reads 1. The station sees ``rx_rst_n`` through a reset synchronizer and a
two-flop synchronizer on ``ring_clk``, so both follow the reset by up to two
``ring_clk`` cycles. After the release, a read whose data byte the station
takes on the fourth ``ring_clk`` edge after ``rx_rst_n`` rises, or earlier,
still reads the reset values, and one taken on the fifth edge or later reads
the lane; in silicon the release can be seen one edge later. A lane's station
takes the data byte on the edge after the one that samples it at its
``ring_in_data``. Bit 1 is the applied inversion, which is
``POLARITY`` bit 0 exclusive-or the flip found by automatic detection. Bit 2 is
the lane's receive reset. ``ERROR_COUNT`` counts every invalid sync header
while the lane holds block lock, stops at 0xFF, and keeps its value through a
receive reset. The receive domain keeps a 4-bit Gray count of the headers,
which ``ERROR_COUNT`` follows through a two-flop synchronizer without a further
``rx_clk`` edge, so a header counted just before the PHY stops the receive
clock still reaches ``ERROR_COUNT``, within four ``ring_clk`` cycles. A ring reset clears ``ERROR_COUNT`` and the receive
domain's count. ``LANE_NUMBER``
and ``POLARITY`` are taken by the receive domain at every release of its reset,
and ``LANE_NUMBER`` by the core domain at every release of the core reset. The
detected flip is cleared by a receive reset and by any write of ``POLARITY``.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one register,
buffer or control.

=================================  ==============================================================
case                               outcome
=================================  ==============================================================
ring write of the link map during  Every link re-forms with the new map. A write during a re-form
traffic                            starts it again with the latest map.
ring write of ``CONTROL`` during    Takes effect between blocks within 100 ns. A TS block is
traffic                            rewritten whole or not at all.
ring write of ``LANE_NUMBER``       Each side takes the new seed at its next load. The lane's bits
during traffic                     are exact again from the second EIEOS after the write.
ring write of ``POLARITY`` during   Applied within 100 ns, and the detected flip is cleared. The
traffic                            lane may lose lock and then locks again on the next EIEOS.
ring read and write of one         Frames act in ring order. A read after a write returns the
register                           written value.
``ERROR_COUNT`` write and an       The clear wins. Headers within 100 ns of the write may or may
invalid header                     not be counted.
``POLARITY`` write and a detected  The write wins and the detected flip is cleared.
flip
SKP add against drop               Members on both sides of the marks give neither. A lane that
                                   sees both set does neither.
SKP control changing during a SKP  Only the value in the cycle of the SKP's first word counts.
SKP add or drop and a malformed    No member changes that SKP. The control applies at the next
SKP on one member                  SKP.
SKP add or drop and an invalid     No member changes that SKP, and the link does not re-form.
header on one member's SKP start
receive reset after a malformed    Counts as a reset after an EIOS when no SKP, EIEOS, TS1 or TS2
EIOS                               start lies between them. The lane goes idle and the link does
                                   not re-form.
near empty from an idle member     Ignored. Only awake members stop a link or hold back a start.
wake during a closing gate         The wake wins. The gate stays open or opens again, and no word
                                   is lost.
idle entry and ``core_wake`` in     The wake wins and the lane stays awake.
one cycle
reset of one side of an elastic    Both pointers are held at zero, the read side shows no word,
buffer                             the write side accepts none and the words held are discarded.
                                   Both sides restart once both are out of reset, the write side
                                   first.
a word for a full deskew buffer    The word is written when the buffer is read or discarded in
                                   that cycle. Otherwise it is not written, and the link
                                   re-forms with the skew error.
stop and start in one cycle        The stop wins, and the top must send the start again.
skew error and an alignment in     The error wins and the link re-forms.
one read
two links claiming one transmit    The link with the lower first lane keeps it, and the other is
lane                               not formed.
ring frame while the ring is in    Not acted on and not forwarded. A frame partly inside the ring
reset                              when the reset is asserted is lost.
ring frame while another domain    The station answers. A write is kept and taken at that
of the station is in reset         domain's release. Status reads show that domain's reset values.
=================================  ==============================================================

Where no row applies, two requests touch different state and their order is
free.
