.. ============================================================================
.. r39_release_run.rst : the release run of release 1.2, from an empty build folder
.. ============================================================================

=====================================================================
R39 Release run for release 1.2, from an empty build folder
=====================================================================

R39 is ``make -k -j3 signoff SIGNOFF_FLAGS=--record`` in a clean clone
with no build folder and the specification lock beside it, started on
2026-12-23 at 02:52 UTC at commit 2e98473, then ``make -j2 handoff
THREADS=4`` in the same clone. Both levels ran from synthesis to GDS at
their pinned thread counts, with the partition's views, the sign-off
command (1.6d) on each level, every own check, both scan flushes and the
IR map of the top.

While the partition was being built, the clone was brought forward to
the commits that mend the top's slew rounds and the hand-off SDC (run
record "R33 to R38"): 82bdad0 at 03:05, during the partition's placement,
then eca9267, 2f33edd, d5aaa7d, 5b7e071, 55128b1 and bccabc1 by 04:28, and
d3a157f at 05:51. Between 2e98473 and bccabc1 only
``flow/eco_top_slew.tcl``, the hand-off rules of the ``Makefile``,
``flow/mode_sdc.tcl``, ``flow/handoff_timing.tcl`` and documents
changed; the top's first stage started at 04:34, so every top stage ran
from bccabc1's files, and no partition stage reads a changed file.
d3a157f changes only the hand-off's shift sessions
(``flow/gate_liberty.tcl``, ``flow/mode_sdc.tcl``,
``flow/handoff_timing.tcl`` and their stamps), and ``make handoff`` ran
from it. The top's first sign-off run failed its crossing check on a
configuration entry (below); 61bef2a mends the entry, and the top's
sign-off ran again from it. Release 1.2 is therefore commit 61bef2a; its
flow stages are those of bccabc1, its hand-off views those of d3a157f,
and neither commit after bccabc1 changes a file that a stage up to the
final databases reads.

Stages
------

From ``build/flow_notes.txt`` of the run (minutes of each stage; setup at
SS and hold at FF in ps, flow's own timing):

.. code-block:: text

   02:53  cor_rx synth       56,308 cells     02:53  goshenite_cor synth 17,761 cells, 5,792 flops
   03:01  cor_rx gplace   7.0                 03:06  cor_rx cts      4.2
   03:08  cor_rx groute   2.6  overflow 0     03:27  cor_rx droute  18.8  drc 0
   03:38  cor_rx eco     10.9  43 cells, setup +23.3, hold ff +5.0
   04:15  cor_rx skew     3 rounds, skew SS 53.3 -> 36.3, FF 39.8 -> 24.8, setup +10.4, hold ff -4.5
   04:28  cor_rx hold    12.8  74 cells, hold ss +15.8, ff +6.0, drc 0
   04:33  cor_rx final    4.2  setup +10.4, hold ff +6.0, latency 482.9
   04:36  goshenite_cor pdn      1.5          04:40  goshenite_cor gplace  4.2
   04:44  goshenite_cor cts      3.3          04:46  goshenite_cor groute  2.3  overflow 0
   04:58  goshenite_cor droute  11.7  setup +18.8, hold ff -13.2, drc 0
   05:21  goshenite_cor eco     23.4  64 cells, setup +11.9, hold ff -3.6
   05:28  goshenite_cor slew_r0  6.6  one round: 4 slew buffers, 51 delay cells, 1 clock twin,
                                      1 delay cell made smaller; setup +25.1, hold ff +2.0
   05:31  goshenite_cor final    3.3  24,433 cells, setup +25.1, hold ss +21.3, ff +2.0

The partition's figures equal R32's at every stage (setup +10.4 ps, skew
36.3 and 24.8 ps), and the top's up to its ECO equal R35's. The top's
slew round mends what R35 left to sign-off (run record "R33 to R38"):

.. code-block:: text

   eco slew: 3 endpoints under zero hold at FF or SS
   eco slew: 48 endpoints launched by a partition under 20.0 ps of hold at FF or SS
   eco slew: 1 clock nets with a register clock pin over 55.0 ps at TT, 1 pins over 60.0 ps
   eco slew: core_clk port reference u_cfg_handshake.core_config[0]_reg/CLK in the flow; sign-off's
             u_out_fifo.g_entry[10].word[123]_reg/CLK at SS (late arrival +12.4 ps against the flow's)
   eco slew: 1 port endpoints under 10.0 ps of setup at SS as sign-off reads it, worst -0.5 ps
   eco slew: after the round, worst port setup at SS as sign-off reads it 21.2 ps (before -0.5 ps)

The flow's own setup figure at SS (+25.1 ps) counts the port delays from
the register that the SDC chooses at SS and FF together; sign-off's,
below, counts them from the register it chooses at SS alone.

Sign-off
--------

Both levels' runs in the make run compared the lock, which lay beside
the clone (``lock`` 2 of 2 at each level), and wrote their figures to
``runs/signoff.csv`` (``record`` not compared, since the run wrote it).

.. code-block:: text

   cor_rx   PASS lock (2 of 2), size, structure, bench (15 of 15), crossings, equiv, design, placement,
                 coverage, grid, lvs, parasitics, electrical (13 of 13), slack (36 of 36), corners,
                 exceptions, constrained, clocks (10 of 10), sdc (20 of 20), power, macros, routing,
                 gatesim (24 of 24), ir, drc, mutants, rtl, goals
            setup_slack_ns=0.010353 hold_slack_ns=0.005949 power_mw=122.51 die_area_um2=36596
            coverage: lines 97.1%, branches 92.6%; mutants 100%, control 95%
            ir 0.31% on VDD, 0.33% (2.28 mV) on VSS; drc 0 violations on 77 of 385 windows
            clock slew at TT 46.4 ps (at most 60)
            SIGNOFF PASS cor_rx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   goshenite_cor, first run (make run, 8 jobs, 05:33 to 06:52)
            PASS lock (2 of 2), size, structure, equiv, design, placement, grid, bench (14 of 14),
                 parasitics, electrical (13 of 13), slack (30 of 30), corners, coverage, macros,
                 clocks (16 of 16), constrained, exceptions, sdc (23 of 23), gatesim (20 of 20), power,
                 routing, rtl, lvs, mutants, drc (4,636 s), levels, goals
            FAIL crossings  13 of 14 items passed
                 fail other/rst_n: _27449_: matches no crossing that an earlier entry has not taken
            OPEN ir  0 of 2 items passed (its tool: row in signoff/pending)
                 fail drop/VDD: 9.554 % (at most 2), 66.9 mV at u_rx1 (173.232, 181.065)
                 fail drop/VSS: 7.703 % (at most 2), 53.9 mV at u_rx3 (173.232, 399.561)
            setup_slack_ns=0.021209 hold_slack_ns=0.002041 power_mw=987.33 die_area_um2=3.2092e+05
            coverage: lines 96.1%, branches 90.9%; mutants 100%, control 90%
            clock slew at TT 43.9 ps (at most 60); port skew 40.8 ps (at most 50)
            drc: 0 violations on 654 of 3266 windows; 567,523 markers in 16 rules that stock blocks break
            SIGNOFF FAIL goshenite_cor (not signed off): 27 passed; failed: crossings; open: ir

   goshenite_cor, second run (61bef2a, ``signoff run ... -j 14 --record``, 06:52 to 07:41)
            PASS lock (2 of 2), size, structure, equiv, design, bench (14 of 14), placement, coverage,
                 crossings (14 of 14), grid, parasitics, electrical (13 of 13), corners, slack (30 of 30),
                 macros, gatesim (20 of 20), rtl, power, routing, constrained, clocks (16 of 16),
                 exceptions, sdc (23 of 23), mutants, lvs, drc (2,869 s), levels, goals
            OPEN ir  0 of 2 items passed (its tool: row in signoff/pending), as in the first run
            setup_slack_ns=0.021209 hold_slack_ns=0.002041 power_mw=987.33 die_area_um2=3.2092e+05
            SIGNOFF OPEN goshenite_cor (not signed off): 28 passed; open: ir;
                         not applicable: frozen, antenna, rebuilt, faults, record

The first top run's configuration still listed ``_27449_``, the unnamed
copy of ``u_out_fifo.read_slot_reg`` that synthesis made up to release
1.1, among the registers that ``rst_n`` reaches directly; synthesis no
longer makes it, so the entry matched nothing and the crossing check
failed. The first run's ``report.json`` was kept beside the second's
output; every figure of the two runs is the same. The ir check, tried
again with sign-off 1.6d, reads as in R29: it still takes each
partition's load at one node per pin. ``runs/signoff.csv`` holds the
figures that the partition's run and the top's second run wrote.

Worst paths
-----------

Both levels' worst setup paths at SS, as sign-off reads them (the
partition's from its ``timing/func/SS/setup.rpt``, the top's ten worst
endpoints from the hand-off SDC of ``func`` at SS, which gives sign-off's
figure at every mode and corner):

.. code-block:: text

   cor_rx
     +10.4  u_back.u_canceller.state[2]_reg -> u_back.u_targets.u_list_icg.u_icg (clock gating check)
     +37.4  u_back.u_doppler.first_reg -> u_back.u_planes.g_write[2].held[63]_reg
     +39.9  u_back.u_doppler.first_reg -> u_back.u_planes.g_write[2].held[54]_reg
     +42.6  u_back.u_doppler.first_reg -> u_back.u_planes.g_write[2].held[62]_reg
     +43.0  u_back.u_doppler.first_reg -> u_back.u_planes.g_write[2].held[60]_reg

   goshenite_cor
     +21.2  m_axis_tready -> u_out_fifo.slot_valid[0]_reg
     +25.1  u_out_fifo.slot_data[0][1]_reg (register to register)
     +36.4  m_axis_tready -> u_out_fifo.slot_valid[1]_reg
     +38.7  m_axis_tready -> u_out_fifo.read_slot_reg
     +45.2  u_out_fifo.slot_data[0][5]_reg
     +45.4  scan_in[23] -> scan_pipe_in[23]_reg
     +47.2  u_out_fifo.slot_data[0][0]_reg
     +47.5  u_out_fifo.slot_data[0][45]_reg
     +68.9  output m_axis_tdata[44] (worst output)

The partition's margin is set by the clock gating check of R32's record
(run record "R31 and R32"): the canceller's state register launches the
list clock gate's enable, and the skew rounds' 10 ps floor and the 20 ps
smallest delay cell leave it at +10.4 ps, with the register skew at 36.3
and 24.8 ps within 43 and 27 ps. The top's margin is back from +0.7 ps
(R29) to +21.2 ps on the same path; the next paths are the output slots'
own logic and the other ``m_axis_tready`` endpoints.

Own checks and scan flushes
---------------------------

Every own check passed in the make run:

.. code-block:: text

   reset_x cor_rx / goshenite_cor: 0 unknown control and 0 unknown valid data samples PASS
   conditions cor_rx: 12 of 12, goshenite_cor: 10 of 10 bench runs pass with the bound checks PASS
   check-mutant-proofs: both proofs PASS; cancel_latency: both runs PASS
   clock_tree: core_clk insertion 498.3 to 534.6 ps, skew SS 36.3 ps (budget 43), skew FF 24.8 ps
               (budget 27), SRAM lead min 31.4 mean 40.6 max 51.7 ps over 25 SRAMs (target 40 +- 20 ps) PASS
   utilization: 51.7% of the core (cells, taps and macros), limit 52.0% PASS
   slvt_share: 0.0% (7 of 63512 cells) PASS; 0.0% (7 of 24433 cells) PASS
   withdrawn_macro: 0 instances of the 256x64 SRAM, on the database and both netlists PASS
   channels (top): 8 macros, vertical channels 11.988 um ... 0 misses PASS
   flat_timing slow: setup WNS 9.6 TNS 0.0 ps, hold WNS 11.9 TNS 0.0 ps, crossing setup 106.9 hold 11.9 ps PASS
   flat_timing fast: setup WNS 189.6 TNS 0.0 ps, hold WNS 2.0 TNS 0.0 ps, crossing setup 442.4 hold 8.4 ps PASS
   SCAN PASS 4 chains, 4742 cycles (9,356 flops)
   SCAN PASS 34 chains, 10140 cycles (80,640 flops: 32 x 2,341, 5,038 and 690)
   ir_map: VDD worst drop 6.8 mV (0.97%) with the load spread, within the limit of 2.0%
   ir_map: VSS worst drop 9.9 mV (1.42%) with the load spread, within the limit of 2.0%

The top's ``core_clk`` chain holds one flop fewer than in R29 (5,038
against 5,039), since synthesis no longer splits a copy of
``u_out_fifo.read_slot`` out of the output slots' read port.

Hand-off views
--------------

``make -j2 handoff THREADS=4`` ran in the same clone at 05:37 (bccabc1)
and again at 05:51 (d3a157f), beside the top's sign-off; the second wrote
the views of release 1.2 (05:51 to 05:57). Both levels' models pass the
corner check, and every hand-off SDC read alone gives sign-off's slack in
its mode and corner to 0.1 ps (integration notes, section 7):

.. code-block:: text

   model_corners cor_rx: 824 tables, 1372 corner pairs at 7900 points, 6 clock tree pairs PASS
   model_corners goshenite_cor: 1692 tables, 2476 corner pairs at 11788 points, 12 clock tree pairs PASS

   cor_rx         func  SS +10.4 / +15.8   TT +150.6 / +11.1   FF +206.7 / +5.9   (setup / hold, ps)
                  shift SS +6655.2 / +15.8 TT +6750.6 / +11.1  FF +6806.7 / +5.9, 0 of 9381 unclocked
   goshenite_cor  func  SS +21.2 / +21.3   TT +129.5 / +12.5   FF +189.6 / +2.0
                  shift SS +700.5 / +21.3  TT +794.6 / +12.5   FF +845.4 / +2.0,  0 of 5800 unclocked

The SHA-256 sums of the manifests begin:

.. code-block:: text

   d3a8f65f598e...  cor_rx.lef (as in releases 1.0 and 1.1: the abstract's pins and outline are unchanged)
   4c840eff2551...  cor_rx.v
   91c41b333f2c...  cor_rx_SS.lib     d414b15a94ba...  cor_rx_TT.lib     91d62967dfc7...  cor_rx_FF.lib
   3769446b157c...  goshenite_cor.gds  0ddc846f4858...  goshenite_cor.v
   3159c0ff2265...  goshenite_cor_SS.lib  6947156ffe14...  goshenite_cor_TT.lib  7740808909df...  goshenite_cor_FF.lib

``make checks-bad-inputs`` in the same clone (06:16 to 06:32) printed
``checks-bad-inputs: every check failed on its bad input``, the hand-off
timing and model checks among them.

Release
-------

Release 1.2 is commit 61bef2a, whose databases, views and figures are
those of this run. The partition is signed off (SIGNOFF PASS, with the
lock compared); the top reads SIGNOFF OPEN with the ir check its one open
item, under its ``tool:`` row, and the IR map standing in; every own
check, both scan flushes and the model corner check pass, and every
hand-off SDC gives sign-off's slack.

A clean clone of 61bef2a passed ``.ci/run`` with an empty ``HOME`` in
14.3 minutes, beside the top's second sign-off run.
