.. ============================================================================
.. r22_partition_clock_slew.rst : partition ECO for the clock slew at TT
.. ============================================================================

=====================================================
R22 Partition ECO for the register clock slew at TT
=====================================================

R19's sign-off run failed only in the clocks group: 11 of 9,356 register
clock pins read 64.6 ps of slew at TT against the 60 ps limit, all on one
leaf of the gated bin clock (``clknet_2_1__leaf_u_unload.bin_clk``, a
``BUFx12`` to 14 registers). The flow's tree and its repairs load only the
SS and FF libraries, so the TT slew was first seen at sign-off. R22 reran
the partition's ECO and final stages on R19's routed database through make
at 8 threads, with the ECO's new clock slew session
(``flow/eco_clock_slew.tcl``, the flow document's section 12.6).

The check
---------

The ECO opens a session of its own with the TT libraries and the routed
parasitics, lists every register clock pin over 55 ps (5 ps under the
limit) and the leaf net that drives it, and after the routed repair reads
the same pins against the 60 ps limit, stopping the stage on any pin
above it. Run on R19's final database, the check failed as sign-off did:

.. code-block:: text

   R19 final, TT: 11 register clock pins over 60 ps, worst 64.6 ps

First version (R22a, stopped)
-----------------------------

A series buffer at the far loads' centroid took the far loads of each
leaf. It mended the slew (worst 46.5 ps at TT) but clocked the moved
registers later, and hold at FF on the extracted parasitics read -7.9 ps
(29 cells added, 58 nets rerouted, 33.2 min). The run was stopped before
its final stage.

Final version
-------------

Each leaf over 55 ps gets a twin of its buffer on the same input net,
placed at the centroid of the far loads, which it takes over; the
registers keep one buffer stage. Three leaves of the gated bin clock were
split (``clknet_2_{2,0,1}__leaf_u_unload.bin_clk``, 8 of 15, 12 of 15 and
9 of 14 loads moved).

.. code-block:: text

   cor_rx eco    3 twins, 1 slew buffer, 36 delay cells (36 endpoints under 6 ps)
                 43 cells added, 89 nets rerouted, 0 violations, 611,831 um, 28.6 min
                 extracted: setup ss +23.0 ps  hold ff +2.5 ps  hold ss +20.9 ps
                 TT clock slew: worst 46.5 ps, 0 pins above 55 ps
   cor_rx final  63,385 cells  util 51.67%  clock latency ss 469.8 ps  spread 73.7 ps

The partition's abstract is the same as R19's; its timing views differ.

Sign-off
--------

.. code-block:: text

   signoff run signoff/cor_rx.toml -j 6 --record
   SIGNOFF FAIL, 27 checks passed
   clocks: nothing fails under the pending row cor_rx:clocks:slew/*/TT: remove the row
   setup slack 0.022957 ns, hold slack 0.002532 ns, power 122.46 mW,
   die 36,596 um2, wire 6.1183e5 um

The only failure was the pending row itself, which sign-off asks to
remove since nothing fails under it any more, and the row was removed. A
second full run without the row was stopped by a restart of the machine.

Own checks on the final database
--------------------------------

.. code-block:: text

   clock tree   FAIL  register skew 76.0 ps at SS (budget 43), 45.7 ps at FF (budget 27)
                      insertion 480.3 to 556.3 ps at SS; 3 of 25 SRAM leads outside
                      40 +- 20 ps (19.9 to 73.2 ps)
   utilization  PASS  51.7%
   SLVT share   PASS  7 of 63,385 cells
   withdrawn    PASS  no 256x64 macro
   channels     PASS
   scan flush   PASS  4 chains, 4,742 cycles

The twins made the skew worse than R19's 46.9 ps: the 9 registers of
``eco_clk_2`` arrive at 556 ps at SS, about 30 ps after R19's latest
register, since the twin hangs at the end of a long input wire on the
upstream net. A twin placed midway between its leaf buffer and the far
loads, or a gated subtree built with a shorter leaf span in the tree
stage itself, are the next attempts. Hold at FF of +2.5 ps inside the
partition is under the 6 ps by which flat timing at the top reads it
worse, so the flat check is expected to show about -2 to -4 ps inside
the partitions.
