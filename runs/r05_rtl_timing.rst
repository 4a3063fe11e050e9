.. ============================================================================
.. r05_rtl_timing.rst : pipelining for the placed paths of R03
.. ============================================================================

=======================================
R05 RTL pipelining for the paths of R03
=======================================

The paths of R03 were fixed in the RTL, not by the tools. Each unit was
synthesized with the flow's settings and timed unplaced at SS (LVT and SLVT,
1,000 ps, 30 ps uncertainty, 5% late derate). The target was at least
+350 ps unplaced, leaving the rest of the cycle for wires, which cost 150 to
350 ps on the long paths of R03.

The worst unplaced slack of each unit before and after is given in the
following table.

================== ========== ========== ==========================================
Unit               Before     After      Change
================== ========== ========== ==========================================
Doppler            +311       +408       multiplier in three stages (partial
                                         products, carry-save tree, final add)
Power              +324       +383       scaling split into shift and saturate
Planes             +348       +402       per-transmitter select and update copies
Canceller          +381       +422       sidelobe digits and subtract registered,
                                         threshold compare registered
Twiddle            +417       +521       index registered ahead of the table
Lane accumulators  +423       +442       plain add with carry-in, chip register
                                         per group of 8 lanes
Code generator     +430       +580       one-hot bit selects, target register
================== ========== ========== ==========================================

Register copies that must stay apart are written as separate variables with
``(* keep *)`` on their ``always_ff`` blocks, because Yosys merged copies that
were bits of one vector. The partition went from 59,371 to 56,127 cells
at this synthesis. Both benches passed after each change.

One change came from the mutant check rather than timing. Its baseline run,
which simulates the word-level netlist that Yosys writes from the RTL, failed
while the RTL passed. The cause was a left-hand-side part-select with a
variable base (``plane_read[4*plane +: 4] = ...``): Yosys's own semantics and
the gate netlist are right, but the written Verilog selects with a negative
index, which the simulator reads as zero. The plane selects of the canceller
and the readout now compare the plane with each constant index instead, and
the mutant baseline passes.
