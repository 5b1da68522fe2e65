Lane hold budgets
=================

Each level closes hold against its own mean clock arrival. The flat timing of both levels
(``scripts/flat_timing.py``, ``make measure-flat``) times a path between partitions from the
launch register's arrival to the capture register's, so a hop holds only if the two sides'
minimum delays cover the difference between the partitions' mean arrivals. The core and transmit
trees are balanced across partitions. The ring and scan trees are not.

Before
------

The pending list named two flat misses, ``ring_clk`` hold -12.0 ps at FF at the lane-to-top
ring interface and ``scan_clk`` hold -41.1 ps at FF, both from an earlier top. On the stock build
of commit 4fa3a76, measured in this lane's build folder, the ring hops between partitions held
and one lane path missed::

    violation min -1.4 scan_in[2] u_lane0/u_rx_align.aligned_index[0]$_DFFE_PP_/SI
    violation min -0.6 scan_in[1] u_lane0/u_tx_elastic.memory[26][40]$_DFFE_PP_/SI
    violation min -1.0 ring_in_frame u_ring.framing$_SDFFE_PP1P_/D
    violation min -4.0 u_ring.ring_out_data[7]$_DFF_P_/QN ring_out_data[7]

The mean arrivals by partition, from the register arrivals of the same run:

==============  ======  ==============  =======
clock           corner  lanes           top
==============  ======  ==============  =======
``ring_clk``    SS      400 to 431 ps   467 ps
``ring_clk``    FF      237 to 255 ps   284 ps
``scan_clk``    SS      544 to 575 ps   433 ps
``scan_clk``    FF      328 to 347 ps   262 ps
==============  ======  ==============  =======

Cause
-----

The lane's chain ports and ring ports had minimum delays of 0 at the lane's own mean arrival. In
mode ``scan`` the block's tester budget counts from the mean over every register of the block,
which lies up to 23 ps from a lane's own mean at SS, and the top's timing view of the lane is
written in mode ``func``, where the chain ports carry no hold check, so neither level saw the
hold of ``scan_in`` into lane 0's chain. The ring hops between lanes held by 56 ps at FF, but only
because the wires and port buffers happened to cover the 31 ps between the ring registers of
lane 6 and lane 7.

Fix
---

The lane's budgets now hold past the lane's own mean (specification, Hold budgets): 20 ps on each
side of a ring hop, and 25 ps on ``scan_in`` and ``scan_out`` in mode ``scan``. The lane's
sign-off configuration binds both, and the flow's constraints repair them. In shift no scan flop
takes its D pin, so the lane's scan constraints drop the D pins of its scan flops as the top's
did (specification, Timing exceptions inside one clock).

A 45 ps budget on the block's ring inputs was tried and taken back. The flat timing reads the
top's constraints too, so a budget at the block's own ports shifts both views by the same amount
and cannot close the difference between them.

After
-----

The lane was rebuilt with these constraints (commit of this record, lane figures in
``lane_outline.rst``), the top was rebuilt on it from floorplan to a routed, filled layout in the
same build folder, and ``make measure-flat`` ran on both. Worst hold of each hop across a lane's
ports, flat, FF:

=================================  ==================  ==================
path                               before              after
=================================  ==================  ==================
top ring station to lane 0         +169.1 ps           +177.6 ps
lane to lane ring hops             +56.2 ps            +86.1 ps
lane 7 to the top's ring station   +275.8 ps           +280.9 ps
block ``scan_in`` to a lane chain  -1.4 ps (lane 0)    +33.5 ps (lane 0)
lane chain to block ``scan_out``   +67.4 ps (lane 0)   +45.5 ps (lane 0)
=================================  ==================  ==================

Flat hold, every path group, from ``flat_timing.py``:

======  ======  ==================  ==================
mode    corner  before              after
======  ======  ==================  ==================
func    SS      +50.7 ps            +19.8 ps
func    FF      -1.0 ps             -3.0 ps
scan    SS      +16.4 ps            +22.2 ps
scan    FF      -4.0 ps             +5.8 ps
======  ======  ==================  ==================

Every path between a lane and the top, or between lanes, now holds at SS and FF in both modes.
The -4.0 ps of mode ``scan`` at FF before lay on the top's own ring and status outputs. On the
rebuilt top, with the top's constraints unchanged, the worst flat hold in shift is a hop of a top
chain (``g_rewrite[3].u_rewrite``, +5.8 ps).
Two flat hold misses are left, both at FF in mode ``func`` and both at the top alone's ports,
inside no lane::

    violation min -3.0 ring_in_frame u_ring.framing$_SDFFE_PP1P_/D
    violation min -0.9 ring_in_frame u_ring.station_out_data[2]$_DFF_P_/D

The block's ring inputs count, at the top alone, from the mean over the top's registers, which
the specification names as their reference (the ring station's registers), and there they hold.
The flat timing counts them from the mean over every ``ring_clk`` register of the block, lanes
included, which is 30 ps earlier at FF, and no budget at those ports changes that difference. The
flat script has to take a block port's reference from the registers of its interface, as the top
does. The setup misses of the flat run (-480.3 ps in ``func`` at SS) are the chain ports against
the 700 ps bound in mode ``func``, which another change answers.

Not run: the whole sign-off of either level; the top's own ``signoff`` slack on the rebuilt top.
The top was rebuilt only to measure, and its constraints are those of commit 4fa3a76.
