.. ============================================================================
.. r29_release_run.rst : the release run of release 1.1, from an empty build folder
.. ============================================================================

=====================================================================
R29 Release run for release 1.1, from an empty build folder
=====================================================================

R29 is ``make -k -j3 signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit 99e7d22 with no build folder, started on 2026-12-22 at 11:34 UTC on
a new machine of the same kind (15 cores, 48 GiB): both levels from
synthesis to GDS with the partition's skew rounds and hold pass (R28) and
the top's lowered core (flow document, section 8), the partition's views,
the sign-off command (1.6d) on each level, every own check and both scan
flushes. The stages ran at their pinned thread counts. An earlier start
of this run at 6639db0 on the previous machine was lost with that
machine, before the top.

Stages
------

From ``build/flow_notes.txt`` of the run (minutes of each stage; setup at
SS and hold at FF in ps, flow's own timing):

.. code-block:: text

   11:35  cor_rx synth       56,308 cells     11:35  goshenite_cor synth 17,783 cells
   11:43  cor_rx gplace   7.0                 11:48  cor_rx cts      4.4
   11:50  cor_rx groute   2.2  overflow 0     12:08  cor_rx droute  17.7  drc 0
   12:18  cor_rx eco      9.9  43 cells, setup +23.3, hold ff +5.0
   12:37  cor_rx skew     2 rounds, skew SS 53.3 -> 37.5, FF 39.8 -> 24.4, setup +3.9, hold ff -6.1
   12:46  cor_rx hold     9.5  96 cells, hold ss +14.6, ff +5.8, drc 0
   12:50  cor_rx final    2.9  setup +3.9, hold ff +5.8, latency 480.6
   12:52  goshenite_cor pdn      1.1          12:55  goshenite_cor gplace  3.2
   12:58  goshenite_cor cts      3.0          13:01  goshenite_cor groute  2.2  overflow 0
   13:12  goshenite_cor droute  11.8  setup -9.5, hold ff -3.9, drc 0
   13:25  goshenite_cor eco     12.6  116 cells, setup -0.1, hold ff +4.8
   13:31  goshenite_cor slew_r0  6.0  28 pins over 320 ps (worst 1,156.5) -> 8 (402.0)
   13:36  goshenite_cor slew_r1  5.5  8 pins -> 0
   13:39  goshenite_cor final    2.5  24,263 cells, setup +0.6, hold ff +5.5

The partition's figures equal R28's at every stage. The top is built on
the partition views of R28's flow for the first time (latency 480.6 ps
against 469.8 ps in release 1.0): its setup at SS is +0.6 ps in the flow,
against +5.5 ps in R26.

Sign-off
--------

The partition's run in the make run compared no lock, since no
specification lock lies beside the clone. The lock was then put beside
the clone: ``signoff lock`` there reads ``LOCK PASS`` (0 of 2 locked files
missing or changed), and the partition's sign-off ran again with the lock
compared (``--out`` of its own, 6 jobs): **SIGNOFF PASS**, 29 checks
passed (lock 2 of 2, record 15 of 15). The top's run of the make run
(13:39 to about 15:45, 8 jobs) compared no lock; it was not run again.

.. code-block:: text

   cor_rx   setup_slack_ns=0.003892 hold_slack_ns=0.005787 power_mw=122.49 die_area_um2=36596
            coverage: lines 97.1%, branches 92.6%; mutants 100%, control 95%
            ir 0.33% (2.28 mV); drc 0 violations on 77 of 385 windows
            SIGNOFF PASS cor_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   goshenite_cor
            PASS size, structure, crossings (14 of 14), equiv, design, placement, grid, bench,
                 parasitics, electrical (13 of 13), slack (30 of 30), corners, coverage, macros,
                 clocks (16 of 16), constrained, exceptions, sdc (23 of 23), gatesim, power,
                 routing, rtl, lvs, mutants, drc (3,480 s), levels, goals
            OPEN ir  0 of 2 items passed (its tool: row in signoff/pending)
                 fail drop/VDD: 9.5526 % (at most 2), 66.9 mV at u_rx1 (173.232, 181.065)
                 fail drop/VSS: 7.7019 % (at most 2), 53.9 mV at u_rx3 (173.232, 399.561)
            PASS drc 3 of 3: the deck ran on 654 of the die's 3266 windows;
                 568520 markers lie in 16 rules that stock blocks break too, and are not judged
            setup_slack_ns=0.000655 hold_slack_ns=0.005552 power_mw=987.25 die_area_um2=3.2092e+05
            coverage: lines 96.1%, branches 90.9%; mutants 100%, control 90%
            SIGNOFF OPEN goshenite_cor (not signed off): 27 passed; open: ir;
                         not applicable: lock, frozen, antenna, rebuilt, faults, record

The top's setup at SS is +0.7 ps in sign-off, against +11.9 ps in
release 1.0: met, with almost no margin. The ir check, tried again with
sign-off 1.6d, reads as in R27: it still takes each partition's load at
one node per pin. ``runs/signoff.csv`` holds the figures that both runs
wrote.

Own checks and scan flushes
---------------------------

Every own check passed in the make run, the clock tree check for the
first time in a release run:

.. code-block:: text

   reset_x cor_rx / goshenite_cor: 0 unknown control and 0 unknown valid data samples PASS
   conditions cor_rx: 12 of 12, goshenite_cor: 10 of 10 bench runs pass with the bound checks PASS
   check-mutant-proofs: both proofs PASS; cancel_latency: both runs PASS
   clock_tree: core_clk insertion 495.4 to 532.7 ps, skew SS 37.4 ps (budget 43), skew FF 24.4 ps
               (budget 27), SRAM lead min 31.3 mean 41.5 max 51.9 ps over 25 SRAMs (target 40 +- 20 ps) PASS
   utilization: 51.7% of the core (cells, taps and macros), limit 52.0% PASS
   slvt_share: 0.0% (7 of 63511 cells) PASS; 0.0% (12 of 24263 cells) PASS
   withdrawn_macro: 0 instances of the 256x64 SRAM, on the database and both netlists PASS
   channels (partition): 25 macros ... 0 misses of row SRAMs flush with the core edge PASS
   channels (top): 8 macros, vertical channels 11.988 um ... 0 misses PASS
   flat_timing slow: setup WNS 0.7 TNS 0.0 ps, hold WNS 14.6 TNS 0.0 ps, crossing setup 208.8 hold 28.3 ps PASS
   flat_timing fast: setup WNS 185.4 TNS 0.0 ps, hold WNS 5.6 TNS 0.0 ps, crossing setup 464.8 hold 10.4 ps PASS
   SCAN PASS 4 chains, 4742 cycles (9,356 flops)
   SCAN PASS 34 chains, 10142 cycles (80,641 flops)

IR map of the top
-----------------

``make ir-map-goshenite_cor IR_CHECKPOINT=10_final THREADS=4`` in the same
clone (14:19 to 14:27), the command that ``make check-ir-map`` now runs
in ``make signoff``:

.. code-block:: text

   ir_map: ir: static drop of 9.011714285714282% is over the top's 2.0%
   ir_map: VDD worst drop 6.8 mV (0.97%) with the load spread, within the limit of 2.0%
   ir_map: VSS worst drop 9.9 mV (1.42%) with the load spread, within the limit of 2.0%

``make check-ir-map-bad`` on these grid netlists, with each partition
drawing three times its load, fails the map as it must:

.. code-block:: text

   ir_map: VDD worst drop 20.3 mV (2.90%) with the load spread, over the limit of 2.0%
   check-ir-map-bad: the IR map failed with three times the partitions' load

Shapes at the die edge
----------------------

A query of the final top's database, run once by hand and not a
committed check, counted the special wire boxes and pin boxes outside the
die: 0 of 156,427 and 0 (integration notes, open item 5).

Hand-off views
--------------

``make handoff`` in the same clone (14:16 to 14:20) wrote both levels'
views. They differ from release 1.0's, since both levels changed; the
SHA-256 sums of the manifest begin:

.. code-block:: text

   d3a8f65f598e...  cor_rx.lef (as in release 1.0: the abstract's pins and outline are unchanged)
   579c602758bd...  cor_rx.v
   3d8e5b9e5794...  cor_rx_SS.lib     7b97518dd2ad...  cor_rx_TT.lib     889135c99934...  cor_rx_FF.lib

Release
-------

Release 1.1 is commit 99e7d22, whose databases, views and figures are
those of this run. The partition is signed off (SIGNOFF PASS, with the
lock compared); the top reads SIGNOFF OPEN with the ir check its one open
item, under its ``tool:`` row, and the IR map standing in; every own
check passes.

Open
----

- The top's setup margin at SS is +0.7 ps in sign-off and in the flat
  timing (+11.9 ps in release 1.0). The top's worst path was not read in
  this run; the partition's later clock (480.6 against 469.8 ps), which
  the top's paths into and out of the partitions see, is the likely
  cause, not a verified one.
- The top's sign-off run compared no lock; ``signoff lock`` passes beside
  the clone.
