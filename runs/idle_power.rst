Idle power against full load
============================

The limit is the specification's: with every link in electrical idle, the standard-cell power
must be at most 15% of the full-load figure. Both states are measured at the typical corner (TT),
because the specification names no power corner. SRAMs and the lane abstracts fall in the
report's macro group and are left out, so each lane is counted once, from its own netlist.

Activity
--------

The activity comes from the top testbench, run by ``tests/power/rtmr_power_tb.sv``, which
instantiates it unchanged and dumps a window of the top RTL:

=====  ===================  ==========================================  ==========
state  bench run            window                                      length
=====  ===================  ==========================================  ==========
full   ``+test=workload``   500 ns after every ``tx_idle_N`` is low     600 ns
idle   ``+test=idle``       50 ns after every receive lane is idle,     200 ns
                            its clock stopped and every ``tx_idle_N``
                            high, in the x8 step
=====  ===================  ==========================================  ==========

In the full-load run every receive clock and ``tx_clk`` run at 1.000 GHz and ``core_clk`` at
1.0625 GHz, with one x8 link carrying data. In the idle window the receive PHYs have stopped
their clocks and hold ``rx_rst_n_N`` low after an EIOS, as the receive PHY contract states.

``scripts/power_activity.py`` maps the RTL onto the netlists. Every register of a netlist is named
after its RTL register and bit, so each flop's output gets the toggle count and time high of that
bit in the window. All 5,446 registers of each lane and all 4,029 of the top's own netlist were
matched, none left over. The trees behind the root muxes and gates get the edges that the RTL
clock of their root had in the window (none for a closed gate or a stopped clock). The power
engine propagates the activity of the combinational nets from the registers and ports, without
glitches.

Both levels are the routed netlists with their extracted parasitics.

Where the gates sit
-------------------

Each lane has one gate on its core tree and one on its transmit tree, each right behind its root
mux at the lane's north edge, near (20, 140) um in the 48.4 x 143.4 um lane. They close 2,170 of
the lane's core registers (80 tree buffers) and 363 transmit registers (26 tree buffers). The top
has one gate for each lane's branch of ``core_clk``, behind the branch mux at the trunk's tap over
that lane, near y = 147 um in the band. Each closes about 300 registers and 15 to 27 tree
buffers. The receive domain has no gate, since the PHY stops its clock in idle.

In the idle window every one of these 24 gates passes no edge, so the transmit gates now close,
where the earlier run found them open.

What still toggles
------------------

These registers stay clocked in idle, on the ungated roots:

=========  =========  ====================================================================
level      registers  units
=========  =========  ====================================================================
each lane  48         ``core_clk``: idle control, transmit buffer reset and run synchronizers,
                      ring station crossings, lane number and link state registers
each lane  7          ``tx_clk``: transmit reset and run synchronizers, SKP gate enable
each lane  75         ``ring_clk``: ring station
top        1,140      ``core_clk``: the eight trackers (624), link map (168), ring handshakes
                      (158), stop and idle flags, reset pipeline
top        8          ``core_clk``: the branch gates' own enable registers, ahead of the gates
top        234        ``tx_clk``: SKP decision (200), transmit handshake, reset pipeline
top        265        ``ring_clk``: ring stations and handshakes
=========  =========  ====================================================================

The ungated logic holds no data path, so its registers barely change (0.0001 transitions per ns
in each lane, against 0.067 at full load). What remains is the clock: the roots up to each gate,
the gates' clock pins, and the clock pins of the registers above. The bench's ring read of a lane
status register is still in flight in the window.

Results
-------

``make idle-power``, the report lines of ``u_lane0`` in idle (internal, switching, leakage and
total power in W)::

    Sequential           8.164620e-05 2.457305e-07 1.663860e-06 8.355579e-05  32.9%
    Combinational        5.906063e-07 6.646729e-07 4.380939e-06 5.636218e-06   2.2%
    Clock                9.682337e-05 6.726007e-05 4.383021e-07 1.645217e-04  64.8%
    Total                1.790604e-04 6.817048e-05 6.483464e-06 2.537143e-04 100.0%

====================================  ============  =========  ==========
level                                 full load mW  idle mW    idle share
====================================  ============  =========  ==========
``rtmr_lane`` (each, 8 within 0.04)   14.07         0.254      1.8%
top's own logic                       14.82         3.203      21.6%
``rtmr_top``, eight lanes and top     127.48        5.233      4.1%
====================================  ============  =========  ==========

Both the lane and the block meet the limit. The top's own logic keeps a fifth of its power in
idle, as planned, because the trackers, the link map, the SKP decision and the ring run on
ungated clocks. Its idle figure is 61% of the block's.

Before and after
~~~~~~~~~~~~~~~~

===================  =====================  ====================
figure               transmit gates open    this run
===================  =====================  ====================
lane, idle           0.935 mW, 6.8%         0.254 mW, 1.8%
top's own, idle      2.753 mW, 24.5% (est)  3.203 mW, 21.6%
``rtmr_top``, idle   10.23 mW, 8.4%         5.233 mW, 4.1%
===================  =====================  ====================

The earlier run had every transmit gate open in idle, and its top figure had no parasitics. The
lane's idle power fell to about a quarter once its transmit tree stops, and the top's own rose
with its extracted wires.

Check of the check
------------------

``make idle-power-case`` gives the check a made-up idle report of the top
(``tests/cases/power_idle_made_up.rpt``), and it fails::

    FAIL rtmr_top: idle standard-cell power 48.2% of full load, limit 15%

Not covered
-----------

The idle window is 200 ns, limited by the bench's idle step, and holds a few ring frames. The
SRAMs' power is not counted, as the limit asks for standard-cell power only. The full-load run
has one x8 link, and other link maps were not measured. The combinational activity is estimated
from the registers, without glitches.

Run
---

Baseline build of commit 4fa3a76, with the bench of the same commit:

==========================  ===================  ================
file                        date                 sha256
==========================  ===================  ================
lane ``final.v``            2026-12-20 11:42:37  f9d1d5006dc63d12
lane ``final.spef``         2026-12-20 11:42:38  b03adc9b763ef842
top ``final.v``             2026-12-20 11:49:49  afcf287b01f77f6a
top ``final.spef``          2026-12-20 11:49:52  3d255b1698932278
``full.vcd`` (bench)        2026-12-20 11:50:25  f411392e6ad4e176
``idle.vcd`` (bench)        2026-12-20 11:50:26  4def3b3ed27086a9
==========================  ===================  ================

Release build
-------------

``make idle-power`` on the release build of commit baea295 (the lane from the flow inputs of
3d2b648, the top from those of 48283df), with the bench and activity map of commit f046080. The
RTL and the bench are the same in both commits.

=========  =============  =======  ==========
level      full load mW   idle mW  idle share
=========  =============  =======  ==========
each lane  14.51 - 14.55  0.249    1.7%
top logic  14.32          3.28     22.9%
block      130.55         5.28     4.0%
=========  =============  =======  ==========

Both levels meet the 15% limit. Every register of both netlists now takes its activity from the
bench (5,630 in each lane, 4,097 in the top's own netlist)::

    rtmr_power_tb.bench.dut.u_lane0: 5630 registers annotated, 0 unmatched, mean 0.0754 transitions per ns over 600.0 ns
    rtmr_power_tb.bench.dut: 4097 registers annotated, 0 unmatched, mean 0.1948 transitions per ns over 600.0 ns
    IDLE POWER PASS 4.0% at the top, 1.7% in u_lane0

Transmit buffer store
~~~~~~~~~~~~~~~~~~~~~

The transmit buffer keeps its words in two banks, ``memory[2][SLOTS]`` of the 42-bit entry, with
24 slots in the lane. The bench dumps it as one 42-bit word per bank and slot, while synthesis
merges the slot with the packed entry and names each flop ``memory[B][K]``, K from 0 to 1,007. The
first release run matched none of these 2,016 flops per lane, so the power engine estimated their
activity itself, propagating it from their data inputs. Its estimate came out above the bench's,
because a slot is written only once every 48 words.

The order of K was found from the netlists, not assumed. The data-input cone of every one of the
2,016 flops was evaluated by random bit-parallel simulation (65,536 patterns, each cell by its
Liberty function, every register output and port a free input), in both the synthesized netlist
and the routed one. Each flop loads at exactly one value of the write pointer's
``address[5:0]`` and keeps its value at every other, and when it loads it takes exactly one bit of
the stored entry, computed from ``tx_word_data``, ``tx_word_sync``, ``tx_word_kind``,
``tx_word_index`` and the malformed flags as the RTL assigns them. For all 2,016 flops of both
netlists the result is bank B, slot 23 - K div 42 and bit K mod 42 of the packed entry, whose bit
0 is ``scramble_high`` and bit 41 is ``data[31]``. The slots run downwards because an unpacked
dimension declared by size counts up from 0 and its first word takes the top of the merged
vector. Counting the slots upwards would have put every one of these flops in another slot.
Some of the flops, from the synthesized netlist:

===================  =================  ==========================================  =======  =========
flop                 D input cell       data input                                  address  slot, bit
===================  =================  ==========================================  =======  =========
``memory[0][1007]``  AO32 ``_25538_``   ``tx_word_data[31]`` through ``_23458_``    0        0, 41
``memory[0][966]``   AO32 ``_25463_``   ``tx_word_kind[2:0]`` through ``_23322_``   0        0, 0
``memory[0][965]``   OAI22 ``_25612_``  ``tx_word_data[31]``                        2        1, 41
``memory[0][41]``    OAI22 ``_27302_``  ``tx_word_data[31]``                        46       23, 41
``memory[0][0]``     AO32 ``_27239_``   ``tx_word_kind[2:0]`` through ``_23322_``   46       23, 0
``memory[1][1007]``  AO32 ``_23459_``   ``tx_word_data[31]`` through ``_23458_``    1        0, 41
``memory[1][965]``   AO32 ``_23548_``   ``tx_word_data[31]`` through ``_23458_``    3        1, 41
``memory[1][41]``    AO32 ``_25454_``   ``tx_word_data[31]`` through ``_23458_``    47       23, 41
``memory[1][7]``     AO32 ``_25386_``   ``tx_word_index[2:0]`` through ``_23326_``  47       23, 7
===================  =================  ==========================================  =======  =========

The select inputs of these cells (``_10234_``, ``_10313_``, ``_08092_``, ``_08237_``,
``_10145_`` and the OR3 ``_27236_``) decode the write pointer's ``address`` registers together with
``tx_word_valid`` and the full compare. The routed netlist has scan flops (``SDFHx1``) in place of
the same names and gives the same order. ``scripts/power_activity.py`` now places such a flop by
the word width of its array in the bench's dump, with the slots counted downwards, and stops with
the count and the first names when any register matches no RTL bit. In both runs the store's
2,016 flops of each lane are the only registers placed this way, and every other register of the
lane and the top matches its RTL bit by name.

Before and after
~~~~~~~~~~~~~~~~

``u_lane0`` at full load, from the same bench dump, with the map of commit 61b1d75 and with this
one (internal, switching, leakage and total power in W)::

    before  Sequential   7.998399e-03 4.807888e-04 1.708654e-06 8.480896e-03  55.7%
            Total        1.077488e-02 4.449763e-03 6.640594e-06 1.523128e-02 100.0%
    after   Sequential   7.477024e-03 3.051288e-04 1.711572e-06 7.783864e-03  53.6%
            Total        1.023158e-02 4.275007e-03 6.585240e-06 1.451318e-02 100.0%

================  ================  ================
figure            before            after
================  ================  ================
lane registers    3,614 of 5,630    5,630 of 5,630
lane, full load   15.23 - 15.27 mW  14.51 - 14.55 mW
lane, idle        0.25 mW, 1.6%     0.249 mW, 1.7%
top logic         14.32, 3.28 mW    14.32, 3.28 mW
block, full load  136.31 mW         130.55 mW
block, idle       5.28 mW, 3.9%     5.28 mW, 4.0%
================  ================  ================

The earlier record expected the full-load figure to rise once the store was matched. It fell by
0.72 mW per lane instead, 0.70 mW of it in the sequential group, because the engine's own
estimate for the unmatched flops was above their real rate. In idle the store holds and its clock
is gated, so the idle figure moved by less than 0.1 uW. The shares rose by 0.1 to 0.2 point and
stay far under the limit.

``make idle-power-case`` now also gives the activity map a netlist (``tests/cases/power_unmatched``)
with a flop past the end of a two-word array and one the bench does not have, and it stops::

    bench.dut: 2 registers annotated, 2 unmatched, mean 0.0500 transitions per ns over 20.0 ns
      unmatched \memory[0][8]$_DFFE_PP_
      unmatched \spare$_DFF_P_
    FAIL bench.dut: 2 registers match no RTL bit

Not checked
~~~~~~~~~~~

The order was established for the only merged array in the netlists, an unpacked dimension
declared by size. An array declared with a descending range would merge the other way, and the
map would place its words wrongly without failing. The RTL has no such array now. The simulation
that established the order is not part of the repository's flow, so a change of synthesis is not
checked against it. The top's netlist has no merged array, and its registers were not traced.
The case under ``tests/cases`` checks the rejection and does not check the
placement of the words.

Run
~~~

==========================  ===================  ================
file                        date                 sha256
==========================  ===================  ================
lane ``synth.v``            2026-12-20 19:31:04  33c2b8e07c97fa50
lane ``final.v``            2026-12-20 18:53:14  2f18799441315df9
lane ``final.spef``         2026-12-20 18:53:15  334b4aa4d249732d
top ``final.v``             2026-12-20 19:37:19  c3f0283506c33b91
top ``final.spef``          2026-12-20 19:37:21  a2c25c3a638972e2
``full.vcd`` (bench)        2026-12-20 21:13:10  9e1a7c3a00bd5d7e
``idle.vcd`` (bench)        2026-12-20 21:24:10  785b3917c5fe8423
==========================  ===================  ================
