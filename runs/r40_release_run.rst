.. ============================================================================
.. r40_release_run.rst : the release run of release 1.3, from an empty build folder
.. ============================================================================

=====================================================================
R40 Release run for release 1.3, from an empty build folder
=====================================================================

R40 builds release 1.3 in a clean clone with no build folder and the
specification lock beside it, on a new machine whose cache was empty. It
carries three mends of the top's RTL (the table loader's code write filter,
the output slots' reset and the overrun count across a core reset) and the
SRAMs' hold checked at 55 ps, as specification 9 asks. Both levels ran
from synthesis to GDS at their pinned thread counts, with the partition's
views, the sign-off command (1.6d) on each level, every own check, both
scan flushes, the IR map of the top and the hand-off.

The run went in steps, each from the clone brought forward by ``git
pull``, as listed in the following table.

===== ======= ==============================================================
Start Commit  Step
===== ======= ==============================================================
17:11 ed16593 ``make -j3 gds-cor_rx abstract-cor_rx``: the partition to
              its final database and views (done 19:10)
19:11 a638865 ``make -k -j3 signoff SIGNOFF_FLAGS=--record``: partition
              sign-off, own checks, the top to its ECO; the top's slew
              round stopped on setup (below)
20:30 4f850d5 ``make -k -j3 signoff SIGNOFF_FLAGS=--record`` again: the
              top's slew round, final stage and sign-off, the partition's
              sign-off once more, the layout and flat checks
20:55 b7062fe ``make scan-checks`` (the partition's flush had failed to
              build, below), then ``make -j2 handoff THREADS=4`` and
              ``make checks-bad-inputs``
===== ======= ==============================================================

Between ed16593 and a638865 only documents, the top bench, the
``Makefile``'s check targets, the top's design description and
``checks/skewed_sampling.sh`` changed, none of which a partition stage
reads. 4f850d5 changes ``flow/eco_top_slew.tcl`` and the slew stage's
stamp, and b7062fe adds a cell model for the scan flush and changes
documents. Release 1.3 is therefore commit b7062fe: its partition stages
are those of ed16593, its top stages up to the ECO those of a638865 and
from the slew round on those of 4f850d5, and no later commit changes a
file that they read.

Stages
------

From ``build/flow_notes.txt`` of the run (minutes of each stage; setup at
SS and hold at FF in ps, flow's own timing):

.. code-block:: text

   17:12  cor_rx synth       56,308 cells, 9,356 flops, 25 SRAMs
   17:20  cor_rx gplace   7.2                 17:26  cor_rx cts      4.7  hold ff +7.6
   17:29  cor_rx groute   3.1  overflow 0     17:51  cor_rx droute  22.1  setup -9.8, hold ff +3.0, drc 0
   18:06  cor_rx eco     14.8  33 cells, setup +4.5, hold ff +4.5
   18:46  cor_rx skew     3 rounds, skew SS 58.0 -> 45.3, FF 41.5 -> 30.5, setup +13.6, hold ff -11.7
   18:58  cor_rx hold    12.2  238 cells, setup +13.2, hold ss +8.2, ff +6.0, drc 0
   19:03  cor_rx final    3.7  setup +13.2, hold ff +6.0, latency 496.0
   19:14  goshenite_cor synth 17,727 cells, 5,800 flops
   19:20  goshenite_cor gplace  4.0          19:25  goshenite_cor cts      3.9
   19:27  goshenite_cor groute  2.6  overflow 0
   19:43  goshenite_cor droute 15.4  setup -27.7, hold ff -23.4, drc 0
   19:57  goshenite_cor eco    14.5  119 cells, setup -4.6, hold ff +4.5
   20:05  goshenite_cor slew_r0 7.8  (a638865) stopped: setup -4.65 ps, before -4.64 ps
   20:42  goshenite_cor slew_r0 9.5  (4f850d5) 7 slew buffers, 2 delay cells made smaller,
                                     24 SLVT swaps; setup +10.7, hold ff +4.2
   20:45  goshenite_cor final   3.4  24,413 cells, setup +10.7, hold ss +30.4, ff +4.2

The partition's only changed input is its SDC, with the SRAMs' hold at
55 ps. Its synthesis and placement equal R39's (56,308 and 56,899 cells).
From the tree stage on, whose hold repair reads the SDC, the stages differ
from R39's (R39: ECO setup +23.3 ps, this run +4.5 ps).

Top setup at the stream outputs
-------------------------------

The top's ECO left the stream's data outputs 4.6 ps short at SS. The
output slots' read select drives 128 output muxes through a buffer tree,
and the ECO's slew repair put one ``BUFx4`` in front of 43 of them:

.. code-block:: text

   u_out_fifo.read_slot_reg/CLK                      912.9
   place3203/Y  BUFx5   fanout 12           46.5    1036.3
   place3202/Y  BUFx10  fanout 37           40.5    1076.7
   eco_slew_18541/Y  BUFx4  fanout 43, 140.6 ps slew  115.0  1191.7
   _18380_/Y  NOR2x1                        71.9    1263.6
   _18381_/Y  AO21x1                        40.7    1304.3
   output266/Y  BUFx4                       45.2    1349.5
   m_axis_tdata[109], required 1347.0                -4.6

The slew round of a638865 repaired no setup and stopped, since the round
ended 0.01 ps below the figure it started from. 4f850d5 gives the round
threshold swaps: each endpoint under 10 ps of setup at SS takes SLVT twins
on its worst path, a swap kept only where it gains setup and keeps hold.
A twin has the LVT cell's footprint and pins, so nothing moves and no net
is rerouted. The round was tried first on a copy of this run's ECO
database: 24 cells (the output buffers and muxes of 17 endpoints) went to
SLVT, and it ended at +10.7 ps of setup and +4.2 ps of hold at FF, which
the release clone then repeated exactly.

Partition scan flush
--------------------

The partition's ECO swapped the target list's clock gate
(``u_back.u_targets.u_list_icg.u_icg``, the end of the worst setup path)
to ``ICGx4_ASAP7_75t_SL``. The scan flush had no model of that cell and
failed to build (``%Error-MODMISSING``); b7062fe adds the model, and the
flushes of both levels then passed.

Sign-off
--------

Both levels' runs compared the lock, which lay beside the clone (``lock``
2 of 2 at each level), and wrote their figures to ``runs/signoff.csv``
(``record`` not compared, since the run wrote it). The partition's
sign-off ran in both make runs with the same figures; the top's ran once,
from 20:46 to 22:18 at 8 jobs (drc 4,894 s).

.. code-block:: text

   cor_rx   PASS lock (2 of 2), size, structure, bench (15 of 15), crossings, equiv, design, coverage,
                 placement, lvs, electrical (13 of 13), grid, parasitics, corners, slack (36 of 36),
                 exceptions, constrained, clocks (10 of 10), sdc (20 of 20), power, macros, routing,
                 gatesim (24 of 24), ir, drc, mutants, rtl, goals
            setup_slack_ns=0.013178 hold_slack_ns=0.005996 power_mw=122.56 die_area_um2=36596
            coverage: lines 97.1%, branches 92.6%; mutants 100%, control 95%
            ir 0.33% (2.28 mV); drc 0 violations on 77 of 385 windows
            clock skew 42.6 ps, clock slew at TT 48.4 ps (at most 60)
            SIGNOFF PASS cor_rx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   goshenite_cor
            PASS lock (2 of 2), size, structure, equiv, crossings (14 of 14), placement, design, grid,
                 parasitics, electrical (13 of 13), slack (30 of 30), corners, coverage, bench (15 of 15),
                 macros, clocks (16 of 16), constrained, exceptions, gatesim (22 of 22), sdc (23 of 23),
                 power, routing, rtl, mutants, lvs, drc, levels, goals
            OPEN ir  0 of 2 items passed (its tool: row in signoff/pending)
                 fail drop/VDD: 9.5577 % (at most 2), 66.9 mV at u_rx1 (173.232, 181.065)
                 fail drop/VSS: 7.706 % (at most 2), 53.9 mV at u_rx3 (173.232, 399.561)
            setup_slack_ns=0.010761 hold_slack_ns=0.004214 power_mw=987.64 die_area_um2=3.2092e+05
            coverage: lines 96.2%, branches 91.1%; mutants 100%, control 90%
            clock slew at TT 48.9 ps (at most 60); port skew 42.1 ps (at most 50)
            drc: 0 violations on 654 of 3266 windows; 568,124 markers in 16 rules that stock blocks break
            SIGNOFF OPEN goshenite_cor (not signed off): 28 passed; open: ir;
                         not applicable: frozen, antenna, rebuilt, faults, record

The crossing check passes on the rewritten entries of the output slots'
``rst_n`` crossing and of the overrun count. The ir check, tried again
with sign-off 1.6d, reads as in R39: it still takes each partition's
load at one node per pin. The top's bench now has 15 items (the
``code_reload`` run added), and the mutant check's two control survivors
are those of R39 (91 and 105, both in the partitions' cancellers).

Worst paths
-----------

Both levels' worst setup paths at SS, as sign-off reads them (from each
level's ``timing/func/SS/setup.rpt``):

.. code-block:: text

   cor_rx
     +13.2  u_back.u_canceller.state[2]_reg -> u_back.u_targets.u_list_icg.u_icg (clock gating check)
     +32.5  cfg_addr[2] -> in_cfg_addr[2]_reg
     +32.8  u_back.u_doppler.first_reg -> u_back.u_planes.g_write[2].held[63]_reg
     +35.0  u_back.u_doppler.first_reg -> u_back.u_planes.g_write[2].held[54]_reg
     +37.7  u_back.u_doppler.first_reg -> u_back.u_planes.g_write[2].held[62]_reg

   goshenite_cor
     +10.8  u_out_fifo.stored[1]_reg -> u_out_fifo.slot_data[0][8]_reg
     +11.1  u_out_fifo.read_slot_reg -> m_axis_tdata[117]
     +11.1  u_out_fifo.read_slot_reg -> m_axis_tdata[107]
     +11.7  output m_axis_tdata[127]
     +12.4  output m_axis_tdata[115]
     +17.4  m_axis_tready -> u_out_fifo.slot_valid[1]_reg (worst input)
     +20.0  scan_in[23] -> scan_pipe_in[23]_reg

The top's margin falls from +21.2 ps (R39) to +10.8 ps: the output slots'
load path and read select now set it, where R39's worst path was
``m_axis_tready`` into ``u_out_fifo.slot_valid[0]_reg``. The least output
hold at FF is +31.3 ps (``m_axis_tdata[92]``), read in the hand-off SDC
session.

The SRAMs' hold is checked at 55 ps in both modes (``library hold time
0.0550`` on every SRAM input in the hold reports). The worst SRAM input
reads +6.1 ps at FF (``u_sample_buf.g_macro[0].u_sram.u_macro``), in
``func`` and ``shift``.

Own checks and scan flushes
---------------------------

The own checks of the make run are given below. The clock tree check
fails: the skew rounds left the register skew over its budget at both
corners.

.. code-block:: text

   reset_x cor_rx / goshenite_cor: 0 unknown control and 0 unknown valid data samples PASS
   conditions cor_rx: 12 of 12, goshenite_cor: 11 of 11 bench runs pass with the bound checks PASS
   check-mutant-proofs: both proofs PASS; cancel_latency: both runs PASS
   skewed_sampling: reset_slots, reset_overruns, code_reload PASS
   clock_tree: core_clk insertion 509.3 to 554.6 ps, skew SS 45.3 ps (budget 43), skew FF 30.0 ps
               (budget 27), SRAM lead min 35.2 mean 45.7 max 54.1 ps over 25 SRAMs (target 40 +- 20 ps),
               core_clk register skew 45.3 ps at SS over the budget of 43 ps FAIL
   utilization: 51.8% of the core (cells, taps and macros), limit 52.0% PASS
   slvt_share: 0.0% (3 of 63817 cells) PASS; 0.1% (34 of 24413 cells) PASS
   withdrawn_macro: 0 instances of the 256x64 SRAM, on the database and both netlists PASS
   channels (partition and top): 0 misses PASS
   flat_timing slow: setup WNS 10.8 TNS 0.0 ps, hold WNS 7.7 TNS 0.0 ps, crossing setup 101.1 hold 21.9 ps PASS
   flat_timing fast: setup WNS 180.1 TNS 0.0 ps, hold WNS 4.2 TNS 0.0 ps, crossing setup 407.9 hold 6.4 ps PASS
   SCAN PASS 4 chains, 4742 cycles (9,356 flops)
   SCAN PASS 34 chains, 10140 cycles (80,648 flops)
   ir_map: VDD worst drop 6.8 mV (0.97%) with the load spread, within the limit of 2.0%
   ir_map: VSS worst drop 9.9 mV (1.42%) with the load spread, within the limit of 2.0%

The top holds 8 flops more than in R39 (80,648), the fabric's extra stage
of the overrun count (``u_status_sync.gray_held``).

The rounds started from a wider tree than R39's (58.0 and 41.5 ps
against 53.3 and 39.8 ps), and each round raised the latest register as
well as the earliest, from 532.2 to 554.6 ps at SS over the three rounds.
Round 0 listed 14 tree cells held by the 10 ps setup floor, the register
tree's root among them, under which the canceller's state register
launches its path to the target list's clock gate (+4.5 ps after the
ECO, against +23.3 ps in R39):

.. code-block:: text

   eco skew: round 0, 14 tree cells held by setup
     clkbuf_0_clk_regs need 13.4 ps, setup room -5.5 ps
   eco skew: before round 3, SS 509.3 to 554.6 ps (45.3), FF 303.6 to 334.1 ps (30.5)

The floor is not the cause. On a copy of this run's routed partition, the
ECO was run again with its setup target raised from 2 to 25 ps (3 SLVT
swaps, setup +24.9 ps before the rounds, the root's setup room 14.9 ps),
and its first two skew rounds gave exactly the figures above (53.4 and
34.0 ps, then 46.9 and 27.3 ps). The trial was stopped in its third
round. The root's subtree holds the latest register, so no chain can go
there in any case. The cause was not traced further, and the skew is a
miss of this release. Sign-off's clock checks pass (its skew figure is
42.6 ps), and the partition's hold and setup are met at every corner,
but the register skew budget of specification 9 is not.

Hand-off views
--------------

``make -j2 handoff THREADS=4`` ran at 21:05 (b7062fe), beside the top's
sign-off. Both levels' models pass the corner check, and every hand-off
SDC, read alone, gives the slacks of the following block in its mode and
corner:

.. code-block:: text

   model_corners cor_rx: 824 tables, 1372 corner pairs at 7900 points, 6 clock tree pairs PASS
   model_corners goshenite_cor: 1692 tables, 2476 corner pairs at 11788 points, 12 clock tree pairs PASS

   cor_rx         func  SS +13.2 / +8.2    TT +133.9 / +9.5    FF +193.4 / +6.0   (setup / hold, ps)
                  shift SS +6632.5 / +8.2  TT +6733.9 / +9.5   FF +6793.4 / +6.0, 0 of 9381 unclocked
   goshenite_cor  func  SS +10.8 / +29.1   TT +122.5 / +18.4   FF +180.1 / +4.2
                  shift SS +644.9 / +29.1  TT +756.9 / +18.4   FF +817.0 / +4.2,  0 of 5808 unclocked

The SHA-256 sums of the manifests begin:

.. code-block:: text

   007ef3ab6187...  cor_rx.lef          e4709aabac13...  cor_rx.v
   d68582f0bb64...  cor_rx_SS.lib       a2f85eede929...  cor_rx_TT.lib    5f738994fcff...  cor_rx_FF.lib
   a5ae7a3d2870...  goshenite_cor.gds   397e66a2c9e6...  goshenite_cor.v
   ef486738dfcc...  goshenite_cor_SS.lib  e6fb5aafbed6...  goshenite_cor_TT.lib  79be4c4c4176...  goshenite_cor_FF.lib

``make checks-bad-inputs`` in the same clone (started at 21:22) printed
``checks-bad-inputs: every check failed on its bad input``, the new
``check-skewed-sampling-bad`` among them:

.. code-block:: text

   skewed_sampling +test=reset_slots: BENCH FAIL reset_slots, rst_n in the setup window of the edge that
       ends cycle 126077 (slot_valid[0] missed, slot_valid[1] missed, read_slot taken, write_slot missed):
       m_axis_tvalid 1 with ... m_axis_tlast 1 where word 775 of receiver 0 ... or no word, was due
   skewed_sampling +test=reset_overruns: BENCH FAIL reset_overruns, count 5, request early, gray[2] early,
       gray[1] early, gray[0] late ...: OVERRUNS reads 0x01 ... where only 0x05 or 0 may be read
   skewed_sampling +test=code_reload: BENCH FAIL codes loaded after TABLE_LOCK fell, stream stalled:
       frame 0 receiver 0 word 0 (header) ...
   check-skewed-sampling-bad: the release 1.2 top failed all three runs as it must

Release
-------

Release 1.3 is commit b7062fe. The partition is signed off (SIGNOFF PASS,
28 checks, the lock compared), with the register skew budget missed in the
project's own clock tree check. The top reads SIGNOFF OPEN, 28 checks passing with the lock compared and its ir check the
only open item, in its ``tool:`` row. A clean clone of b7062fe passed
``.ci/run`` with an empty ``HOME`` in 16.1 minutes, beside the top's
sign-off.
