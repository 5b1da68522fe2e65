Idle power against full load
============================

The limit is the specification's: with every link in electrical idle, the
standard-cell power must be at most 15% of the full-load figure. Both states
are measured at the typical corner (TT), because the specification names no
power corner. SRAMs and the lane abstracts fall in the report's macro group
and are left out.

Activity
--------

The activity comes from the top testbench, run by ``tests/power/rtmr_power_tb.sv``,
which instantiates it unchanged and dumps a window of the top RTL:

=====  ===================  ==========================================  ==========
state  bench run            window                                      length
=====  ===================  ==========================================  ==========
full   ``+test=workload``   500 ns after every ``tx_idle_N`` is low     600 ns
idle   ``+test=idle``       50 ns after every receive lane is idle,     200 ns
                            its clock stopped and every ``tx_idle_N``
                            high, in the x8 step
=====  ===================  ==========================================  ==========

In the full-load run every receive clock and ``tx_clk`` run at 1.000 GHz and
``core_clk`` at 1.0625 GHz, with one x8 link carrying data. In the idle window
the receive PHYs have stopped their clocks and hold ``rx_rst_n_N`` low after an
EIOS, as the receive PHY contract states, and the bench's ring read of a lane
status register is still in flight.

``scripts/power_activity.py`` maps the RTL onto the netlist. Every register of
the netlist is named after its RTL register and bit (``u_tx_elastic.memory[8][16]``
is bit 16 of element 8), so each flop's output pin gets the toggle count and
the time high of that bit in the window, the duty inverted for ``QN``. All
5,446 registers of each lane and all 3,973 of the top's own netlist were
matched, none left over. The input ports get their own bits' activity. The
power engine treats the trees behind the root muxes and gates as data, so
every net of each tree, from the mux or gate output through its buffers, is
given the edges that the RTL clock of that root had in the window (0 for a
closed gate or a stopped clock). What the engine estimates is the activity of
the combinational nets, propagated from the registers and ports by
probability, without glitches.

The lane is the routed depth-48 netlist with its extracted parasitics. The top
has no routed netlist yet, so its own cells are taken from a netlist written
from its globally routed layout, without parasitics, and its figures are
estimates that lack the wire capacitance.

Results
-------

``make idle-power``, the lane figures for ``u_lane0`` (the other seven lanes are
within 0.3%)::

    Sequential           5.395844e-04 2.884437e-07 1.666941e-06 5.415397e-04  57.9%
    Combinational        5.679128e-07 8.205084e-07 3.784387e-06 5.172808e-06   0.6%
    Clock                1.788360e-04 2.092715e-04 3.694459e-07 3.884769e-04  41.5%
    Total                7.189894e-04 2.103804e-04 5.821111e-06 9.351909e-04 100.0%

====================================  ============  =========  ==========
level                                 full load mW  idle mW    idle share
====================================  ============  =========  ==========
``rtmr_lane`` (each, routed)          13.83         0.935      6.8%
top's own logic (estimate)            11.23         2.753      24.5%
``rtmr_top``, eight lanes and top     122.0         10.23      8.4%
====================================  ============  =========  ==========

Both levels meet the limit. The top's own logic keeps a quarter of its power
in idle because the trackers, the link map, the SKP decision and the ring run
on ungated clocks, as planned.

Transmit gates stay open
~~~~~~~~~~~~~~~~~~~~~~~~

In the idle window every lane's core gate is closed, but its transmit gate
passes every edge (400 of 400 in 200 ns), so the transmit read side, the
scrambler and the serializer are clocked throughout. The link's decision
register in ``top_skp_group`` is still in its run state: the read sides
stopped by themselves after the EIOS, every member reports near empty, but a
near-empty flag counts only for an awake member, so no stop is taken and the
state that closes the gate is never reached. From the dump::

    state[0] RUN   gate 11111111   group_all_idle 11111111   group_all_empty 11111111

With the transmit gate of ``u_lane0`` held closed in the same window (the tree
annotated with no edges) the lane draws 0.191 mW instead of 0.935 mW, which
would bring the top near 2.3% plus its own logic. The fault is in the top's
RTL and is reported to its owner. The figures above are those of the RTL as
it stands.

Not checked
-----------

The top's own figure has no parasitics. The idle window is 200 ns, limited by
the bench's idle step, and holds a few ring frames. The SRAMs' power is not
counted, as the limit asks for standard-cell power only. The full-load run has
one x8 link, and other link maps were not measured.
