Functional ECO 1 of the top
===========================

``rtmr_top_eco1`` is release 1.2's routed top after the deskew change of *Functional ECO of the
top*: a patch on a copy of the sources and a scripted stage on the frozen database. The figures
below come from one ``make eco-final`` and one ``signoff run signoff/rtmr_top_eco1.toml
--record`` at commit f140466 (the stage of 8055e70 and the bench patch of 45c280b), on the
frozen lane and top that make rebuilt from the same checkout. The RTL patch changed afterwards in
its assertions alone (commit a92f746), and the ECO's synthesis of that patch is byte for byte the
one that the stage used.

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
``eco/rtmr_top_eco1.rtl.patch``       98     32       ``rtmr_top``, ``top_deskew``, ``top_deskew_link``
``eco/rtmr_top_eco1.bench.patch``     677    3        the top testbench and its model package
====================================  =====  =======  ============================================

Synthesis of the patched top gives 19,031 cells and 4,377 registers, against 17,362 and 4,097 of
the frozen one, and reads -15.4 ps of setup on ideal clocks before any repair, against -24.9 ps.
The cone comparison finds 956 changed roots, 328 added and 48 removed registers, 4,753 gates to bring
in and 945 frozen gates to reuse as sources.

Layout before and after
-----------------------

The stage is described in *ECO stage of the top*. Against its first run, the repair now runs a
second time on the incremental global route's wires, which go round the SRAMs where the
placement estimate saw none, and cells on paths still late on the extracted wires take the
fastest threshold flavour of their master, which keeps their layout and pins.

=======================================  ====================  ====================
figure                                   release 1.2 top       ECO top
=======================================  ====================  ====================
cells added / removed / resized / moved                        6,221 / 3,094 / 180 / 0
nets rerouted (stage's count)                                  11,541
router violations                        0                     0
setup, func, SS / TT / FF                +41.7 ps (SS)         -130.1 / +124.4 / +212.5 ps
setup, scan, SS / TT / FF                                      +557.3 / +602.0 / +626.8 ps
hold, func, SS / TT / FF                                       +50.2 / +32.5 / +14.9 ps
hold, scan, SS / TT / FF                 +8.4 ps (FF)          +22.3 / +12.3 / +4.4 ps
slew limit, pins over at SS / TT / FF    0                     170 / 6 / 3
static IR drop, VDD / VSS                1.750% / 1.517%       1.67% / 1.50%
cell area of the top, synthesized cells  3,352.2 um2, 17,346   3,648.8 um2, 19,015
wire length                              320,572 um            393,891 um
=======================================  ====================  ====================

The release 1.2 column is that release's sign-off record; it kept the worst figure of each kind
only. The ECO column is this run's sign-off, per mode and corner. Whether its IR drop counts the
lanes' current, which release 1.2's did, was not checked (see *Sign-off* for the lanes' power).

Setup misses at SS in func on 22 of 9,501 endpoints (1.602 ns in all). The five late paths that
sign-off reports start at lane 3's new note count (``missed_words``) and end in link 0's drain
count, stepping and stop registers, through the link's retry term. Before the threshold swap the
stage's own report also named link 2's drain count, from a member register of the link map::

    fail setup/func/SS: -0.13013 ns (at least 0), g_deskew[3].u_deskew.missed_words[1]$_DFFE_PP_/QN
         to g_link[0].u_deskew_link.stepping[1]$_SDFF_PP0_/D; 22 of 9501 endpoints miss, by 1.602 ns in all

Two causes add up. The retry term is deep: the worst path passes 22 cells in 887 ps from the
note count's output to the stepping register, 172 ps of it in the note's zero test. Then the
changed nets
that cross the row of SRAMs find no tracks beside them, which the frozen route filled to 65 to
86%, and the route takes them round over the lanes: four nets of this path hold 37 to 43 fF each,
and elsewhere nets of 20 um of pin span hold up to 180 um of wire. The frozen drivers of such
nets are held at their size, and the 170 slew misses sit on them. The repair on the global route's wires took the
stage from -534 to -189 ps, and the threshold swap to -143 ps in the flow's report. The next
attempts are a registered note flag in the patch, which takes the zero test off the path, and
resizing the frozen drivers of changed nets in place.

Sign-off
--------

The run ended in SIGNOFF FAIL: 26 checks passed, and mutants, slack, electrical and levels
failed; antenna, rebuilt, faults and record had nothing to judge::

    FAIL  mutants      1 of 2 items passed, 3090 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    FAIL  levels       0 of 1 items passed, 0 s
            fail rtmr_lane: no run of its own has judged this GDS; see 'signoff help levels'
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF FAIL rtmr_top_eco1 (not signed off): 26 passed; failed: mutants, slack, electrical, levels

Bench (26 of 26 items), coverage, gate simulation (24 of 24), equivalence and the RTL check of
the final netlist, crossings, constraints, DRC, LVS, routing, IR drop and power passed. The
control draw of mutants caught 16 of 20, and the general draw 25 of 30 against 26: four of its
survivors are the frozen top's own, at the same places, and the fifth inverts a bit of lane 7's
full-flag threshold, which acts only past the tolerated skew (``signoff/pending``). The levels
check and the power figure need the lane's own sign-off run in the same build folder, which this
run did not have: the lane was rebuilt to release 1.2's layout but not judged again, so the
power of 67.0 mW counts the top's cells without the eight lanes (166.0 mW with them at release
1.2). ``make signoff`` judges the lane first. For the same reason the figures that ``--record``
wrote were not kept in ``runs/signoff.csv``; they are to be written by the next run of ``make
signoff SIGNOFF_FLAGS=--record``.

The frozen check passed its 7 items: ports, pins, pin order, outline, placement and clock tree
of release 1.2's final DEF, with 3,094 placement changes (the removed cells) and 376 clock tree
changes (328 added and 48 removed registers) allowed by ``except``. The goals are derived from
the cone in *ECO stage of the top*, section *Goals*: at most 6,400 cells added, 3,250 removed,
0 moved and 15,200 nets rerouted. The share of moved neighbours in the last of these was set
after the stage's first run had counted them, and that record says so.

The project's measurements on the ECO top (``make eco-checks``), with the frozen lanes:

=====================================  =======================================================
measurement                            ECO top
=====================================  =======================================================
flat timing, both modes, SS and FF     fails 3 of 68 checks: setup -141.4 ps on core_clk at SS
                                       (total -2.11 ns), the path of the sign-off's worst; hold
                                       +4.7 ps worst
clock skew and insertion               passes 94 checks: core_clk skew 63.4 ps within the top,
                                       insertion 394.0 to 457.4 ps
Gray buses                             passes 186 checks
cell mix, utilization, channels        passes 11 checks, channels 4.00 um
four-state reset simulation            0 unknown control outputs at seeds 1 to 4
scan shift simulation                  the top's four chains, 0 mismatches
idle against full power                4.3% at the top, 1.7% in each lane
latency, RTL and routed netlists       10 core cycles in phase, 11 with lanes apart; SKP loop
                                       0 of 2,500 cycles off the 2-cycle rule
=====================================  =======================================================

The first run of the reset simulation on the ECO top failed: the deskew's count check fired in
all eight lanes at 6,833 ps, because a four-state simulation holds the count unknown until the
first reset. Both assertions now fail only on known values (commit a92f746); the figures above
come from that patch. The latency step on the routed netlist first stopped on the cell models'
path, which named the frozen measurements' folder, and passed once the path followed the
simulation folder (commit 818c42f).

Not checked
-----------

- The new registers are plain flip-flops outside the scan chains (``signoff/pending``, row
  ``eco-scan``). Scan shift of the four chains passes because the chains were closed where the
  removed registers stood.
- Stale words in the transmit buffers after a short wake fail on release 1.2 and the ECO top
  alike (``tx-stale-words``); the change does not touch them.
- The release bars (``--release``) and one ``make release`` of 1.3 from an empty build folder
  have not run.
