Scan shift simulation
=====================

``scripts/scan_shift.py`` traces each chain of a flat netlist from
``scan_out[k]`` back to ``scan_in[k]`` through buffers, inverters, lockup latches
and the ``SI`` pins of the scan flops, counts flops and inversions, and checks
that every ``SE`` pin comes from ``scan_en`` through buffers and pairs of
inverters and that every scan flop lies on one of the chains. It then shifts
the netlist in the four-state simulator with ``scan_mode`` and ``scan_en`` at 1
and every functional clock at 0, starting from an unknown state. The chains are
flushed with zeros for their length plus 32 cycles, which must leave every
output known. A single marker bit then gives each chain's length and polarity,
and a pseudo-random stream of the length plus 400 bits is compared bit for bit.
The kit's SDFH cells have only ``QN``, so each flop inverts. The polarity seen
at ``scan_out`` must agree with the count of inversions in the netlist.

The cell models are written by Yosys from the kit's typical Liberty, for the
three threshold flavours. The clock gate's state table is skipped by the
reader, so its model comes from ``model/cells``. The lockup latches (``DLLx*``)
and the asynchronous reset flops of the synchronizers come from their Liberty
``latch`` and ``ff`` groups. A run of the four lane chains takes about 4 s.

==================================  =====  =======  ===========  =========  ==========
netlist                             chain  flops    polarity     latches    mismatches
==================================  =====  =======  ===========  =========  ==========
lane, depth 48, routed              0      1,346    direct       0          0
                                    1      1,347    inverted     2          0
                                    2      1,347    inverted     0          0
                                    3      1,347    inverted     1          0
lane, depth 48, placed              0 to 3 as above
lane, earlier routed netlist       0      978      direct       0          0
                                    1      979      inverted     2          0
                                    2      978      direct       0          0
                                    3      979      inverted     1          0
top, global route (stand-in)        32     984      direct       3          0
                                    33     984      direct       3          0
                                    34     984      direct       2          0
                                    35     985      inverted     2          0
==================================  =====  =======  ===========  =========  ==========

All 5,387 scan flops of the depth 48 lane and all 3,937 of the top's own lie
on their four chains. The top has no routed netlist yet. Its figures come from
a netlist written from the globally routed top layout, with the lanes as empty
models, so only chains 32 to 35 shift. ``make scan-shift-top`` fails until
``build/flow/rtmr_top/final.v`` exists, or is given another netlist in
``SCAN_TOP_NETLIST``.

The bad case ``tests/cases/scan_chain_broken.json`` ties the ``SI`` pin of the
501st flop of chain 2 to 0 on a copy of the netlist. The check then reports
the chain ending at a constant after 478 flops, 500 flops on no chain, and no
marker at ``scan_out[2]``, and ``make scan-shift-case`` passes only on that
failure.

The shift is checked at zero delay. Hold on the shift paths is left to static
timing in mode ``scan``, and capture is not simulated.
