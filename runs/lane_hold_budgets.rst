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

Flat port budget reference
--------------------------

The two ring misses left above lay at the block's own ring inputs. The top's constraints count
every port budget from the register nearest the clock's mean arrival, a helper of the sign-off
tool. At the top alone the lanes are macros, so that mean covers the top's registers only. The
flat session read the same constraints with the lanes' registers in the mean, and on
``ring_clk``, whose tree is not balanced across partitions, the mean moved 25 ps early at FF
(266.2 ps over all 856 registers against 291.4 ps over the top's 264). The ring inputs then
missed hold flat although the top alone holds them.

The flat session now defines its own ``at_mean_arrival`` before it reads the top's constraints,
and puts it back after the constraints source the sign-off helper. It takes the mean over the
top's rising-edge registers at the session's corner, clock gates and SRAMs aside, and returns the
top register nearest it as the reference pin. The pin taken for each clock is written to a
``.reference`` file beside the session's report. The receive clocks reach no register of the
top, and their ports feed only the lanes' port registers, so they keep the mean over the lanes'
registers as before. Any other clock without a register of the top stops the session. The lane
and top sessions are unchanged.

The bad case (``make measure-flat-reference-bad``, part of ``measure-bad``) puts a port budget on
a clock that reaches only lane registers. It sources the sign-off helper first, so it also shows
that the session's own procedure is the one in force::

    Error: rtmr_top.func.sdc, 8 no register of the top on lane_clock for its port budgets (2785 in the lanes)

References taken in the flat run after the change:

============  ======  =========  ========  ================================================
clock         corner  registers  mean      reference pin
============  ======  =========  ========  ================================================
``ring_clk``  SS      264        462.3 ps  ``u_ring.link_destination[19]``
``ring_clk``  FF      264        291.4 ps  ``u_ring.link_destination[13]``
``core_clk``  FF      3531       227.7 ps  ``g_deskew[2].u_deskew.marked[23]``
``tx_clk``    FF      234        220.6 ps  ``u_skp_group.g_group[2].close_wait[1]``
``scan_clk``  SS      4029       434.8 ps  ``u_skp_group.u_stop_sync.stage[0][4]``
``scan_clk``  FF      4029       267.1 ps  ``u_tx_reset.lane_rst_n[5]``
``rx_clk_0``  FF      2785       120.0 ps  ``u_lane0/u_rx_elastic.entry[28][3]`` (lanes)
============  ======  =========  ========  ================================================

Flat worst slack, every path group, from ``flat_timing.py``:

======  ======  ======  ==============  ==============
mode    corner  check   before          after
======  ======  ======  ==============  ==============
func    SS      setup   +5.4 ps         +5.4 ps
func    SS      hold    +19.8 ps        +44.7 ps
func    FF      setup   +257.5 ps       +242.2 ps
func    FF      hold    -3.0 ps         +15.0 ps
scan    SS      setup   +610.9 ps       +610.9 ps
scan    SS      hold    +22.2 ps        +22.2 ps
scan    FF      setup   +655.9 ps       +655.9 ps
scan    FF      hold    +5.8 ps         -6.0 ps
======  ======  ======  ==============  ==============

In mode ``func`` every path group now holds at both corners. The worst ``ring_clk`` hold at FF is
+18.6 ps inside lane 0's ring station, so every ring port path holds by at least that. The flow's
own final report of the top alone, on the same top, gives +21.7 ps for ``ring_clk`` hold and
+4357.5 ps for setup at FF, against +18.6 ps and +4358.2 ps flat. The receive clocks still differ
between the two views (+31.6 ps hold at FF at the top alone, +19.2 ps flat), because at the top
alone the lanes' registers are hidden in their timing view and the budget counts from the clock
edge.

The change uncovers one miss in mode ``scan`` at FF, which the mean over the whole block had
hidden::

    violation min -6.0 scan_in[1] u_lane0/u_tx_elastic.memory[32][7]$_DFFE_PP_/SI

The tester budgets now count from the top's ``scan_clk`` mean (reference early arrival 251.9 ps)
instead of the whole block's (312.1 ps mean), while lane 0's capture clock arrives at 324.4 ps,
72.5 ps later. The lane holds ``scan_in`` only 25 ps past its own mean, and the top alone cannot
see this path, since the lane's timing view is written in mode ``func``, where the chain ports
carry no hold check. The lane's ``scan_in`` hold budget has to cover the difference between the
top's ``scan_clk`` mean and the lane's (specification, Hold budgets). That change is not made
here and the miss stays open.

The figures come from commit 74d4139 (before, its parent 3f1063a) on the routed lane and top of
the rebuild above, read from a copy of their build folder without rerunning any stage. The lane
netlist and parasitics have the hashes ``bc6902ab360c65f6`` and ``9fbdc764c23d9390``, the top's
``2b4905ebe7669036`` and ``96c40931cf10db93``. Not run: the whole sign-off of either level, the
top's own sign-off slack, and ``measure-skew`` and ``measure-gray`` on the new reports (their
arrival lines are not changed by this fix).

Lane exceptions under each instance
-----------------------------------

The flat run of the block after the top's chain-port change failed in mode ``scan`` at FF on a
removal check inside every lane::

    violation min -2.6 u_lane0/u_tx_elastic.write_run$_DFF_P_/QN u_lane0/u_tx_elastic.u_write_run_seen.second$_DFF_PN0_/RESETN
    violation min -2.5 u_lane0/u_tx_elastic.write_run$_DFF_P_/QN u_lane0/u_tx_elastic.u_write_run_seen.first$_DFF_PN0_/RESETN

The same two endpoints missed in each of the eight lanes (16 endpoints, TNS -41.2 ps). The lane's
scan constraints take the hold check off every path from a register into a reset synchronizer's
clear, because in shift the synchronizers' state reaches no chain (specification, Timing
exceptions inside one clock). The flat session read the lane's constraints but could not place a
query over all registers under one instance, so it listed that exception as not applied and timed
a path the lane exempts. The lane's asynchronous-pin exceptions in mode ``func`` were dropped the
same way, where the top's own exception over every register's clears happened to cover them.

The flat session now places a register query under each instance: it takes the whole design's
registers with the same options once, sorts them by lane instance, and hands each instance its
own. Every lane exception is then either applied, or left to the top's constraints when it names
a lane port, or it stops the session. An exception is not placed when one of its queries finds
nothing under the instance or when the timer refuses it, and the session prints each such line
with its reason and fails before any timing. The lane's port exceptions (``rx_rst_n``, and in
``func`` the chain ports) are left to the top, since flat their paths run on to the block's own
ports, and the top carries the same 700 ps bound and no hold check on ``rx_rst_n_N``, which feeds
each lane through its port buffer alone. ``flat_timing.py`` fails on a lane exception not placed,
on an unknown state, and on instances that took different numbers of exceptions, and the session
now reports the worst setup, hold, recovery and removal apart, a path to a register's
asynchronous pin counting as recovery or removal.

Lane exceptions in each flat session, per lane instance:

======  ===========================  ==============================
mode    before                       after
======  ===========================  ==============================
func    12 applied, 8 not applied    14 applied, 6 left to the top
scan    2 applied, 3 not applied     3 applied, 2 left to the top
======  ===========================  ==============================

The new bad case (``make measure-flat-exception-bad``, part of ``measure-bad``) gives the lane an
exception on a register the lane netlist does not hold, beside one over all asynchronous pins
that is placed::

    unplaced lane exception u_lane0 set_false_path -hold -to [get_cells u_lane0/u_rx_elastic.read_pointer_copy*] (nothing found by get_cells u_lane0/u_rx_elastic.read_pointer_copy*)

Every other bad case of ``measure-bad`` is still rejected for its own reason. The bad report of
``flat_timing.py`` now carries the four check lines, so that it still fails on its hold figure
alone.

Flat worst slack by kind of check in ps, from ``flat_timing.py``. Before, the script gave only
every path group together, where recovery counts with setup and removal with hold:

======  ======  ============  ===========  ===========  ==========  ===========  ===========
mode    corner  setup before  setup after  hold before  hold after  recovery     removal
                                                                    after        after
======  ======  ============  ===========  ===========  ==========  ===========  ===========
func    SS      -339.7        -339.7       +50.9        +50.9       +456.7       no path
func    FF      +210.8        +210.8       +15.9        +15.9       +577.6       no path
scan    SS      +496.4        +4193.7      +25.8        +25.8       +496.4       no path
scan    FF      +603.8        +4452.8      -2.6         +8.2        +603.8       no path
======  ======  ============  ===========  ===========  ==========  ===========  ===========

The removal miss is gone, and no removal path is left timed in either mode. In ``func`` every
clear has no hold check. In ``scan`` the clears inside the lanes take the lane's exception, and
the top's are driven from its reset pins, whose paths carry no hold check. The worst recovery in ``scan`` is the top's ``core_rst_n`` into its own reset synchronizer,
against the 700 ps bound.

One flat miss is left, in mode ``func`` at SS, and it is not new to the session but to the top's
constraints of the commit measured, which no longer carry a false path to ``scan_out``::

    violation max -339.7 u_lane6/u_tx_elastic.memory[0][128]$_DFFE_PP_/QN scan_out[24]
    violation max -231.5 u_lane7/u_tx_elastic.memory[0][128]$_DFFE_PP_/QN scan_out[28]
    violation max -138.5 u_lane7/u_rx_elastic.entry[28][40]$_DFFE_PP_/QN scan_out[30]
    violation max -57.3 u_lane5/u_rx_elastic.entry[28][40]$_DFFE_PP_/QN scan_out[22]
    violation max -22.9 u_lane6/u_rx_elastic.entry[28][40]$_DFFE_PP_/QN scan_out[26]

These are chain ends: the last flop of a lane chain, through the lane's ``scan_out`` and the top's
wiring, to the block's ``scan_out`` port. At the top alone the port has no output delay in
``func`` (specification, Port budgets), so nothing times it. Flat, the lane's held-word bounds
(700 ps from ``u_tx_elastic.memory*`` and from ``u_rx_elastic.entry*``, no hold check) name no
endpoint, so they reach the block's ``scan_out`` as well. They are the only bounds the session
places that fit the path's 700 ps and its clock taken at zero. In the lane alone the same paths end at
the lane's ``scan_out`` under the lane's own 700 ps chain-port bound. Flat, the worst arrives at
lane 6's port at 306.0 ps, and the top's wire from there to ``scan_out[24]`` adds 733.7 ps at SS. The budget that lets it through is therefore the lane's held-word bound, which is
meant for the crossing into the read side and carries no endpoint, joined to a block port that no
level budgets in ``func``. Closing it is a constraint change: either the top's ``func``
constraints keep a false path to ``scan_out`` with the specification's reason, since flat it does
match these paths, or the lane's held-word bounds name their endpoints (the held store itself for
the holding loop, and the read register or queue). Neither is made here. At FF the same path
holds by 210.8 ps.

The figures come from commit e606321 (before, its parent 6874184), ``make measure-flat`` on the
routed lane and top of main's build, read without rerunning any stage. The lane netlist and
parasitics have the hashes ``090fed690bc0cd63`` and ``2b849a08344b8e16``, the top's
``6a8bb22e2524eb36`` and ``1379676d386ac245``. The top's layout was built before commit 1264269,
whose only constraint change, the false path to ``scan_out`` in ``func``, the layout flow does not
read. The flat session reads the constraints of the commit measured. Not run: the top's stages again, the
whole sign-off of either level, ``measure-skew`` and ``measure-gray`` on the new reports. A lane
exception that the timer accepts with a warning and then ignores would not be caught; the four
session logs of this run hold no warning.

Commit e2a0c1f closes it in the flat session itself. The top's sign-off times nothing at
``scan_out`` in ``func``, so the flat session now carries a false path to those ports in that mode,
with that reason, and the lane's held-word bounds end at the lane's port as in the lane's own
sign-off. The same ``make measure-flat`` on the same layouts then passes all 68 checks::

    PASS all setup WNS (TNS 0.0)                                           3.6 ps  limit 0.0
    PASS worst setup, u_core_reset.branch_rst_n[1]$_DFF_P_/QN to u_crossbar.g_destination[1].word_register[35]$_DFF_P_/D        3.6 ps  limit 0.0
    PASS worst recovery, u_lane0/core_reset_n$_DFF_P_/QN to u_lane0/u_tx_elastic.u_core_reset_seen.first$_DFF_PN0_/RESETN      456.7 ps  limit 0.0
         worst removal                                                 no path
    FLAT TIMING PASS: 68 checks, 0 failed

======  ======  ==============  ==============
mode    corner  worst setup     worst hold
======  ======  ==============  ==============
func    SS      +3.6 ps         +50.9 ps
func    FF      +220.7 ps       +15.9 ps
======  ======  ==============  ==============

The scan figures are those of commit e606321 above.
