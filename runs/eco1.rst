Functional ECO 1 of the top
===========================

``rtmr_top_eco1`` is release 1.2's routed top after the deskew change of *Functional ECO of the
top*: a patch on a copy of the sources and a scripted stage on the frozen database. The figures
below come from one ``make eco-final`` at commit 4de63c7 and one ``signoff run
signoff/rtmr_top_eco1.toml --record`` at commit 8054440, on the frozen lane and top that make
rebuilt from the same checkout and after the lane's own sign-off run in the same build folder.
The first version of the change, judged at commit f140466, is summed up at the end. Release 1.3,
from an empty build folder at commit 8cc0b2e, which changes only records and the pending list
after 8054440, built the same ECO DEF byte for byte and gave the same sign-off figures
(*Releases*, Release 1.3).

Cases and the runs on release 1.2
---------------------------------

The cases and their causes are in *Functional ECO of the top*, and every scenario in *Top bench
runs for the deskew change*. ``make eco-cases`` runs each case on release 1.2's RTL, with a
checker of the full-buffer rule bound to its deskew, where it must fail in its own check, and
the twelve runs of the patched bench on the patched RTL, where all must pass. At commit
723b1bb all nine passed:

=========  ==================  ========================================  ===========================================
case       scenario            run                                       first failure on release 1.2 (seed 1)
=========  ==================  ========================================  ===========================================
1          ``deskew_full``     ``+test=skew``                            7,839.7 ns, write at a full buffer, lane 7
1, E-5     ``deskew_stall``    ``+test=sris``                            5,300.9 ns, write at a full buffer, lane 4
2          ``reform_header``   ``+test=ring``                            8,899.2 ns, point given up: skew error
2, x1      ``reform_x1``       ``+test=ring``                            11,987.2 ns, a block ahead of the point
3          ``header_twice``    ``+test=eieos_pair``                      21,916.1 ns, two invalid headers: skew error
4, E-1     ``eieos_header``    ``+test=polarity``                        6,535.5 ns, second EIEOS invalid: skew error
5, E-2     ``drain_end``       ``+test=training``                        9,155.2 ns, drain end: skew error
6, E-4     ``drain_header``    ``+test=partial_idle``                    10,976.0 ns, start in the drain: skew error
E-3        ``reform_header``   ``+test=ring``                            9,670.9 ns, close points: skew error
=========  ==================  ========================================  ===========================================

The review of the plan before the patch (*Review of the deskew ECO*) found five faults, E-1 to
E-5, each with a failing run on release 1.2. All five were upheld and fixed in the specification
and the patch, and *Design review*, section *Deskew ECO*, lists them with the runs that cover
them.

Patch
-----

====================================  =====  =======  ============================================
patch                                 added  removed  files
====================================  =====  =======  ============================================
``eco/rtmr_top_eco1.rtl.patch``       106    32       ``rtmr_top``, ``top_deskew``, ``top_deskew_link``
``eco/rtmr_top_eco1.bench.patch``     764    3        the top testbench and its model package
====================================  =====  =======  ============================================

Synthesis of the patched top gives 19,198 cells and 4,409 registers, against 17,362 and 4,121 of
the frozen one. The cone comparison finds 964 changed roots, 336 added and 48 removed
registers, 4,957 gates to bring in and 1,000 frozen gates to reuse as sources.

Layout before and after
-----------------------

The stage is described in *ECO stage of the top*, whose third version this is: each new
register is a scan flop in the top's chains, frozen drivers get a buffer for far new loads, and
the repair on the global route's wires repeats while it gains.

=======================================  ====================  ============================
figure                                   release 1.2 top       ECO top
=======================================  ====================  ============================
cells added / removed / resized / moved                        6,774 / 3,216 / 157 / 0
nets rerouted (sign-off's count)                               15,386
router violations                        0                     0
setup, func, SS / TT / FF                +41.7 ps (SS)         -131.0 / +88.0 / +184.5 ps
setup, scan, SS / TT / FF                                      +557.1 / +601.9 / +626.8 ps
hold, func, SS / TT / FF                                       +37.9 / +23.4 / +14.7 ps
hold, scan, SS / TT / FF                 +8.4 ps (FF)          +17.7 / +8.4 / +3.3 ps
slew limit, pins over at SS / TT / FF    0                     45 / 0 / 0
static IR drop                           1.750% VDD            1.750%
power, workload, lanes counted           166.0 mW              166.8 mW
cell area of the top, synthesized cells  3,352.2 um2, 17,346   3,706.7 um2, 19,182
wire length                              320,572 um            402,952 um
scan flops on the top's chains           4,013                 4,349
=======================================  ====================  ============================

The release 1.2 column is that release's sign-off record; it kept the worst figure of each kind
only. The ECO column is this run's sign-off, per mode and corner.

Setup misses at SS in func on 31 of 9,845 endpoints (1.75 ns in all)::

    fail setup/func/SS: -0.13098 ns (at least 0), lane_read[7]$_SDFF_PP0_/QN to
         g_link[0].u_deskew_link.settle[3]$_SDFFE_PP0P_/D; 31 of 9845 endpoints miss, by 1.75 ns in all

The late paths start at the lanes' read flags and at the new overrun and note flags and end in
link 0's drain count and stepping registers, 20 to 30 cells deep, through the link's timeout,
retry and drop terms, which the change makes two to three gates deeper. The changed nets that
cross the row of SRAMs find no tracks beside them, which the frozen route filled to 65 to 86%,
and the route takes them round over the lanes. The stage reads -128.2 ps on its own extraction.
Three attempts have missed setup: the repair on the global route's wires with a threshold swap
(-130.1 ps at f140466), the registered note flag with buffers for frozen drivers and a slew
margin (-196.9 ps in the stage's report), and the repair repeated on each new global route
(-131.0 ps). The routed repair stops because most of its new cells do not route beside the
SRAMs. The row stays open in ``signoff/pending`` with this figure.

The 45 pins over the slew limit at SS (worst 391.7 ps at
``u_crossbar.g_destination[7].word_register[7]/D``) are mostly on frozen nets whose pins did
not change but whose wires the router took up again beside the changed nets, so neither the
buffers for frozen drivers nor the repair, which keeps to changed nets, reaches them. The 170
pins of the first version, on frozen nets that gained new loads, are gone, and so are the
misses at TT and FF.

Sign-off
--------

The run ended in SIGNOFF FAIL: 26 checks passed, electrical and goals failed, mutants and slack
were open on rows of the pending list, and antenna, rebuilt, faults and record had nothing to
judge (record wrote the 14 figures of ``runs/signoff.csv``)::

    FAIL  electrical   11 of 17 items passed, 259 s
    OPEN  slack        41 of 42 items passed, 266 s
    OPEN  mutants      1 of 2 items passed, 3193 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  goals        5 of 6 items passed, 0 s
            fail cells_added: 6774 (at most 6700)
    SIGNOFF FAIL rtmr_top_eco1 (not signed off): 26 passed; failed: electrical, goals; open: mutants, slack

The electrical check failed on the 45 slew pins at SS and, besides, on the four pending rows of
TT and FF that nothing failed any more; those rows went in the next commit. Bench (26 of 26
items), coverage, gate simulation (24 of 24), equivalence and the RTL check of the final
netlist, crossings, constraints, DRC, LVS, routing, IR drop, power and levels passed. The
control draw of mutants caught 16 of 20, and the general draw 25 of 30 against 26, with the
same five survivors as the first version: four are the frozen top's own, and the fifth inverts
a bit of lane 7's full-flag threshold, which acts only past the tolerated skew
(``signoff/pending``).

The frozen check passed its 7 items: ports, pins, pin order, outline, placement and clock tree
of release 1.2's final DEF, with 3,216 placement changes (the removed cells) and 384 clock tree
changes (336 added and 48 removed registers) allowed by ``except``, whose list of removed gates
``scripts/eco_except.py`` writes. The goals are derived from the cone in *ECO stage of the
top*, section *Goals*: at most 6,700 cells added, 3,400 removed, 0 moved and 15,800 nets
rerouted. All but the cells added are met; the stage's repair put in 1,481 cells, 28% of the
cone against the 14.4% that the goal allows.

The project's measurements on the ECO top (``make eco-checks``) are those of the release run,
in *Releases*, Release 1.3.

First version
-------------

The first version of the change (stage of 8055e70, sign-off with ``--record`` at f140466) kept
the note's zero test on the link's path, left the new registers off the scan chains and held
frozen drivers of changed nets at their size. Its sign-off read -130.1 ps of setup at SS in func
on 22 endpoints, from lane 3's ``missed_words`` through the retry term, and 170, 6 and 3 pins
over the slew limit at SS, TT and FF on frozen nets that gained loads in new cones. Its stage
added 6,221 cells and removed 3,094, and its goals (6,400 and 3,250) were met. The general
mutant draw caught 25 of 30 there too. Its levels check failed, and its power of 67.0 mW counted
no lane, because the lane had not been judged in that build folder, so its recorded figures were
not kept. The first reset simulation on it failed on the count assertion in all eight lanes at
6,833 ps, since a four-state simulation holds the count unknown until the first reset, and both
assertions now fail only on known values (commit a92f746).

Not checked
-----------

- Stale words in the transmit buffers after a short wake fail on release 1.2 and the ECO top
  alike (``tx-stale-words``); the change does not touch them.
- Capture of the new scan flops was not simulated; shift through them was (*ECO stage of the
  top*).
- The threshold of 20 um for a frozen driver's buffer and the limit of three repair rounds were
  not varied.
