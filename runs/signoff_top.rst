Top sign-off
============

The top was signed off whole with ``signoff run signoff/rtmr_top.toml`` on the routed top of
commit f78b4b0 (the top's RTL before the transmit-gate fix of commit 3355a74) with the routed
depth-48 lane's views. The die is 429.84 um by 171.99 um (2.50:1) and holds 26,113 placed cells
of the top's own, eight lanes and eight SRAMs. The run ended in SIGNOFF FAIL::

    PASS  bench        26 of 26 items passed        words_per_ns 8
    PASS  coverage     lines 99.5%, branches 98.7%
    FAIL  mutants      all: 18 of 30 caught; control: 16 of 20 caught
    FAIL  equiv        88 of 4037 registers' next states differ from the synthesised netlist
    FAIL  rtl          88 of 4263 registers' next states differ from the RTL
    FAIL  crossings    120 crossings with no [[crossing]] entry
    FAIL  ir           drop/VDD 4.9021 % (at most 2), drop/VSS 5.1814 % (at most 2)
    FAIL  drc          rule/M6.W.2 266, rule/V6.S.1-2-3 17919
    FAIL  slack        output_setup/func/SS -0.63439 ns, u_lane7/scan_out[1] to scan_out[29]
                       hold/scan/SS -0.048987 ns, u_status_send.hold[26] to u_status_take.data[26]
    FAIL  electrical   540 ports meet logic with no buffer or pad between
    FAIL  exceptions   1 of 23 exceptions match no path: set_false_path at sdc/rtmr_top.scan.sdc:56
    FAIL  levels       no run of its own has judged this GDS (the lane's run is not PASS)
    ERROR record       runs/signoff.csv has no row for rtmr_top

Placement, macros, grid, routing, LVS, corners, parasitics, clocks, gate simulation, power, size,
structure, constraints and the SDC checks passed.

Causes and what followed
------------------------

``equiv`` and ``rtl`` compared a layout older than the RTL: the 88 registers are those of
``top_skp_group`` that the transmit-gate fix changed, whose commit came while the run was under
way. The top rebuilt from commit 3355a74 passed both, and the crossings, in a run of
``--only crossings,equiv,rtl,exceptions,slack``::

    PASS  equiv        6 of 6 items passed
    PASS  crossings    10 of 10 items passed

The 120 unlisted crossings were the stop toggles between the core and transmit sides of each
link and the marks of the configuration handshakes, both added by the last top fixes; they are
listed since commit e03fd53. The exception that matched no path was a hold cut into reset
synchronizer clears that only the lane needs; it left the top's scan SDC in the same commit. The
scan-mode hold misses are handshake words into D pins of scan flops, which shift never takes;
commit c64a492 removes those paths in mode ``scan``, and no sign-off run has read it yet.

Still open, each in ``signoff/pending``: the mutant draw, the static drop at the SRAMs (the grid
is fed at its ten M9 pin shapes, and the SRAMs' M4 pins reach the mesh only through the band's
M5 straps), the M6 to M7 via arrays of the grid (cut pitch), the 700 ps bound on the scan ports
in func across the die, the PHY ports that meet the lanes' pins with no buffer at the top, the
levels check behind the lane's own run, and the record of a whole run of the rebuilt top.
