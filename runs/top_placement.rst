Top: first placement on the lane abstract
==========================================

The top was placed on the lane's abstract (outline 42.28 x 123.93 um, pins and M5 supply
straps) and its placed slow-corner timing view. The outline follows from the lane: eight lanes
at a pitch of 46.224 um with 3.94 um channels, 2.16 um above the south edge, and a 24 um band
above them, which gives 375.41 x 150.12 um (2.50 to 1). Every SRAM stands in the band above the
middle of its lane, pins facing the lane's receive half.

Setup misses only on ``core_clk``: 242 endpoints, worst -140.0 ps, total -19,684 ps. Every
failing path starts at ``at_marker`` of a deskew unit, 240 of them at lane 7's, and ends in the
link logic or in the address and count registers of all eight deskew units::

    g_deskew[7].u_deskew.at_marker$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   211.85   211.85
    _13717_/Y (INVx2_ASAP7_75t_L)                                     144.17   356.02
    ...
    g_deskew[1].u_deskew.next_address[0]$_DFFE_PP_/D                           1010.49
    -140.05   slack (VIOLATED)

The marker of one lane reaches every lane's deskew state in one cycle, across most of the row,
through a net that synthesis left to the layout to buffer. Placement cannot shorten that. It
needs a register stage, or a copy of the marker per destination, in the RTL of the deskew
units.

Fences that hold each lane's deskew registers in the band above that lane, west of its SRAM,
were tried on global placement alone (no chains):

==========================  ==============  ===============
figure                      free            deskew fenced
==========================  ==============  ===============
core_clk setup (ps)         -101.3          -70.8
core_clk TNS (ps)           -1,886          -417
tx_clk setup (ps)           +192.3          -70.6
HPWL (um)                   175,267         231,128
==========================  ==============  ===============

The fences add a third to the wire length and move the misses to ``tx_clk``, because the rest of
the band's logic has to fit around them (the placer counts every fence as closed to other
cells). They were not adopted. Without them the deskew registers of a lane spread along the band
towards the link logic (lane 0's from x = 22 to 233 um). That is left until the cross-lane path
above is registered, which will decide where the deskew state should sit.

Not checked yet: the lanes' ``rx_rst_n`` pins are reported as unconstrained endpoints, because
the lane's view has no check there; the flow lets exactly those eight pins pass. Hold waits for
the clock tree.
