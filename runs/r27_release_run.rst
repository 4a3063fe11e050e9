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
The partition's sign-off is to be run again with the lock compared, in the
continuation of the run below.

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
beside the clone. By 05:31 every group but drc had reported (the final
ones, levels, goals and record, wait for the run's end):

.. code-block:: text

   PASS lock, size, structure, crossings, placement, design, equiv, grid, bench,
        electrical, parasitics, slack (30 of 30), corners, coverage, macros, gatesim,
        constrained, exceptions, clocks, routing, sdc, power, rtl, mutants, lvs
   OPEN ir  0 of 2 items passed (its tool: row in signoff/pending)
   N/A  frozen, rebuilt, antenna

Its drc (about 2 h 20 min in R26, most of the run) was still going when
the session had to land, and the run was stopped. The release run goes on
in the next session with ``make -k -j3 signoff SIGNOFF_FLAGS=--record`` in
the same clone at 244f77d: no stage is built again (content stamps), and
both sign-off levels run again, the partition's now with the lock
compared.
