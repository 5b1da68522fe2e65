Lane views in both modes
========================

The top's sign-off timed the lanes through one timing view of each corner, written from the lane's
``func`` constraints. In ``scan`` the top holds the functional clocks at 0, so every arc of that
view was dead, and the lanes' chain ends reached the top's ``scan_out`` ports with no arrival
(release build of commit baea295)::

    fail endpoints/scan: 32 endpoints are unconstrained: scan_out[0], scan_out[10], ...

The same view also left the lanes' ``scan_clk`` pins without the clock attribute and without
the insertion of ``scan_clk`` inside the lane, so the top's ``scan_clk`` tree was balanced to the
lanes' pins and not to their registers.

Fix
---

Each corner's view is now written in two sessions of its own (``flow/views.tcl``): the
functional view from ``sdc/rtmr_lane.func.sdc`` as before, and the shift view from
``sdc/rtmr_lane.scan.sdc``. The model writer leaves out exceptions given with ``-to``, so the
scan constraints' false path to the scan flops' D pins would have given every functional input
of the lane a setup and hold check on ``scan_clk`` that no shift cycle makes; the shift session
disables those checks (``set_disable_timing -from CLK -to D``) instead. ``flow/merge_views.py``
then adds the shift view's timing groups on ``scan_clk`` to the functional view, with the clock
pin's own (minimum period, pulse width, clock tree path) and the clock attribute, and renames
the shift view's table templates. It stops on a pin that only one view has, on a timing group of
the shift view that hangs on another clock, and on an arc on ``scan_clk`` that the functional
view has already; ``make check-merge-views`` runs it on two small views and on a faulty one
(``tests/cases/merge_views``), which it refuses. The block's hand-off Liberty is merged from its
two modes in the same way.

With the merged view on the release layout (trial, ``signoff run --only constrained,slack``),
``endpoints/scan`` passed and the slack check passed 42 of 42, and one new item failed::

    fail clock/func: 8 register clock pins have no clock: u_lane0/scan_clk, u_lane1/scan_clk, ...

In ``func`` the top's root muxes stop ``scan_clk``, but the lane's view hides the lane's own
muxes. ``sdc/rtmr_top.func.sdc`` now holds ``scan_clk`` at 0, as the tester does in that mode,
just as ``sdc/rtmr_top.scan.sdc`` holds the functional clocks at 0; the flow's constraints free
it again.

The top was then rebuilt from its floorplan on the new views. Two more changes came from reading
that build:

- Its worst ``core_clk`` path at the flow's end ran from ``u_lane1/core_rx_word[38]`` through
  16 hold buffers. The flow's constraints leave ``scan_en`` free, so the lanes' outputs, now with
  arcs on ``scan_clk``, were timed into the top's scan flops' D pins on ``scan_clk`` too, and
  hold repair padded functional paths for a check that no shift cycle makes. The flow's
  constraints now cut ``scan_clk`` paths into those D pins, as the scan constraints of sign-off
  do for all clocks.
- Sign-off then failed the output hold of the block's functional outputs in ``scan``::

      fail output_hold/scan/FF: -0.036636 ns (at least 0), u_lane6/tx_idle to tx_idle_6; 264 of 381 endpoints miss

  The lanes' ``tx_data`` and ``tx_idle`` move on ``scan_clk`` in shift, and the top's budgets
  count from the mean arrival at the top's own registers (414.6 ps at FF, at
  ``u_link_map.link_valid[1]``), while the lanes' registers were clocked about 100 ps earlier.
  With the lanes' insertion in their views, the tree builder had balanced the root muxes' inputs
  against the lanes' registers, although the top's registers stand behind the muxes and the
  trees below them.

Two ways of building ``scan_clk`` were then tried:

- In a second call after the trees below the muxes, with the sinks' insertion counted. Sign-off's
  view read the outputs' hold at +4.5 ps, but flat timing (``make measure``), which reads both
  levels' netlists, found them 33 ps short::

      FAIL worst hold, u_lane1/u_tx_serialize.tx_idle$_DFF_P_/QN to tx_idle_1      -32.9 ps  limit 0.0

- In a second call with ``-no_insertion_delay``, so that the muxes' inputs and the lanes' pins
  are balanced alone, as before the change. The lanes' registers then come after the top's mean,
  as the shift budgets assume (the lane's ``scan_in`` keeps 90 ps of hold for it, in the lane's
  scan constraints), and both flat timing and sign-off pass. This is the flow now.

Figures
-------

Flow figures are the flow's final report (``6_final.slack``) at SS setup and FF hold; the
baseline is the top of commit 7aec19b rebuilt the same way on the functional views, for
comparison.

=============================================  ============  ==========  ============  ====================  ====================
build                                          core_clk      all hold    hold buffers  sign-off slack        flat timing
                                               setup (flow)  FF (flow)   in the top    (setup / hold)        (setup / hold)
=============================================  ============  ==========  ============  ====================  ====================
functional views (7aec19b, rebuilt)            +16.1 ps      +9.3 ps     3,016         --                    --
merged views, scan_clk into D pins timed       +1.9 ps       +7.7 ps     --            --                    --
merged views, those paths cut                  +5.0 ps       +7.5 ps     2,498         output hold -36.6 ps  --
scan_clk after the muxes, insertion counted    +9.3 ps       +7.7 ps     --            +17.6 / +4.5 ps       -32.9 ps hold, scan
scan_clk after the muxes, pins balanced alone  +3.1 ps       +7.4 ps     --            +8.9 / +6.9 ps        +4.6 / +7.4 ps
=============================================  ============  ==========  ============  ====================  ====================

Sign-off's ``constrained`` check passes ``endpoints/scan`` and ``endpoints/func`` on these
builds; the two pending rows and the early run's ``endpoints/func`` row are removed. On the last
build the worst setup path runs through the crossbar from a lane's deskew store to a crossbar
destination register, as on earlier builds. Its margin moves by 10 to 20 ps from one build of the
top to the next, with no change to the functional constraints or views; the release build of
commit baea295 had +32.2 ps at sign-off and +17.1 ps flat.

What stays open
---------------

The chain ports in ``func`` keep their two ``tool:`` rows (``input_delay/func`` and
``output_delay/func``). The check was run again with the installed ``signoff`` 1.6d on the
release 1.0 layout before this change, and again on each build here, and still wants a bound of at
most 0.7 ns on those ports. Reading the views for this change showed one more reason why the 700 ps
bound cannot be met at the top: the lane's view counts its clock insertion into every arc, about
250 ps of ``core_clk`` at SS (its ``max_clock_tree_path`` is 248 to 320 ps), so a bound with
``-ignore_clock_latency`` at the top still counts the lane's own tree, which a flat analysis
would not. Inside the lane the path from a chain's last register's clock pin to its ``scan_out``
pin is 191 to 287 ps at SS.

An early run of the top on its synthesized netlist with the lanes' views present fails
``exceptions`` on the false path from ``scan_in`` in ``func``, which matches no path until the
flow has stitched the top's own chains; in CI the early run of the top comes before the lanes'
views exist and reports it as a note.

Both items are closed in release 1.2: the locked top limits no longer cap the bound, the chain
ports carry a 7.5 ns bound in ``func`` in place of the false path, the ``tool:`` rows are gone,
and the early run with the lanes' views passes ``exceptions``, in CI too (*Chain ports in func*).
