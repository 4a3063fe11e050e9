.. ============================================================================
.. r27_release_run.rst : the release run of release 1.0, from an empty build folder
.. ============================================================================

=====================================================================
R27 Release run for release 1.0, from an empty build folder
=====================================================================

R27 is ``make -k -j3 signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit 62d9e98 with no build folder, started on 2026-12-22 at 00:12 UTC:
both levels from synthesis to GDS, the partition's views, the sign-off
command on each level, every own check and the scan flushes, in the order
that make chose at three jobs (the partition's build first, with the
checks that read only sources beside it; the partition's sign-off beside
the top's build; the layout and flat checks once both final databases
stood). The stages ran at their pinned thread counts. Commit 62d9e98 made
``make -j`` safe for this (the layout and flat checks wait for both final
GDS files, and the scan flushes are a target of their own, which
``make -k`` runs after an open level).

Stages
------

From ``build/flow_notes.txt`` of the run (minutes of each stage):

.. code-block:: text

   00:14  goshenite_cor synth          00:15  cor_rx synth
   00:15  cor_rx floorplan    0.3      00:17  cor_rx pdn          1.5
   00:28  cor_rx gplace      11.7      00:29  cor_rx place        1.0
   00:37  cor_rx cts          7.9      00:43  cor_rx groute       5.1
   01:21  cor_rx droute      38.7      01:43  cor_rx eco         21.2
   01:49  cor_rx final        5.3      01:50  partition views (SS, TT, FF)
   01:51  goshenite_cor floorplan 0.4  01:54  goshenite_cor pdn   2.8
   02:03  goshenite_cor gplace  9.1    02:03  goshenite_cor place 0.7
   02:11  goshenite_cor cts     7.2    02:15  goshenite_cor groute 4.3
   02:43  goshenite_cor droute 28.5    03:25  goshenite_cor eco  41.3
   03:39  goshenite_cor slew_r0 14.3   03:53  goshenite_cor slew_r1 14.1
   03:58  goshenite_cor final   4.7

Every figure of the stage lines equals R24's (partition) and R25/R26's
(top). The databases are the same bit for bit: SHA-256 of the partition's
``10_final.odb`` 5d17cbb9f7e3... and of the top's c8817fe6544b..., as for
R24 and R26; the synthesized netlists 6c11af07c25e... and 95db8c3444f6...
as since R13 and R18. Only the GDS files differ, in the time stamp that
their headers carry.

Checks that read only sources
-----------------------------

.. code-block:: text

   reset_x cor_rx: 0 unknown control and 0 unknown valid data samples in 600 cycles after reset PASS
   reset_x goshenite_cor: 0 unknown control and 0 unknown valid data samples in 600 cycles after reset PASS
   conditions cor_rx: 12 of 12 bench runs pass with the bound checks PASS
   conditions goshenite_cor: 10 of 10 bench runs pass with the bound checks PASS
   check-mutant-proofs: issue_range mutant, every valid token's range unchanged PASS
   check-mutant-proofs: merge mutant, write strobe unchanged while a macro is enabled PASS
   cancel_latency +test=workload: 10752 token reads, each written back 3 cycles later PASS
   cancel_latency +test=frames +case=rx_last_bin: 1536 token reads, each written back 3 cycles later PASS

Partition sign-off
------------------

``signoff run signoff/cor_rx.toml -j 8 --record`` (sign-off 1.6d) beside
the top's build: **SIGNOFF PASS**, 27 checks passed, with ``lock`` not
applicable: the clone stood where no specification lock lies beside it,
so the check compared nothing. The lock was then put beside the clone, and ``signoff
lock`` there reads ``LOCK PASS`` (0 of 2 locked files missing or changed).
In the continuation below, the partition's sign-off ran again with the
lock compared: **SIGNOFF PASS**, 28 checks passed (lock 2 of 2), with the
same figures:

.. code-block:: text

   setup_slack_ns=0.022957 hold_slack_ns=0.002532 power_mw=122.46
   die_area_um2=36596 bench_cycles_per_sample=7.9995 synth_cells=56308
   coverage: lines 97.1%, branches 92.6%; mutants 100% (30 of 30), control 95% (19 of 20)
   ir 0.33% (2.28 mV); drc 0 violations on 77 of 385 windows
   SIGNOFF PASS cor_rx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Layout and flat checks
----------------------

.. code-block:: text

   channels (partition): 25 macros, vertical channels 3.422 to 27.236 um ... PASS
   utilization: 51.7% of the core (cells, taps and macros), limit 52.0% PASS
   slvt_share: 0.0% (7 of 63385 cells), limit 32.0% PASS
   slvt_share: 0.0% (12 of 24288 cells), limit 32.0% PASS
   withdrawn_macro: 0 instances of the 256x64 SRAM, on the partition's database and both netlists PASS
   channels (top): 8 macros, vertical channels 11.988 um, 0 misses of channels at most 12.0 um PASS
   flat_timing slow: setup WNS 11.9 TNS 0.0 ps, hold WNS 11.6 TNS 0.0 ps PASS
   flat_timing fast: setup WNS 187.4 TNS 0.0 ps, hold WNS 2.5 TNS 0.0 ps PASS
   clock_tree: core_clk insertion 480.3 to 556.3 ps, skew SS 76.0 ps (budget 43),
               skew FF 45.7 ps (budget 27), 3 SRAMs outside the lead band FAIL

The clock tree check fails as on R24, under its row in ``signoff/pending``.

Scan flushes
------------

The partition's flush passed (``SCAN PASS 4 chains, 4742 cycles``). The
top's did not build: its link failed on undefined symbols of ``Vcor_rx``,
whose library in the hierarchical build held 185 files against 203 in
R26's build of the same netlists. Verilator's own make had taken the
calling make's flags (``-k`` and its job server), and the block's library
was archived before all of its objects were built. Commit 244f77d clears
those flags in ``tb/scan/scan_flush.sh``; it changes no stage's inputs.
The clone was brought to 244f77d, and ``make -k -j3 scan-checks`` was run
again in it (04:38 to 04:46, beside the top's sign-off), under the same
flags:

.. code-block:: text

   scan flops 9356, on chains 9356, off chains 0, on two chains 0
   SCAN PASS 4 chains, 4742 cycles
   scan flops 80641, on chains 80641, off chains 0, on two chains 0
   SCAN PASS 34 chains, 10142 cycles

One failing build and one passing build under the same flags, with the
machine's load unequal, show the fix works here; they do not prove that
the flags alone caused the race.

Top sign-off
------------

The top's sign-off run started at 04:00 beside the checks, with the lock
beside the clone. By 05:31 every group but drc had reported; its drc was
still going when the session had to land, and the run was stopped. The
release run went on in the next session with ``make -k -j3 signoff
SIGNOFF_FLAGS=--record`` in the same clone at 244f77d, from 06:15: no
stage was built again (content stamps), and both sign-off levels, the own
checks and the scan flushes ran again. The partition's sign-off is given
above. The top's ran from 06:47 to 09:35 at 8 jobs, beside a build of
another clone:

.. code-block:: text

   PASS lock, size, structure, crossings (14 of 14), placement, design, equiv, grid,
        bench, electrical (13 of 13), parasitics, slack (30 of 30), corners, coverage,
        macros, gatesim, constrained, exceptions, clocks (16 of 16), routing, sdc (23 of 23),
        power, rtl, mutants, lvs, drc (9,945 s), levels, goals
   OPEN ir  0 of 2 items passed (its tool: row in signoff/pending)
        fail drop/VDD: 9.5561 % (at most 2), 66.9 mV at u_rx1 (173.232, 181.257)
        fail drop/VSS: 7.7229 % (at most 2), 54.1 mV at u_rx3 (173.232, 399.753)
   PASS drc  3 of 3 items passed: the deck ran on 654 of the die's 3266 windows;
        568170 markers lie in 15 rules that stock blocks break too, and are not judged
   figures: setup_slack_ns=0.01193 hold_slack_ns=0.00392 power_mw=987.1
            die_area_um2=3.2092e+05 bench_cycles_per_sample=7.9999 synth_cells=17783
   coverage: lines 96.1%, branches 90.9%; mutants 100% (30 of 30), control 90% (18 of 20)
   SIGNOFF OPEN goshenite_cor (not signed off): 28 passed; open: ir;
                not applicable: frozen, antenna, rebuilt, faults, record

The ir check was tried again here with sign-off 1.6d and reads as on R26:
it still takes each partition's load at one node per pin.
``runs/signoff.csv`` was written again by both runs and is unchanged.

Own checks and scan flushes, again
----------------------------------

The continuation ran every own check again (the same lines as above: the
checks that read only sources, utilization, SLVT share, no 256x64,
channels at both levels, flat timing at SS and FF with the same figures)
and both scan flushes (``SCAN PASS 4 chains, 4742 cycles``; ``SCAN PASS
34 chains, 10142 cycles``). The clock tree check fails as before, and was
the one error of the make run.

IR map of the top
-----------------

``make ir-map-goshenite_cor IR_CHECKPOINT=10_final THREADS=4`` in the same
clone (07:30 to 08:24):

.. code-block:: text

   ir_map: ir: static drop of 9.017428571428558% is over the top's 2.0%
   ir_map: VDD worst drop 6.8 mV (0.97%) with the load spread, within the limit of 2.0%
   ir_map: VSS worst drop 10.0 mV (1.43%) with the load spread, within the limit of 2.0%

The first line is the same solve with each partition's load at one node
per pin, as sign-off's analysis takes it; the spread solve stands in for
the ir check under its ``tool:`` row.

Hand-off views
--------------

``make handoff`` in the same clone (06:49 to 06:57) wrote both levels'
views. Their manifests of SHA-256 sums equal those of R26's hand-off for
every file but the GDS, whose headers carry the time they were written,
and the SPEF, whose ``*DATE`` line does:

.. code-block:: text

   d3a8f65f598e...  cor_rx.lef             1097c7bf3ce5...  goshenite_cor.lef
   868ec46f7334...  cor_rx.v               65d53ce9137e...  goshenite_cor.v
   3a7522f70965...  cor_rx_SS.lib          66cf17c9b776...  goshenite_cor_SS.lib
   12b5f5a14c1b...  cor_rx_TT.lib          0557978d79cc...  goshenite_cor_TT.lib
   93441fb4f728...  cor_rx_FF.lib          2baa577dd4d8...  goshenite_cor_FF.lib
   7e0c980b2c78...  cor_rx.func.sdc        1406b1dfbc1b...  goshenite_cor.func.sdc
   3fb92f81a9c8...  cor_rx.shift.sdc       ebfcfc649fbd...  goshenite_cor.shift.sdc

Release
-------

Release 1.0 is commit 244f77d, whose databases, views and figures are
those of this run. The partition is signed off (SIGNOFF PASS); the top
reads SIGNOFF OPEN with the ir check its one open item, under its
``tool:`` row, and the own IR map standing in; the clock tree check fails
under its row in ``signoff/pending`` after three attempts (R13, R19, R22).
