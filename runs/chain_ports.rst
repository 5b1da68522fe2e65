Chain ports in func
===================

Sign-off holds every asynchronous port to a bound, and until release 1.1 the locked top limits
capped every ``set_max_delay`` at 0.7 ns, the lanes' Gray pointer limit. The block's chain ports
cross the die from the west edge to the lanes' chain ends, which the cap could not allow (-485.3 ps
in *Top closure*), so ``scan_in`` took a false path in ``func`` and ``scan_out`` had no output
delay, and the constrained check of the whole and the early run stayed open. The top has no Gray
pointer bus of its own (*Gray buses*), and the locked top limits no longer cap the bound. The lane
keeps its cap.

Change
------

``sdc/rtmr_top.func.sdc`` now bounds ``scan_in*`` and ``scan_out*`` at 7.5 ns with
``-ignore_clock_latency`` and no hold check. The value is the time that the same wires are given
in shift, one 10 ns ``scan_clk`` period less the tester's 2.5 ns budget, and the specification
gives it with its reason (Port budgets). The false path from ``scan_in`` is gone. The bound from
``scan_in`` also reaches the heads of the top's own four chains, whose paths from the port had no
bound before. Every other bound stays at 700 ps: resets, first synchronizer stages, asynchronous
clears, handshake words and the scan flops' SI pins.

The flow reads the functional file with ``::flow_shift_timed`` set and skips these lines, since
it times the chains on ``scan_clk``. Synthesis of the top reads the functional file too. The top's
netlist synthesized with the new file is byte for byte the netlist of release 1.1 (both at four
threads), so the bound alone moves nothing in the layout. The flow's stages of the top take the
file's content into their stamps and rerun from the floorplan after any change to it.

The top's layout did move in release 1.2 for two other reasons, and both levels were rebuilt
from an empty build folder for it (*Releases*). The tracker's reset branch was corrected
(*Top bench*, Reset edges and outputs in every cycle), which changed the top's netlist, and the
top rebuilt on it missed the 700 ps bound of the functional file on one chain hop, by 26.1 ps at
SS (lane 0's deskew, 726 ps under a 941 ps ``core_clk`` check in the flow). The flow's constraints
left the SI bound out together with the chain ports, so repair did not see it. They now keep it on
every hop from one register to the next, and the rebuilt top passes sign-off's slack check at
+41.7 ps setup and +8.4 ps hold (``--only slack,constrained,exceptions,sdc``). The lane's netlist
and layout are those of release 1.0.

Results
-------

Sign-off's timing checks of the top (``--only constrained,timing,exceptions``, which ran
parasitics, electrical, slack, corners, clocks, constrained, exceptions and sdc) on the routed top
of release 1.1 with the new constraints::

    PASS  slack        42 of 42 items passed, 290 s
    PASS  constrained  19 of 19 items passed, 642 s
            note: nothing fails under the pending row rtmr_top:constrained:input_delay/func in signoff 1.6d: remove the row if its fault is mended
    PASS  exceptions   3 of 3 items passed, 642 s
    figures: period_ns=0.941 setup_slack_ns=0.008944 hold_slack_ns=0.006932 timed_endpoints=14659 exceptions=24 excepted_endpoints=12984 max_delays_ns=8.2

The worst chain-port paths against the 7.5 ns bound, from that run's timer tables:

===========================================  ==========  ==========
path                                         slack SS    slack FF
===========================================  ==========  ==========
``u_lane7/scan_out[0]`` to ``scan_out[28]``  +6,318 ps   +6,894 ps
``scan_in[28]`` to ``u_lane7/scan_in[0]``    +6,535 ps
``scan_in[34]`` to a top chain head (SI)     +7,073 ps   +7,298 ps
top chain end to ``scan_out[33]``            +6,781 ps   +7,156 ps
===========================================  ==========  ==========

The early run of the top on its synthesized netlist with the lanes' timing views present failed
``exceptions`` before, on the false path from ``scan_in``, which matched no path until the flow
stitched the top's chains (*Lane views in both modes*). With the bound in its place it passes::

    PASS  constrained  19 of 19 items passed, 109 s
    PASS  exceptions   3 of 3 items passed, 109 s
    figures: timed_endpoints=10394 exceptions=21 excepted_endpoints=791 max_delays_ns=8.2

CI now runs that case as a step of its own, ``signoff-early-top-views``, after the lane's views
exist, beside the early run that precedes them.

=====================================  ==========================  ==========================
check, top                             release 1.1                 this change
=====================================  ==========================  ==========================
constrained, whole run                 FAIL (two pending rows)     pass, 19 of 19
constrained, early run                 FAIL (two pending rows)     pass, 19 of 19
exceptions, early run with the views   FAIL                        pass, 3 of 3
setup and hold slack                   +8.9 / +6.9 ps              +8.9 / +6.9 ps
=====================================  ==========================  ==========================

The four pending rows on ``constrained:*/func`` are removed. The release build's own figures are
in *Releases*.
