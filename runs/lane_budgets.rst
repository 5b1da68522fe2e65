Lane PHY budgets
================

Each PHY port of the block now meets a port buffer of the top in the south margin under its lane
pin. The specification (Port budgets) adds that buffer and its wires to the lane's share, so the
lane takes 430 ps on ``rx_data`` and 440 ps on ``tx_data`` and ``tx_idle``, both counted from the
mean arrival of the port's clock at the lane's registers. The lane's constraints and the port
entries of its sign-off configuration still carried 400 ps on both.

Change
------

``sdc/rtmr_lane.func.sdc`` now sets a maximum input delay of 430 ps on ``rx_data`` and a maximum
output delay of 440 ps on ``tx_data`` and ``tx_idle``, from the same mean arrivals as before. The
minimum delays stay 0. The lane's sign-off port entries follow, with ``input_ns = [0.0, 0.43]``
and ``output_ns = [0.0, 0.44]``. The locked limits of the lane hold no port budget of their own.
The sign-off checks ``sdc`` and ``constrained`` passed on the new entries.

Where the margin goes
---------------------

The receive port registers sit in the strip along the south edge, next to their pins, so the
wire from pin to register is short. The receive setup margin is still the lane's smallest,
because the flow repairs ``rx_data`` hold against the ``rx_clk`` pin, as the top sees it (the
top holds no receive register). About 380 ps of hold buffers at SS stand on every bit. The worst
receive path of the rebuilt lane at SS, from sign-off's report::

    0.4300    0.6466 v input external delay
    0.0393    0.6892 v hold6676/Y (BUFx4_ASAP7_75t_R)
    ...       (eight BUFx4 and two BUFx2 in all)
    0.0001    1.0671 v u_rx_polarity.port_data[16]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
              1.1287   data required time
              0.0616   slack (MET)

The extra 30 ps on receive therefore comes straight off the lane's worst setup. On the recorded
layout the new constraints give +43.4 ps on this path (flow timer, extracted parasitics). The
rebuild, whose placement is timing-driven from the new budgets, recovers 16 ps of that. The
transmit registers drive their pins through an inverter and one output buffer and keep about
350 ps of margin, so the 40 ps raise there leaves them far from the limit. The minimum delays did
not move, and the small changes of port hold come from the new placement.

Run
---

The lane was rebuilt with ``make lane-final lane-views THREADS=3`` at commit 3d2b648. Synthesis
reran and gave the same netlist (20,780 cells, 5,630 registers), so the floorplan and the grid
were kept and the flow reran from placement. Then ``signoff run signoff/rtmr_lane.toml -j 3 --only
slack,constrained,sdc,clocks,electrical`` ran on the result::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       19 of 19 items passed
    PASS  sdc          26 of 26 items passed
    figures: period_ns=0.941 setup_slack_ns=0.061608 hold_slack_ns=0.011358 timed_endpoints=17061

The figures before come from the recorded lane (the layout of the lane sign-off record, current at
commit ea757a3) with its 400 ps constraints, run through the same slack check. That run gave
the recorded +73.2 ps setup and +10.0 ps hold again.

Sign-off slack by mode and corner, in ps (the scan setup figure is the recovery of ``rx_rst_n``,
which is the smallest setup-type slack in that mode):

======  ======  ==============  ==============  ==============  ==============
mode    corner  setup before    setup after     hold before     hold after
======  ======  ==============  ==============  ==============  ==============
func    SS      +73.2           +61.6           +44.0           +37.5
func    TT      +172.7          +170.3          +21.3           +19.4
func    FF      +207.5          +205.0          +11.5           +11.4
scan    SS      +668.9          +677.9          +36.1           +37.3
scan    TT      +682.0          +686.3          +20.3           +20.9
scan    FF      +685.9          +689.7          +10.0           +11.4
======  ======  ==============  ==============  ==============  ==============

The worst setup in func at SS is ``rx_data[11]`` before and ``rx_data[16]`` after, both into
``u_rx_polarity.port_data``. The worst hold is a shift path at FF in both runs.

Port paths with the flow's constraints and extracted parasitics, worst bit, in ps:

=========================  ==================  ==================  ==================
path                       before (400 ps)     before, new budget  after
=========================  ==================  ==================  ==================
``rx_data`` setup, SS      +73.4               +43.4               +59.8
``tx_data`` setup, SS      +390.2              +350.2              +348.5
``rx_data`` hold, FF       +22.0               +22.0               +20.8
``tx_idle`` hold, FF       +45.7               +45.7               +44.1
=========================  ==================  ==================  ==================

The lane as built:

===============================  ==================  ==================  ==============
figure                           before              after               goal
===============================  ==================  ==================  ==============
flow setup, SS (all clocks)      +73.4 ps            +59.8 ps            at least 0
flow hold, FF (all clocks)       +10.3 ps            +11.5 ps            at least 0
placed cells                     22,849              22,833              about 22,000
cell area without taps and fill  3,733.0 um2         3,734.0 um2
utilization                      58%                 58%                 58%
die area                         6,908.3 um2         6,908.3 um2         7,000 um2
global route overflow            0                   0                   0
router DRC                       0                   0                   0
===============================  ==================  ==================  ==============

The outline (48.276 x 143.100 um) is fixed by the floorplan and did not change.

Not run
-------

Only the five sign-off checks above ran on the rebuilt lane. Bench, gate simulation, mutants,
equivalence, DRC, LVS, IR drop and the other sign-off checks were not run, and the top was not
rebuilt on the new lane views, so the block's figures and the flat timing were not measured
again.
