Layout of the repaired RTL
==========================

The RTL repairs (run record *RTL repairs of both levels*) change both levels, so the lane and the
top were laid out again from their sources through the whole flow, with no ECO. The figures below
come from the sources and flow scripts of commit 24ad6e7, rebuilt in an empty build folder, and
from one run of ``make signoff`` with ``--record`` on them (benches of that commit).

Flow
----

The flow ran with four to eight threads in build folders of their own, and a second make with
the same inputs found nothing to redo. Four layouts were made, each from the commit named: the
first on the repaired sources (commit 840f9bd), the second with the top's route keeping setup in
hand (commit d498aa6), the third with the lane's error count taking a starting point (commit
006828d) and the fourth with the core and ring sides taking the receive reset pin (commit
24ad6e7). The top's global route read from -162.6 ps to +21.1 ps of setup at SS in these layouts,
and the repair on the extracted wires closed each. The figures of the fourth layout, which was
signed off:

==================  =========  ==========  ========  ======  ==========  ===========
level               synthesis  placed      setup SS  hold    DRC         area (um2)
==================  =========  ==========  ========  ======  ==========  ===========
lane                20,693     22,689      +60.0 ps  +7.1    0           3,711 cells
top, own cells      19,207     27,232      +34.1 ps  +8.4    0           3,658 cells
==================  =========  ==========  ========  ======  ==========  ===========

The synthesis and placement counts are the flow's. The lane's outline follows its cell area, so
it and the block are a little smaller than at release 1.3 (figures in *Integration notes*) at the
same lane pitch.

Flat timing and the top's route
-------------------------------

The first layout routed the top at +15.2 ps, and the project's flat timing
failed on a management output::

    FAIL worst setup, g_link[6].u_tracker.training$_SDFFE_PP0P_/QN to mgmt_link_training[6]   -6.6 ps  limit 0.0
    FLAT TIMING FAIL: 68 checks, 3 failed

The path is the same in both timings, 375 ps from the tracker's register through four buffers to
the west pin. The difference is the reference of the 470 ps output budget. The top's constraints
take it from the register clock pin nearest the mean arrival as sign-off's helper finds it, which
was an SRAM clock pin at 401.2 ps, and the flat timing from the top register nearest the mean of
the top's own registers, at 378.6 ps with the early derate. The repair on the extracted wires at
the end of the top's route now keeps 25 ps of setup in hand. The top then routed at +30.8 ps with
the same 26,956 cells, and the flat timing passed its 68 checks with a worst setup of +19.3 ps.
The route was run twice from the same global route and wrote the same database both times.

Reset values at power-up in gate simulation
-------------------------------------------

The top's sign-off on the second layout passed 27 checks and failed gate simulation, on the
``ring`` run of both netlists from random starts::

    fail synth/test=ring,...: fails from seed1, seed3: BENCH FAIL 2109.2 ns reset value: station 3 register 09 reads 01, expected 00 under mask ff
    fail final/test=ring,...: fails from seed1, seed2, seed3: BENCH FAIL 2109.2 ns reset value: station 4 register 09 reads 0b, expected 00 under mask ff

The run powers up with the receive clocks stopped, and the lanes run from their RTL in the top's
gate-level simulation. The receive side's Gray count of invalid headers, which the repair of the
error count introduced, is cleared by the ring reset only on a receive clock edge, so it kept its
random start. The RTL's reset synchronizer, which gives the receive side's view of the ring
reset, clears on a falling reset, and a lane reset register that starts low gives none, so that
view could keep a random state that reads out of reset, and the ring side then added the random
count. A flop in silicon clears on the level, but the count must not rest on it.
The ring side now takes the count that it sees when the receive side leaves the ring reset as
its starting point and adds only later steps (commit 006828d).

On the third layout the same run failed once more, at seed 3 of both netlists::

    BENCH FAIL 2109.2 ns reset value: station 2 register 08 reads 02, expected 04 under mask ff

``LANE_STATUS`` read the receive side out of reset. The core and ring sides took the receive
reset from the receive domain's reset synchronizer, which had kept a random state for the same
reason. They now take ``rx_rst_n`` through reset synchronizers on ``core_clk`` and ``ring_clk``,
which need no receive clock, each followed by a two-flop synchronizer, since their outputs are
used as data (commit 24ad6e7). The receive reset's crossing entry lists the two new reset
synchronizers. The lane was laid out again and both levels were signed off on that layout.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record THREADS=15 CHECK_THREADS=3 SYNTH_OPTIONS=threads=4`` took
74 minutes::

    SIGNOFF PASS rtmr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN rtmr_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

=====================  ==========================================  ==========================================
figure                 lane                                        top
=====================  ==========================================  ==========================================
setup, hold            +61.5 ps, +6.2 ps                           +31.7 ps, +8.1 ps
die area               6,887.5 um2                                 71,410 um2
cells, synthesis       20,693                                      19,191
static IR drop         0.763% VDD, 0.734% VSS                      1.869% VDD, 1.446% VSS
power                  12.43 mW                                    166.45 mW
mutants                28 of 30, control 20 of 20                  25 of 30 (26 needed), control 14 of 20
=====================  ==========================================  ==========================================

The top's survivors were 3 (a deskew's full flag constant), 11 (the SKP keep term of
``link_skp_keep``), 17 (lane 6's clock gate core-reset term), 27 (branch 2's enable stuck at 1),
the four of earlier draws, and 24, the first flop of lane 1's ring-side reset synchronizer of
``rx_rst_n`` with no reset, which shows the release one ``ring_clk`` cycle early. The lane's were
0 (the read side's empty flag without its stopped term, which only keeps the core clock gate
open) and 13 (the same synchronizer's first flop stuck at 1).

Commit c092996 states the release timing in the *Interface* and checks it in both benches
(``status_release``). Rebuilt with the new benches on the sign-off's mutant netlists, the runs
fail under mutants 24 (top) and 13 (lane) at seeds 1 and 2 (1 to 3 for the lane) with
``LANE_STATUS taken on ring_clk edge 4 after rx_rst_n rose reads 00, expected bit 2 1``, and pass
with no mutant. The lane's new ``idle_stop`` run passes and does not catch mutant 0. A whole
sign-off with these benches then followed (below).

Sign-off with the benches of c092996
------------------------------------

The same layout, rebuilt from an empty build folder with identical figures, was signed off again
with the benches of commit c092996 and without the pending row of the top's mutant draw, by
``make signoff SIGNOFF_FLAGS=--record THREADS=15 CHECK_THREADS=3 SYNTH_OPTIONS=threads=4``
(77 minutes)::

    SIGNOFF PASS rtmr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rtmr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures of the table above are unchanged, and ``runs/signoff.csv`` was written again with the
same values. The mutant draws changed:

=====================  ==========================================  ==========================================
draw                   lane                                        top
=====================  ==========================================  ==========================================
general                29 of 30 (26 needed)                        26 of 30 (26 needed)
control                20 of 20                                    14 of 20
survivors, general     0                                           3, 11, 17, 27
=====================  ==========================================  ==========================================

The runs ``status_release`` caught 24 (top) and 13 (lane). The survivors that remain are those of
the earlier draws: at the lane, 0 changes only the core clock gate's enable; at the top, 3 is a
deskew's full flag constant, 11 the SKP keep term of ``link_skp_keep``, 17 lane 6's clock gate
core-reset term and 27 branch 2's enable stuck at 1. The control draw's survivors at the top are
95, 100, 101, 103, 104 and 106.

Project checks
--------------

``make project-checks`` ran beside each of the two sign-off runs with three threads, with the
same results both times.

=====================  =====================================================================
check                  result
=====================  =====================================================================
``make measure``       pass: flat timing 68 checks (worst setup +32.8 ps at SS, hold +8.4 ps),
                       skew and insertion 94, Gray buses 222 (spread 40.4 ps, delay 289.7 ps),
                       cell mix (SLVT 1.3% of 208,744 cells, channels 4.05 um, routed lane
                       utilization 57.9%)
``make measure-bad``   every bad case rejected
``make simtests``      pass: reset simulation of seeds 1 to 4 with no unknown control output,
                       scan shift of the lane's 4 chains (placed and routed) and the top's 4,373
                       flops with no mismatch, idle power 4.3% of full load at the top and 1.7%
                       in each lane; each bad case rejected
``make latency``       10 core cycles with the lanes aligned, 11 with them 110 ps apart, the
                       SKP loop off its 2-cycle rule in 0 of 2,500 cycles; a limit of 9 rejected
=====================  =====================================================================

Not run here: ``make release`` and the hand-off views under the release bars, and CI, which runs
on landing.
