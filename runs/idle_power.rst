Idle power against full load
============================

The limit is the specification's: with every link in electrical idle, the standard-cell power
must be at most 15% of the full-load figure. Both states are measured at the typical corner (TT),
because the specification names no power corner. SRAMs and the lane abstracts fall in the
report's macro group and are left out, so each lane is counted once, from its own netlist.

Activity
--------

The activity comes from the top testbench, run by ``tests/power/rtmr_power_tb.sv``, which
instantiates it unchanged and dumps a window of the top RTL:

=====  ===================  ==========================================  ==========
state  bench run            window                                      length
=====  ===================  ==========================================  ==========
full   ``+test=workload``   500 ns after every ``tx_idle_N`` is low     600 ns
idle   ``+test=idle``       50 ns after every receive lane is idle,     200 ns
                            its clock stopped and every ``tx_idle_N``
                            high, in the x8 step
=====  ===================  ==========================================  ==========

In the full-load run every receive clock and ``tx_clk`` run at 1.000 GHz and ``core_clk`` at
1.0625 GHz, with one x8 link carrying data. In the idle window the receive PHYs have stopped
their clocks and hold ``rx_rst_n_N`` low after an EIOS, as the receive PHY contract states.

``scripts/power_activity.py`` maps the RTL onto the netlists. Every register of a netlist is named
after its RTL register and bit, so each flop's output gets the toggle count and time high of that
bit in the window. All 5,446 registers of each lane and all 4,029 of the top's own netlist were
matched, none left over. The trees behind the root muxes and gates get the edges that the RTL
clock of their root had in the window (none for a closed gate or a stopped clock). The power
engine propagates the activity of the combinational nets from the registers and ports, without
glitches.

Both levels are the routed netlists with their extracted parasitics.

Where the gates sit
-------------------

Each lane has one gate on its core tree and one on its transmit tree, each right behind its root
mux at the lane's north edge, near (20, 140) um in the 48.4 x 143.4 um lane. They close 2,170 of
the lane's core registers (80 tree buffers) and 363 transmit registers (26 tree buffers). The top
has one gate for each lane's branch of ``core_clk``, behind the branch mux at the trunk's tap over
that lane, near y = 147 um in the band. Each closes about 300 registers and 15 to 27 tree
buffers. The receive domain has no gate, since the PHY stops its clock in idle.

In the idle window every one of these 24 gates passes no edge, so the transmit gates now close,
where the earlier run found them open.

What still toggles
------------------

These registers stay clocked in idle, on the ungated roots:

=========  =========  ====================================================================
level      registers  units
=========  =========  ====================================================================
each lane  48         ``core_clk``: idle control, transmit buffer reset and run synchronizers,
                      ring station crossings, lane number and link state registers
each lane  7          ``tx_clk``: transmit reset and run synchronizers, SKP gate enable
each lane  75         ``ring_clk``: ring station
top        1,140      ``core_clk``: the eight trackers (624), link map (168), ring handshakes
                      (158), stop and idle flags, reset pipeline
top        8          ``core_clk``: the branch gates' own enable registers, ahead of the gates
top        234        ``tx_clk``: SKP decision (200), transmit handshake, reset pipeline
top        265        ``ring_clk``: ring stations and handshakes
=========  =========  ====================================================================

The ungated logic holds no data path, so its registers barely change (0.0001 transitions per ns
in each lane, against 0.067 at full load). What remains is the clock: the roots up to each gate,
the gates' clock pins, and the clock pins of the registers above. The bench's ring read of a lane
status register is still in flight in the window.

Results
-------

``make idle-power``, the report lines of ``u_lane0`` in idle (internal, switching, leakage and
total power in W)::

    Sequential           8.164620e-05 2.457305e-07 1.663860e-06 8.355579e-05  32.9%
    Combinational        5.906063e-07 6.646729e-07 4.380939e-06 5.636218e-06   2.2%
    Clock                9.682337e-05 6.726007e-05 4.383021e-07 1.645217e-04  64.8%
    Total                1.790604e-04 6.817048e-05 6.483464e-06 2.537143e-04 100.0%

====================================  ============  =========  ==========
level                                 full load mW  idle mW    idle share
====================================  ============  =========  ==========
``rtmr_lane`` (each, 8 within 0.04)   14.07         0.254      1.8%
top's own logic                       14.82         3.203      21.6%
``rtmr_top``, eight lanes and top     127.48        5.233      4.1%
====================================  ============  =========  ==========

Both the lane and the block meet the limit. The top's own logic keeps a fifth of its power in
idle, as planned, because the trackers, the link map, the SKP decision and the ring run on
ungated clocks. Its idle figure is 61% of the block's.

Before and after
~~~~~~~~~~~~~~~~

===================  =====================  ====================
figure               transmit gates open    this run
===================  =====================  ====================
lane, idle           0.935 mW, 6.8%         0.254 mW, 1.8%
top's own, idle      2.753 mW, 24.5% (est)  3.203 mW, 21.6%
``rtmr_top``, idle   10.23 mW, 8.4%         5.233 mW, 4.1%
===================  =====================  ====================

The earlier run had every transmit gate open in idle, and its top figure had no parasitics. The
lane's idle power fell to about a quarter once its transmit tree stops, and the top's own rose
with its extracted wires.

Check of the check
------------------

``make idle-power-case`` gives the check a made-up idle report of the top
(``tests/cases/power_idle_made_up.rpt``), and it fails::

    FAIL rtmr_top: idle standard-cell power 48.2% of full load, limit 15%

Not covered
-----------

The idle window is 200 ns, limited by the bench's idle step, and holds a few ring frames. The
SRAMs' power is not counted, as the limit asks for standard-cell power only. The full-load run
has one x8 link, and other link maps were not measured. The combinational activity is estimated
from the registers, without glitches.

Run
---

Baseline build of commit 4fa3a76, with the bench of the same commit:

==========================  ===================  ================
file                        date                 sha256
==========================  ===================  ================
lane ``final.v``            2026-12-20 11:42:37  f9d1d5006dc63d12
lane ``final.spef``         2026-12-20 11:42:38  b03adc9b763ef842
top ``final.v``             2026-12-20 11:49:49  afcf287b01f77f6a
top ``final.spef``          2026-12-20 11:49:52  3d255b1698932278
``full.vcd`` (bench)        2026-12-20 11:50:25  f411392e6ad4e176
``idle.vcd`` (bench)        2026-12-20 11:50:26  4def3b3ed27086a9
==========================  ===================  ================

Release build
-------------

``make idle-power`` on the release build of commit baea295, with the bench of the same commit:

==========  ============  =======  ==========
level       full load mW  idle mW  idle share
==========  ============  =======  ==========
each lane   15.23 - 15.27 0.25     1.6%
top logic   14.32         3.28     22.9%
block       136.31        5.28     3.9%
==========  ============  =======  ==========

Since the transmit buffer's store was split into two banks, its registers carry the bank in their
names, and the script matches only 3,614 of each lane's 5,630 registers to the bench's activity
(2,016 unmatched; every name the script prints is in ``u_tx_elastic.memory``, and it prints the
first ten of each run only). Those flops take no activity in either window. They toggle at full load and hold in idle, so the full-load figure is low and the
idle share is, if anything, high; the 3.9% is the script's figure as it stands and is listed as
a weakness of the measurement.
