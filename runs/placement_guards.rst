Placement guards
================

The placement stage of each level stops with an error on four faults, so that CI fails on them:
an endpoint that no constraint reaches (``check_setup``), a constraint that matches no object
(the timer's warning read as an error), a macro that is movable, turned, off the die or the site
grid, or covered by another cell, and a supply pin that is open or on a net of the wrong kind.
Each was shown on a kept bad case, run by ``make check-guards`` on a copy of the level's
floorplan, which passes only if every case stops the run with its own message:

==================================  =====  ===============================================
case                                level  message
==================================  =====  ===============================================
``place_unconstrained.sdc``         lane   1 constraint gaps (``tx_idle``)
``place_unmatched.sdc``             lane   2 constraints ... match nothing
``place_supply_open.tcl``           lane   2 supply pins are not on their supply nets
``place_macro_overlap.tcl``         top    43 macro placement faults
==================================  =====  ===============================================

The macro case moves lane 3's SRAM 20 um down onto its lane and 13 nm off the grid, and the run
reports the SRAM as movable, off the grid and overlapping 41 other instances. The same placements
without the cases pass all four checks, with 0 macros in the lane and 16 in the top.
