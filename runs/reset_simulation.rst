Four-state reset simulation
===========================

The testbench ``tests/reset/rtmr_reset_tb.sv`` runs the top RTL in the
four-state simulator from an unknown state. Every reset pin falls from 1 to 0
at 1 ns, so that each ``rtmr_reset_sync`` clears from its unknown state, and
every receive clock stays stopped with ``rx_rst_n_N`` low, as at power-up with
the links in electrical idle (DR-07). The core, transmit and ring clocks then
start under reset, their resets are released at random phases, and 400 ns
later each receive PHY restarts its clock, holds its reset 16 to 24 cycles and
releases it, one lane after another.

From the 8th edge of each clock after it starts, every control output of the
top and every control port of each lane is sampled one step after each edge
of its clock: ``tx_idle_N``, all ``mgmt_`` outputs, ``ring_out_frame``, and in
each lane the valid bits of ``core_rx_word`` and ``core_tx_word``,
``core_rx_idle``, ``core_wake``, ``core_link_idle``, ``core_training``, every
``skp_`` port, ``tx_idle``, the ring frame markers and the three synchronized
reset ports. Since no lane receives a block, a valid ``core_rx_word`` would be a
stale word from random pointers and is counted as well. ``make reset-sim`` runs
four seeds and ``make reset-sim-case`` runs the bad case.

========================================  ==========  ================  ============
run                                       simulated   unknown outputs   stale words
========================================  ==========  ================  ============
seeds 1 to 4                              1,181 ns    0                 0
``core_rst_n`` left floating (case)       1,181 ns    96                0
``ring_rst_n`` left floating              1,181 ns    18                0
``rx_rst_n_3`` left floating              1,181 ns    1                 0
``tx_rst_n`` left floating                1,181 ns    0                 0
========================================  ==========  ================  ============

The kept bad case is ``tests/cases/reset_core_floating.f``, which the target
accepts only when the bench fails with a non-zero count. A floating
``tx_rst_n`` is not caught, because the step from 1 to high impedance counts as
a falling edge and the synchronizer clears once, so the transmit logic sees
one or two cycles of reset. The bench checks the ports only, and says nothing
of registers that no control output depends on in this run.
