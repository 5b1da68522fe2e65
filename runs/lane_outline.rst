Lane outline
============

The lane floorplan sizes its core from the synthesized cell area with scan, divided by the factor
``lane_utilization`` of ``flow/common.tcl``. The factor is taken from the growth that the flow
adds between synthesis and routing (taps, clock tree, port and scan buffers, repair), so that
the routed lane lands at the 58% of the specification (Utilization).

Measurement at 52.8%
--------------------

The stock build of commit 4fa3a76 sizes for 52.8%. Its routed lane, read by
``scripts/cell_mix.py`` from ``final.def``, met the target and both area goals::

    lane outline: 48.384 x 143.370 um, core 46.224 x 141.210 um, 856 sites x 523 rows
    PASS routed lane utilization (25528 cells, 3797.1 of 6527.3 um2)      58.2 %   limit 56 to 60
    top outline: 423.792 x 169.560 um, lane pitch 52.272 um, channels 3.888 um, band from 145.530 um

The flow then stopped adding cells that the lane does not need (``lane_cell_growth.rst``). On
the same outline the lane reached global routing at 56.75% (3,688.3 of 6,499.6 um2, a build in a
scratch folder with the floorplan's scan estimate at the new enable fanout). Routing adds no
cells, so that figure is the routed one.

Correction
----------

The factor became ``0.528 x 58 / 56.75 = 0.540``, with the derivation in the specification. The
rebuilt lane routed at the target::

    lane outline: 47.790 x 141.480 um, core 45.630 x 139.320 um, 845 sites x 516 rows
    lane cells 3018.3 um2, with scan 3424.4 um2 (5387 flops), 53.9% of the core
    PASS routed lane utilization (23957 cells, 3684.3 of 6357.2 um2)      58.0 %   limit 56 to 60
    top outline: 419.040 x 167.670 um, lane pitch 51.840 um, channels 4.050 um, band from 143.640 um

=============================  ==================  ==================  ==============
figure                         factor 0.528        factor 0.540        limit
=============================  ==================  ==================  ==============
lane outline                   48.384 x 143.370    47.790 x 141.480    2.5:1 block
lane die area                  6,936.8 um2         6,761.3 um2         7,000 um2
routed lane utilization        58.2%               58.0%               58%
block outline                  423.792 x 169.560   419.040 x 167.670
block die area                 71,858 um2          70,260 um2          72,500 um2
channels                       3.888 um            4.050 um            at most 10 um
=============================  ==================  ==================  ==============

The block outline comes from the top floorplan, which follows the lane. The top was rebuilt on
the new lane from floorplan to a routed, filled layout in this lane's build folder, with no
overflow and no router DRC, and ``make measure-cells`` then passed all 11 checks, the seven
channels at 4.05 um among them. The block's flat timing is in ``lane_hold_budgets.rst``.

The placed lane reads 55.8% in the floorplan check (``make check-floorplan-lane``), inside its
48 to 56% window but close to the top of it.
