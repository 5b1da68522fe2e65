Lane sign-off
=============

Release 1.2
-----------

In release 1.2 the lane's whole sign-off under the release bars ran inside ``make release
THREADS=12`` in a clean checkout of commit 506c6ab with an empty build folder, on the lane
synthesized and laid out there again. The lane's RTL now holds the transmit lane word
assertions, which synthesis leaves out: its netlist and its final DEF are those of release 1.0
byte for byte. It took 37.3 minutes and passed with the same figures as before::

    PASS  slack        36 of 36 items passed       setup +61.6 ps (func, SS), hold +11.4 ps (scan, FF)
    PASS  bench        18 of 18 items passed       words_per_ns 0.9997
    PASS  coverage     3 of 3 items passed         lines 99.7%, branches 99.2%
    PASS  ir           2 of 2 items passed         0.735%
    PASS  mutants      2 of 2 items passed         28 of 30, 19 of 20
    SIGNOFF PASS rtmr_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Release 1.0
-----------

The lane passes its whole sign-off under the release bars. ``signoff run
signoff/rtmr_lane.toml -j 8 --release`` ran in a clean checkout of commit fed25e3, on the lane
built there by ``make lane-final lane-views`` from its RTL with the 430 ps and 440 ps PHY budgets,
and took 50.5 minutes::

    PASS  slack        36 of 36 items passed       setup +61.6 ps (rx_data[16], SS), hold +11.4 ps
    PASS  clocks       19 of 19 items passed
    PASS  constrained  19 of 19 items passed
    PASS  equiv        5 of 5 items passed         5,631 of 5,631 registers' next states
    PASS  coverage     3 of 3 items passed         lines 99.7%, branches 99.2%
    PASS  bench        18 of 18 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed         28 of 30 general, 19 of 20 control
    PASS  power        6 of 6 items passed         12.47 mW on test=workload,lane=5,seed=9, TT
    PASS  ir           2 of 2 items passed         0.735% VDD, 0.725% VSS
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS rtmr_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

The lock check reads N/A in a checkout outside the project's own tree, where the locked files
it compares with are not at hand; the copies in ``signoff/`` are those of the lock. No pending
row names the lane.

================================  ==================  =================
figure                            limit               lane
================================  ==================  =================
die area                          at most 7,000 um2   6,908.3 um2
setup slack, SS                   at least 0          +61.6 ps
hold slack, worst mode            at least 0          +11.4 ps
static IR drop, M8 drop points    1%                  0.735%
standard-cell power, workload     none                12.47 mW
synthesized cells                 about 22,000        20,780
mutants, general / control        26 of 30, 14 of 20  28 of 30, 19 of 20
================================  ==================  =================

Earlier whole run
-----------------

The lane was signed off whole by ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of
commit 05cfe55, after ``make lane-final lane-views top-final`` had built both levels there from
their RTL (the flow inputs are those of commit 1c37669; the commits between touched only benches,
sign-off configurations and the Makefile, and the flow's content stamps reran nothing). It is the
first whole run with the lane's own testbench (``tests/lane/rtmr_lane_tb.sv``) as its sign-off
bench. The run ended in SIGNOFF FAIL::

    PASS  slack        36 of 36 items passed
    PASS  clocks       19 of 19 items passed
    PASS  constrained  19 of 19 items passed
    PASS  equiv        5 of 5 items passed
    PASS  coverage     3 of 3 items passed       lines 99.7%, branches 99.2%
    PASS  power        6 of 6 items passed       12.57 mW on test=workload,lane=5,seed=9, TT
    PASS  ir           2 of 2 items passed       0.751% VDD, 0.705% VSS at the 63 M8 drop points
    PASS  drc          3 of 3 items passed       36 of the die's 75 windows
    FAIL  bench        17 of 18 items passed
            fail run/test=transmit,lane=6,seed=5: BENCH FAIL 5563.1 ns transmit: cut block header,
            after: 5527.1 ns: a stop cuts the block after the current word
    FAIL  gatesim      0 of 22 items passed
            fail synth/test=workload,lane=5,seed=9: fails from seed1, ones: BENCH FAIL 20.0 ns ring:
            a run of 1 frame bytes left the lane
    ERROR mutants      0 of 1 items passed
            error run: with no mutant on, run test=transmit,lane=6,seed=5 of rtmr_lane_tb does not
            pass on the RTL as Yosys reads it
    SIGNOFF FAIL rtmr_lane (not signed off): 23 passed; failed: bench, mutants, gatesim

Placement, grid, size, design, structure, electrical, parasitics, corners, crossings, LVS, RTL,
routing, constraints, exceptions, SDC and goals passed.

================================  ==================  =================
figure                            limit               lane
================================  ==================  =================
die area                          at most 7,000 um2   6,908.3 um2
routed utilization                58%                 58.0%
setup slack, SS                   at least 0          +73.2 ps
hold slack, worst mode            at least 0          +10.0 ps
static IR drop, M8 drop points    1%                  0.75%
standard-cell power, workload     none                12.57 mW
synthesized / placed cells        about 22,000        20,780 / 22,849
================================  ==================  =================

The three failures are all of the new bench in sign-off's own builds, and both causes lay in the
bench (lane testbench record). The gate-level runs judged the ring outputs at 10 ns, before the
registered ring reset reached them from their random start; the bench now waits two ring clock
edges (commit f66b1ce). In sign-off's build the transmit run's stop fell one cycle after a whole
block, and the bench read the serializer's two padding bits as the header of a cut block; fewer
than 34 bits past a whole block are now taken as padding (commit 760db32). With both fixes, on
this run's netlists, a run of sign-off's bench, gate simulation and mutant checks passed every
bench run and all 22 gate-level runs of the synthesized and routed netlists, and caught 25 of 30
mutants against 26 with the control draw passing (lane testbench record). The last draw, with the top bench at instance
``u_lane0`` as the lane's bench, caught 23 of 30.

Before this run, the first whole run of the same layout stopped on two configuration faults of
the lane's sign-off file: the power workload still named the top bench's run, and bit 44 of
``core_tx_word`` was still listed as unread although the transmit side now reads the malformed
flag. Commit 05cfe55 mended both, and the run above is the second.

Repaired RTL, benches of c092996
--------------------------------

The same run as the top's of that name (run record *Layout of the repaired RTL*). Excerpt of the
lane's report::

    PASS  slack        36 of 36 items passed       setup +61.5 ps, hold +6.2 ps
    PASS  ir           2 of 2 items passed         0.763% VDD, 0.73443% VSS (at most 1)
    PASS  coverage     3 of 3 items passed         lines 99.747%, branches 99.437%
    PASS  mutants      2 of 2 items passed
            all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 2 set aside)
            control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    PASS  goals        1 of 1 items passed         die 6,887.5 um2
    SIGNOFF PASS rtmr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Rejoin repair
-------------

The same run as the top's of that name, on the unchanged lane (run record *Rejoin of a late
member*). Excerpt of the lane's report::

    PASS  slack        36 of 36 items passed       setup +61.5 ps, hold +6.2 ps
    PASS  ir           2 of 2 items passed         0.763% VDD, 0.73443% VSS (at most 1)
    PASS  coverage     3 of 3 items passed         lines 99.747%, branches 99.437%
    PASS  mutants      2 of 2 items passed
            all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 2 set aside)
            control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    PASS  goals        1 of 1 items passed         die 6,887.5 um2
    SIGNOFF PASS rtmr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Relock error bit repair
-----------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=15 CHECK_THREADS=3 SYNTH_OPTIONS=threads=4`` on the
lane laid out again from the sources of commit 9fceac8, with ``skp_relock`` and ``header_relock``
on the errors line of the run list (run record *Error bit 1 after a relock in the cycle of the
loss*). Excerpt of the lane's report::

    PASS  slack        36 of 36 items passed       setup +54.6 ps (func, SS), hold +9.9 ps (scan, FF)
    PASS  bench        18 of 18 items passed       errors line with skp_relock and header_relock
    PASS  coverage     3 of 3 items passed         lines 99.748%, branches 99.438%
    PASS  ir           2 of 2 items passed         0.735% VDD, 0.72771% VSS (at most 1)
    PASS  mutants      2 of 2 items passed
            all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 2 set aside)
            control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    PASS  goals        1 of 1 items passed         die 6,887.5 um2
    SIGNOFF PASS rtmr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
