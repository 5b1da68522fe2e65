Lane sign-off
=============

The lane at ``ELASTIC_DEPTH`` 48 was signed off whole with ``signoff run signoff/rtmr_lane.toml``
on the routed layout of the lane flow (RTL of commit 3b8acf3 for the lane, the top RTL of the
bench at that time, constraints of commit 7a6c11b, the lane flow of commit 433046e). Every check
but one passed::

    PASS  slack        36 of 36 items passed
    PASS  clocks       19 of 19 items passed
    PASS  crossings    10 of 10 items passed
    PASS  bench        19 of 19 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
            note: 12864 markers lie in 11 rules that stock blocks break too, and are not judged
    FAIL  mutants      1 of 2 items passed
            fail all: 56.667 % (at least 85), 17 of 30 caught
    SIGNOFF FAIL rtmr_lane (not signed off): 25 passed; failed: mutants

===============================  ==================  =================
figure                           limit               lane
===============================  ==================  =================
setup slack, SS                  at least 0          +70.3 ps
hold slack, worst mode           at least 0          +6.2 ps (scan, FF)
line and branch coverage         90%                 99.0%, 98.1%
static IR drop, pins             1%                  0.16%
static IR drop, M8 drop points   1%                  0.57%
routed utilization               58%                 56.0%
placed cells                     about 22,000        24,019
===============================  ==================  =================

How it got there
----------------

The first whole run, on the depth-32 lane, failed structure, electrical and slack. The flow's
lockup latches were not listed, 9 to 14 ports met logic with no buffer, the lockup latches'
paths into SI pins were timed between functional clocks in func (-483 ps), and in scan the
receive reset's removal at its synchronizer missed by 85 ps. The fixes were a ``[[allow]]`` for
the latches, ``buffer_ports`` after chain stitching with ``repair_design`` after it, a 700 ps
bound without hold check on SI pins in func (``scan_en`` is held at 0), and the reset pins
treated as asynchronous in scan as in func. Two further runs left hold in scan mode on the
scan inputs (the flow never repaired those paths because the functional file cut their hold
check, which the flow's variant now leaves out) and on the Gray pointer bits into synchronizer
first stages (-5 ps), which no chain shifts out.

The IR run of this whole run fed the lane over its whole M5 pins. Fed at the 63 points per net
where the top's M8 stripes cross them (``signoff/rtmr_lane.sources.toml``, written by
``scripts/lane_ir_sources.py`` from the routed top), ``--only ir`` gave 0.57%.

Mutants
-------

The bench then caught 17 of 30 mutants of the general draw. Survivors were answered with lock
at every bit offset in both polarities, lock dropped after an EIOS, error-count saturation,
bad-header counting and near-miss ordered sets, after which ``--only mutants`` caught 23 of 30
and 18 of 20 in the control draw. Three of the remaining survivors change bits of the lane word
that the top never reads; the lane bench (``tests/lane``) catches all three by hand, but it
fails on the RTL (the malformed-EIEOS flag) and is not yet a sign-off bench. The whole run was
not repeated after the bench changes.
