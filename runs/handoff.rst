Hand-off views
==============

``make handoff`` gathers the views of both levels into ``build/handoff/``. The lane's GDS,
abstract, netlist, SPEF and its three timing views come from the lane flow's own stages. The
top's GDS (merged with the lanes'), netlist and SPEF come from the top flow's finish and GDS
stages. Its abstract and its Liberty at SS, TT and FF are written from the routed top, one corner
a session, on the lane's view of the same corner. The SDC of both modes is written for each
level by the timer from the sign-off constraints read on the routed layout. No routing is run.
``scripts/manifest.py`` then lists every view with its size, SHA-256, the stage that made it with
the hash of that stage's inputs, and the commit, and writes no manifest when a view is missing or
empty. The top's GDS and its three Liberty views are marked as estimates, because the SRAM has no
layout and a typical view only.

The first run took the reference pins of the port budgets from the arrivals that the timer held
when the constraints were read, which was before the parasitics. At the top the ``core_clk``
budgets then referred to the read clock pin of lane 4's deskew SRAM. The parasitics are now read
first, so the reference pins follow the extracted trees, and each level's clock report at SS
names the same pins as its written SDC:

==========  =====================================================  ===============================================
clock       parasitics after the constraints                        parasitics first
==========  =====================================================  ===============================================
top         ``g_deskew[4].u_deskew.u_memory.u_array/rclk``          ``g_rewrite[4].u_rewrite.rewrite_word[40]``
core_clk
top         ``u_skp_group.add[1]``                                  ``u_skp_group.g_group[1].hold[5]``
tx_clk
lane        ``u_idle_control.read_enable``                          ``u_tx_elastic.memory[44][0]``
core_clk
lane        ``u_rx_descramble.key[14]``                             ``u_rx_elastic.entry[42][31]``
rx_clk
==========  =====================================================  ===============================================

Run
---

``make handoff THREADS=1`` on a copy of the baseline build of commit 4fa3a76, with the scripts of
commit 5c29560, took 118 s from an empty ``build/handoff/``. No flow stage ran again. It ended::

    manifest: 18 views at commit 5c29560a01f396c830b87ed02cf135ded2b83940, 4 of them estimates
    damaged copy rejected:
    FAIL rtmr_lane SDC scan: build/handoff_bad/rtmr_lane/rtmr_lane.scan.sdc is missing
    FAIL rtmr_top GDS: build/handoff_bad/rtmr_top/rtmr_top.gds is empty

The last lines are the kept bad case. The target builds a copy of the hand-off folder from links,
with the lane's scan SDC removed and the top's GDS empty, and passes only when the manifest
refuses that copy and names both faults.

=========================  ============  ====================================
view                       bytes         state
=========================  ============  ====================================
lane GDS                   29,973,546    routed
lane Liberty SS, TT, FF    about 0.57 M  routed
lane SDC func, scan        1,344,100     routed
                           452,794
top GDS                    76,277,016    estimate, SRAM without layout
top LEF abstract           109,865       routed
top Liberty SS, TT, FF     about 1.65 M  estimate, SRAM typical timing only
top netlist, with lane     6,284,139     routed
top SPEF                   23,594,730    routed
=========================  ============  ====================================

The views were read back in a fresh session of the router: both abstracts with the kit's LEF,
all six Liberty views (707 pins on the top's cell, 709 pins with the supplies in its abstract),
and the top's written ``func`` SDC on the routed top with its SPEF, which gave no warning and a
worst setup slack of -626.4 ps at SS, the scan-port bound that is open in the pending list.

Not checked
-----------

The views were not built from a clean checkout here. The run reused the baseline build, and the
flow's stages were only checked to be current. The top's Liberty was not compared with flat
timing of both levels. The GDS is the flow's own file and was not run through DRC or LVS again.
The synthesis stamp holds the thread count, so a build made with another ``THREADS`` is rebuilt
from synthesis. This run kept the baseline's ``threads=8`` in the synthesis options to reuse it.

Release build
-------------

``make THREADS=4 handoff`` ran on the release build in the clean checkout of commit baea295,
after both levels' release runs there (run record *Release 1.0*). It wrote the 18 views, four of
them estimates for the SRAM, with the manifest naming commit baea2956a808, and rejected the
damaged copy on its missing lane scan SDC and its empty top GDS. It took 45 s, since the views
rest on the layouts that were already built. The views were not read back in a fresh session,
and the clock tables in ``build/handoff/reports/`` were not compared with the flat measurements
quoted in the notes for integration.

Release 1.1
-----------

The Liberty views of both levels now carry both modes: each corner is written in a session of
its own for ``func`` and for ``scan``, and ``flow/merge_views.py`` adds the shift view's arcs on
``scan_clk`` to the functional view (run record *Lane views in both modes*). The lane's views are
the flow's own; the block's are written by ``flow/handoff.tcl`` into ``build/handoff_modes/`` and
merged into ``build/handoff/rtmr_top/``, and the manifest names the stamps of both sessions for
each. ``make handoff`` ran in the project's tree on the release 1.1 build, with ``doc/`` edited
and not yet committed, so the manifest names commit 161fbbd with ``-modified``. It wrote the 18
views, four of them estimates, merged 849 timing groups on ``scan_clk`` into each of the block's
three views, and rejected the damaged copy as before, in 1.5 minutes. The lane's merged views are
the ones the top's flow and sign-off read. The block's three merged views were read back by the
timer in a session of their own, without error; no design was timed with them.

Release 1.2
-----------

``make handoff`` ran as the last step of ``make release`` in the clean clone of commit 506c6ab,
after both levels were rebuilt from an empty build folder and judged there. It wrote the 18
views, four of them estimates, with the manifest naming commit 506c6ab43149 and no local change,
merged 849 timing groups on ``scan_clk`` into each of the block's three Liberty views, and
rejected the damaged copy on its missing lane scan SDC and its empty top GDS, in 1.3 minutes.
The views were not read back in a fresh session.

Release 1.3
-----------

The block's views are now the ECO top's: its GDS (merged with the lanes'), netlist and SPEF come
from the ECO stage, and its abstract, Liberty and SDC are written from the ECO's final database
(``HANDOFF_TOP_BUILD``). ``make handoff`` ran as the last step of ``make release`` in the clean
clone of commit 8cc0b2e, after the lane, the frozen top and the ECO top were built from an empty
build folder and judged there. It wrote the 18 views, four of them estimates, with the manifest
naming commit 8cc0b2e169fd and no local change, merged 849 timing groups on ``scan_clk`` into
each of the block's three Liberty views, and rejected the damaged copy on its missing lane scan
SDC and its empty top GDS, in 1.4 minutes. The block's views grew with the ECO:

=========================  ============  ====================================
view                       bytes         state
=========================  ============  ====================================
top GDS                    85,570,982    estimate, SRAM without layout
top LEF abstract           111,949       routed
top Liberty SS, TT, FF     2,671,355     estimate, SRAM typical timing only
                           2,594,390
                           2,473,920
top netlist, with lane     6,594,153     routed
top SPEF                   27,160,582    routed
top SDC func, scan         902,519       routed
                           613,071
=========================  ============  ====================================

The views were not read back in a fresh session, and the block's Liberty carries the ECO top's
setup miss at SS as it stands.

Release 1.4
-----------

The block's views are again the top's own flow's: GDS merged with the lanes', netlist and SPEF
from its final stage, abstract, Liberty and SDC written from its final database. ``make handoff``
ran as the last step of ``make release`` in the working checkout at commit 042b3d4, after both
levels were judged under the release bars. It wrote the 18 views, four of them estimates, with the
manifest naming commit 042b3d4, merged 849 timing groups on ``scan_clk`` into each of the block's
three Liberty views, and rejected the damaged copy on its missing lane scan SDC and its empty top
GDS, in under a minute:

=========================  ============  ====================================
view                       bytes         state
=========================  ============  ====================================
lane GDS                   29,515,000    routed
top GDS                    77,214,256    estimate, SRAM without layout
top LEF abstract           111,969       routed
top Liberty SS, TT, FF     2,489,970     estimate, SRAM typical timing only
                           2,491,407
                           2,392,576
top netlist, with lane     6,468,048     routed
top SPEF                   24,429,019    routed
top SDC func, scan         904,997       routed
                           621,502
=========================  ============  ====================================

The views were not read back in a fresh session.


Rejoin repair
-------------

``make handoff`` ran on its own in the working checkout at commit e5b3a92, on the layouts of the
rejoin repair (run record *Rejoin of a late member*), outside a release. It wrote the 18 views,
four of them estimates, with the manifest naming commit e5b3a92, and rejected the damaged copy on
its missing lane scan SDC and its empty top GDS, in under a minute. The lane's views are those of
release 1.4. The top's changed:

=========================  ============  ====================================
view                       bytes         state
=========================  ============  ====================================
top GDS                    77,383,684    estimate, SRAM without layout
top LEF abstract           111,967       routed
top Liberty SS, TT, FF     2,526,639     estimate, SRAM typical timing only
                           2,506,431
                           2,401,961
top netlist, with lane     6,414,574     routed
top SPEF                   24,373,524    routed
top SDC func, scan         907,529       routed
                           594,222
=========================  ============  ====================================

The views were not read back in a fresh session, and no release has been made of them.

Relock repair
-------------

``make handoff`` wrote the 18 views, four of them estimates, from the layouts of the relock
repair (run record *Error bit 1 after a relock in the cycle of the loss*), outside a release, in
47 seconds, with only document changes uncommitted on top of commit 9fceac8. Run again at commit
6286d4e, which holds those documents, it found every view up to date and wrote the manifest
naming that commit. Both runs rejected the damaged copy on its missing lane scan SDC and its
empty top GDS. Both levels' views changed:

=========================  ============  ====================================
view                       bytes         state
=========================  ============  ====================================
lane GDS                   29,744,108    routed
lane LEF abstract          35,005        routed
lane Liberty SS, TT, FF    853,743       routed
                           840,908
                           850,687
lane netlist               3,103,923     routed
lane SPEF                  17,061,163    routed
lane SDC func, scan        1,370,665     routed
                           830,471
top GDS                    77,446,286    estimate, SRAM without layout
top LEF abstract           111,938       routed
top Liberty SS, TT, FF     2,725,146     estimate, SRAM typical timing only
                           2,634,204
                           2,521,856
top netlist, with lane     6,441,068     routed
top SPEF                   24,276,301    routed
top SDC func, scan         905,525       routed
                           624,230
=========================  ============  ====================================

The views were not read back in a fresh session, and no release has been made of them.
