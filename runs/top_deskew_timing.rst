Top: registered deskew read decision
====================================

At global placement of the top (SS, 5% OCV, locked uncertainty) ``core_clk`` missed by 140 ps on
242 endpoints. 240 of them started at ``g_deskew[7].u_deskew.at_marker`` and 2 at lane 6's. The
deskew's flags (word held, alignment point at the read address, near full) were registers at
each lane's column, but the link's read decision was combinational in the centre and went
straight back into every member lane's pointer and marker registers. A flag of lane 7 crossed
the whole 375 um row to reach lane 1 in one cycle, with the decision between::

    211.85  211.85 ^ g_deskew[7].u_deskew.at_marker$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    144.17  356.02 v _13717_/Y (INVx2_ASAP7_75t_L)
    ...
    114.88  710.00 v _14311_/Y (AO332x1_ASAP7_75t_R)
    ...
      0.06 1010.49 ^ g_deskew[1].u_deskew.next_address[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
           -140.05   slack (VIOLATED)

The read decision, and the joined, drop and discard state that the lanes take from it, are now
registers at the centre of the band. To keep the read in the cycle after the SRAM write, each
lane's deskew registers its flags one cycle ahead, for the next cycle both with and without a
read in it, counting the word in the top input register and the lane word at the port. The
centre takes the right pair with its own read and discard registers, so the link controllers
run one cycle ahead of the lanes. The marker positions are now one bit per SRAM entry instead
of a head and next address, which makes the two-step lookahead a few multiplexers. The
elastic read to transmit elastic write path stays 10 ``core_clk`` cycles (the stand-in bench
measures 7 cycles inside the top with lanes aligned, as before), and the deskew tolerance and
near-full level are unchanged.

Both netlists were synthesized with the same script and four threads, and placed with the
top floorplan, grid and placement scripts on the same lane views.

==========================  ==================  ==================
figure                      before              after
==========================  ==================  ==================
top cells (synthesis)       12,173              14,196
top registers               3,492               3,725
core_clk setup WNS / TNS    -140.0 / -19,684.1  -54.7 / -148.8
core_clk hold WNS           42.9                42.8
tx_clk setup WNS            187.9               164.8
ring_clk setup WNS          480.4               473.7
rx_clk_n hold WNS / TNS     -7.0 / -200.9       -7.0 / -200.9
==========================  ==================  ==================

``core_clk`` still misses by 54.7 ps. The worst path no longer crosses the row twice. It runs
from a lane's registered flag (``g_deskew[3].u_deskew.keep_full``) once into the centre and
then through the link controller's overflow, drop and membership terms to
``g_link[0].u_deskew_link.required[0]``, about nine gates after the crossing. The next step is
to take ``required`` and ``stepping`` out of that cone, for example by registering the overflow
and timeout terms a cycle earlier. A run between the two steps, with the discard select still
computed after the crossing, gave -89.1 / -1,046.8 ps. The cell count is now 196 over the
14,000 cells planned for the top, mostly the 256 marker bits and their read multiplexers.

Not checked: the failing endpoint count of the last run (the flow's report lists only the worst
path per group), hold after repair, and the project's top testbench, which was not run. The
stand-in bench in the top's scratch folder passed all eleven cases in Verilator.
