Transmit headroom after a start
===============================

The specification's section *Transmit elastic buffer and clock offset* counted the headroom of
each depth from the high mark (``5D/8 - 2``) and gave depth 16 one word. The same section says
that reading begins with the fill 3 to 5 words above the low mark, which at depth 16 is 9 to 11,
above the high mark of 8. Right after a start the headroom is therefore
``(D - 3) - (D/2 + 3) - 3 = D/2 - 9`` words, none at depths 16 and 18, until the SKP ordered sets
have taken the fill down one word each. A simulation with words written at the top's pace,
4,550 ppm fast against ``tx_clk`` and a SKP ordered set every 17 to 24 blocks, lost word 2 of a
TS2 block at depth 16, 110 ns after a start whose fill was 10. That run is not part of the
repository. The built depth 48 starts at 25 to 27 words, below its high mark of 28, and is not
affected.

The section now gives the start headroom and its figures for depths 16 to 48, and the sentences
on how many gaps depths 16 and 18 ride through hold once the fill is down to the high mark. No
RTL changed.

Unit testbench figures
----------------------

``tests/unit/lane_tx_chain_tb.sv`` was built with the simulator's Verilator front end from the
lane's RTL at commit 2350c93, with ``RESETS=0`` and ``BLOCKS`` of 300 to 400, in a copy with a
monitor added that records ``read_fill`` of lane 0's elastic buffer at the first word read after
the start, and its highest value before the first SKP ordered set is read. The copy is not part
of the repository. The first gap is the time from the start to the first SKP ordered set read, in
blocks of 4.0625 ns, and the bench draws each SKP ordered set's length from 8 to 24 symbols:

=====  ===========  ==============  =================  ==============  ========================
depth  low / high   fill at start   first gap, blocks  highest fill    word lost before the
       mark                                            in first gap    first SKP at 5,000 ppm
=====  ===========  ==============  =================  ==============  ========================
16     6 / 8        10              30 / 43 / 80       11 / 12 / 12    no
18     7 / 9        11              30 / 43 / 80       12 / 13 / 13    no
20     8 / 10       12              30 / 43 / 80       13 / 14 / 14    no
=====  ===========  ==============  =================  ==============  ========================

The start fill did not change with ten start phases from 0 to 900 ps at depth 16 and 4,550 ppm.
The bench's writer paces its words evenly, so it does not reach the bound that the section
states. Words were lost later in the runs with the longest gaps, at depth 16 with a SKP ordered
set every 60 or 75 blocks and at depths 18 and 20 every 75, where one SKP ordered set takes off
one word while the fill drifts by one and a half. The bench in its tree form, with ``RESETS=0``
and ``BLOCKS=3000``, passed at depths 16 to 24 at 4,000, 4,550 and 5,000 ppm with a SKP ordered
set every 17, 24 and 38 blocks, and at -5,000 ppm except at depth 16 with one every 38, where the
lanes stopped once on near empty, the low side that binds at depth 16 once the fill is down. At
6,000 ppm with one every 38 blocks every depth lost words.

What failed or was not checked
------------------------------

- The unit testbench fails as committed, at depth 32 and 48 alike: after its mid-traffic
  transmit reset it writes the new segment at once, while the write side is still open, so the
  first words are discarded with the pointers and every later block is checked out of step
  (6,253 errors at depth 32). With a wait of 10 core cycles after the reset, in another copy, it
  passes at both depths with 3,304 blocks. The testbench in the tree is not changed here.
- The loss in the first gap at depth 16 was not reproduced in the project's own testbenches.
- No depth other than 48 is laid out or signed off.
