Closure of the rebuilt block
============================

This record sums up the closure work on the layout of both levels, class by class, against the
routed build of commit 4fa3a76, the recorded sign-off runs of commit 05cfe55 and the release runs
of commit baea295. Each class has its own record with the report lines, the cause, the fix and
the failed attempts.

=====================================  ===========================  ============================  ============================  ==============================
class                                  before (4fa3a76 or earlier)  after (05cfe55)               release (baea295)             record
=====================================  ===========================  ============================  ============================  ==============================
routed lane utilization                56.0%                        58.0%                         58.0%                         *Lane outline*
lane / block die area                  7,164 / 73,928 um2           6,908 / 71,671 um2            6,908 / 71,671 um2            *Lane outline*
top port buffers                       539 ports unbuffered         0                             0                             *Top closure*
top static IR drop, VDD                4.9% (27.9% on the new       3.15%, open                   1.75%                         *Power grid*
                                       outline)
top grid DRC, M6.W.2 and V6.S          266 and 17,919               0                             0                             *Power grid*
core_clk skew within the top, SS       216.8 ps                     83.6 ps, open                 58.2 ps                       *Top closure*, *Clocks*
core_clk skew across partitions, SS    229.9 ps                     83.6 ps                       77.9 ps                       *Clocks*
top slack, func, SS                    -634 ps (chain ports)        +19.7 ps, chain ports false   +32.2 ps, chain ports false   *Top closure*
flat hold, FF                          -12.0 ps ring, -41.1 scan    -2.6 ps scan removal, open    +9.3 ps                       *Lane hold budgets*
lane PHY budgets                       400 ps                       400 ps, open                  430 / 440 ps, +61.6 ps        *Lane PHY budgets*
lane mutants                           23 of 30                     not judged, open              28 of 30                      *Lane testbench*
top mutants                            18 of 30                     24 of 30, open                25 of 30, open                *Top testbench*
top cells placed, taps and fill aside  26,570                       25,024                        24,842                        *Cell growth*, *Top closure*
lane cells placed, taps and fill aside 24,220                       22,849                        22,833                        *Lane cell growth*
RTL faults found by tests              2 open                       0 open (5 fixed)              0 open                        *RTL changes*
review finding R-1                     open                         built, reviewed, 4 faults     as before                     *Design review*, *Error-bit
                                                                    fixed                                                       bench*
review finding R-2, Gray spread        120.1 ps with derates        49.4 ps SS                    51.8 ps SS                    *Gray buses*
review finding R-3, cell growth        not broken down              by class, recovered           as before                     *Cell growth*
lane sign-off verdict                  --                           FAIL (bench faults)           PASS under the release bars   *Lane sign-off*
top sign-off verdict                   --                           FAIL                          FAIL (constrained, mutants)   *Top sign-off*
=====================================  ===========================  ============================  ============================  ==============================

The RTL changed for five faults: the malformed flag on every word of a block, the wake glitch,
a stale word held at a lane's input after a malformed EIOS, lock kept after a SKP with no E1 in
place, and a missed SKP drop on closely spaced SKPs. Each names its failing run.

What was not closed stands in the pending list with its figure and cause. Two classes have
their three attempts recorded there and in the class records: the chain ports' bound in func and
the top's mutant draw. The top's IR drop closed on rows at each lane's middle, where sign-off
feeds the lane's current in, and M9 at a quarter of the lane pitch; the core clock skew closed
once the branch enable registers were padded at the clock tree stage, to the middle of the top's
arrival range, instead of on the global routes' estimate.
