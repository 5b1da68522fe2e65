Latency and the SKP loop, RTL and routed netlists
=================================================

The latency bench (``tests/latency``) follows every data word of one x8 link from the first
member lane's elastic read register to the transmit elastic write, and checks the grouped SKP
loop at the lane ports with the receive clocks 5,000 ppm fast. It runs twice: with every receive
clock in phase, and with each lane's clock 110 ps behind the one before (770 ps across the link,
still within one word), so that the member lanes' synchronizers take the same word at different
phases.
``make latency`` runs it twice, on the RTL and on the routed netlists of both levels (the top's
``final.v`` with the lane's ``final.v`` under its eight instances, cells modelled from the kit's
Liberty as in the scan shift simulation, the SRAM from its model). The netlist run is a
zero-delay simulation, so it shows the cycles the netlists take and not their timing, which the
timing reports cover.

Results
-------

=========================================  =========  =============  =============  =============  =============
figure                                     limit      RTL, in phase  netlists       RTL, 110 ps    netlists
                                                                     in phase       steps          110 ps steps
=========================================  =========  =============  =============  =============  =============
elastic read to transmit write, worst      14 cycles  10             10             11             11
words at 10 / 11 cycles                               2,393 / 0      2,393 / 0      436 / 1,958    436 / 1,958
words written to members in other cycles   0          0              0              0              0
SKP loop, cycles off the 2-cycle rule      0          0 of 2,500     0 of 2,500     0 of 2,500     0 of 2,500
SKP drops requested in the window                     1,855          1,855          1,957          1,957
=========================================  =========  =============  =============  =============  =============

From the netlist run::

    2393 words at 10 core cycles
    LATENCY core_cycles 10 limit 14 over 2393 words
    SKP loop: 0 of 2500 tx_clk cycles off the 2-cycle rule, drop requested in 1855
    LATENCY PASS

Both meet the specification. In phase, every word takes exactly the 10 cycles of the pipeline in
the specification's section Latency, because every member lane reads the word in the same cycle.
With the lanes stepped, most words are read one cycle later by the last member than by the
first, and the deskew waits for it, so they take 11 cycles from the first read. A spread of 2 or
3 cycles at the read, which the specification allows for, did not occur.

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
not observed. Member reads 2 or 3 cycles apart were not produced, so the 13-cycle case of the
specification was not measured. Only an x8 link was run.

Run
---

Baseline build of commit 4fa3a76, with the bench of this record's commit:

==========================  ===================  ================
file                        date                 sha256
==========================  ===================  ================
top ``final.v``             2026-12-20 11:49:49  afcf287b01f77f6a
lane ``final.v``            2026-12-20 11:42:37  f9d1d5006dc63d12
==========================  ===================  ================

Release build
-------------

``make latency`` on the RTL and on the routed netlists of the release build of commit baea295
gives the same figures as above: 10 core cycles for all 2,393 words with the receive lanes in
phase, and 10 to 11 cycles (1,959 words at 11) with the lanes 110 ps apart, against 14. The SKP
loop was off the 2-cycle rule in 0 of 2,500 ``tx_clk`` cycles on both. ``make latency-bad`` still
rejects a limit of 9.
