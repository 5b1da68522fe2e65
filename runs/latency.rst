Latency and the SKP loop, RTL and routed netlists
=================================================

The latency bench (``tests/latency``) follows every data word of one x8 link from the first
member lane's elastic read register to the transmit elastic write, with every receive clock in
phase, and checks the grouped SKP loop at the lane ports with the receive clocks 5,000 ppm fast.
``make latency`` runs it twice, on the RTL and on the routed netlists of both levels (the top's
``final.v`` with the lane's ``final.v`` under its eight instances, cells modelled from the kit's
Liberty as in the scan shift simulation, the SRAM from its model). The netlist run is a
zero-delay simulation, so it shows the cycles the netlists take and not their timing, which the
timing reports cover.

Results
-------

=========================================  =========  =================  =================
figure                                     limit      RTL                routed netlists
=========================================  =========  =================  =================
elastic read to transmit write, worst      14 cycles  10                 10
words measured                             1,000 min  2,393              2,393
words written to members in other cycles   0          0                  0
SKP loop, cycles off the 2-cycle rule      0          0 of 2,500         0 of 2,500
SKP drops requested in the window                     1,855              1,855
=========================================  =========  =================  =================

From the netlist run::

    2393 words at 10 core cycles
    LATENCY core_cycles 10 limit 14 over 2393 words
    SKP loop: 0 of 2500 tx_clk cycles off the 2-cycle rule, drop requested in 1855
    LATENCY PASS

Both meet the specification. Every word takes exactly the 10 cycles of the pipeline in the
specification's section Latency, because with the receive clocks in phase every member lane
reads the word in the same cycle. The up to 3 cycles by which member lanes can differ at the read
did not occur in this run.

Check of the check
------------------

``make latency-bad`` runs the RTL bench with its limit lowered to 9 cycles (``+limit=9``), and
the bench fails::

    LATENCY core_cycles 10 limit 9 over 2393 words
    LATENCY FAIL

Not covered
-----------

The bench sees the word at the lane's ``core_tx_word`` port and adds the two cycles of the lane
input register and the elastic write, so those two cycles are taken from the RTL's structure and
not observed. Member lanes whose reads differ by 1 to 3 cycles were not produced, so the 13-cycle
case of the specification was not measured. Only an x8 link was run.

Run
---

Baseline build of commit 4fa3a76, with the bench of this record's commit:

==========================  ===================  ================
file                        date                 sha256
==========================  ===================  ================
top ``final.v``             2026-12-20 11:49:49  afcf287b01f77f6a
lane ``final.v``            2026-12-20 11:42:37  f9d1d5006dc63d12
==========================  ===================  ================
