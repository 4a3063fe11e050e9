.. ============================================================================
.. r43_release_run.rst : the partition's skew rounds mended (R41 to R43), and
..                       the release run of release 1.4
.. ============================================================================

==========================================================================
R43 Release run for release 1.4, with the skew round attempts R41 and R42
==========================================================================

Release 1.3 (run R40) missed the partition's register clock skew budget
of specification 9 (43 ps at SS, 27 ps at FF): its final partition read
45.3 and 30.0 ps. Runs R41 to R43 trace the cause and mend it in the skew
rounds (``flow/eco_skew.tcl``, flow document, section 12.7). Each ran in
a clean clone of main that held R40's release build, with the
specification lock beside it, brought forward by ``git pull``. No input
of the partition's stages up to its ECO (``9_eco``) changed after R40, so
make reran the partition from its skew rounds on, and the top from its
floorplan on, which reads the partition's views. The RTL, the SDCs and
every other stage script but the top's slew rounds (below) are those of
release 1.3.

Cause
-----

Every register clock pin's arrival at SS and FF was read, with its path
to the clock port, from R40's ECO database and from each of its skew
rounds (9,356 registers). In round 0 the chains' effect on their
registers ranged from 11 ps less to 12 ps more than the table value of
their delay cells at SS. The greatest lay in front of lane 42's clock
gate: ``skew_r0_31`` (``HB1xp67``) under ``skew_r0_14`` (``BUFx2``), a
table delay of 49.0 ps, moved its 38 registers (``sum_i`` and ``sum_q``
of ``u_lanes.g_lane[42]``) from 483.1 to 544.2 ps, by 61.2 ps. They became
the latest registers, and the next round took its window from them:

.. code-block:: text

   before round 0   SS 474.2 to 532.2 ps (57.9)   latest: the tree's own
   before round 1   SS 490.8 to 544.2 ps (53.4)   latest: lane 42, 12.0 ps over round 0's
   before round 3   SS 509.3 to 554.6 ps (45.3)   (R40)

Each round's overshoots lifted the window again, 22.4 ps over three
rounds, so the rounds chased their own errors. Timing the chains in the
session before routing did not serve in their place: before routing,
the arrivals that the round 0 chains gave differed from the routed ones
by -2.3 to +20.8 ps (mean +6.4 ps).

Attempts
--------

The mend went in three steps, each a run of the partition's skew rounds
in the table below, from R40's ECO database (``9_eco``, identical in all
three, and each round 0 identical to R40's).

==== ======= ============================================================ ============ ============
Run  Commit  Skew rounds                                                  After rounds Final check
==== ======= ============================================================ ============ ============
R41  30e4550 the window's top held at the latest register that no round   35.5 and     35.1 and
             chain delays; chains over it replaced, measured to the       27.4 ps      27.4 ps,
             driven cell's output less that cell's delay before the chain              FAIL
R42  f1e17b8 the same, measured from the driver's output                  35.6 and     35.4 and
                                                                          27.4 ps      27.4 ps,
                                                                                       FAIL
R43  bf5cdbb the top at a corner raised to its earliest register plus the 37.5 and     37.6 and
             budget less the margin, where that is later                  25.3 ps      25.3 ps,
                                                                                       PASS
==== ======= ============================================================ ============ ============

R41 was started twice before, from 3ef0af4 and abc7c6c, and stopped in
its round 1 each time, once copies of R40's rounds had shown what to
change. The copies ran rounds 1 to 3 from R40's round 0 database at the
partition's 8 threads in a scratch folder, and one more session read the
pins of ``clkbuf_leaf_123_clk_regs`` before and after its chain.

- A first version, not committed, weighed a replacement on the chain's
  whole subtree, and removed the ``BUFx2`` above 2,378 registers for lane
  42's overshoot; 3ef0af4 weighs only the registers that no further chain
  delays. On the copy, 3ef0af4 then removed the ``BUFx2`` of
  ``clkbuf_leaf_123_clk_regs`` in round 2 (1.8 ps over the top at SS) and
  left its 12 registers under the FF floor: FF skew 28.2 ps after round 2.
- abc7c6c keeps a chain where its replacement would not lower the worse of
  the subtree's passing of the top and its shortfall under the floor. On
  the copy it still removed the leaf's chain in round 2, on the chain's
  delay from its input to the leaf's input (29.6/16.8 ps at SS and FF).
  Read pin by pin, the chain delayed the leaf's output by 31.0/21.6 ps
  against its driver's output: the wire to the chain took 11.0/11.3 ps
  where the wire to the leaf had taken 3.0/3.3 ps, and the leaf, with a
  sharper input edge, 29.3/16.8 ps where it had taken 36.0/20.0 ps.
- 30e4550 (R41) measures to the driven cell's output less that cell's
  delay before its first chain (``reports/skew_sinks.txt``), and so missed
  the wire: the leaf's chain read 23.0/13.6 ps. R41 removed it in round 2,
  padded the leaf again in round 3, and ended at 27.4 ps at FF (earliest
  register 300.1 ps). Its final partition failed the clock tree check by
  0.4 ps at FF (35.1 and 27.4 ps).
- f1e17b8 (R42) measures from the driver's output, and kept the leaf's
  chain. Round 3 then changed nothing, and the final partition failed the
  clock tree check by 0.4 ps at FF (35.4 and 27.4 ps): the preload chips' leaf
  ``clkbuf_2_3_0_u_code_gen.preload_chips_clk`` lay 4.4 ps under the FF
  floor (14 registers, 504.2 to 513.4 ps at SS, 300.0 to 309.7 ps at FF),
  and its smallest chain (``BUFx2``, 20.0 ps at SS) would have passed the
  SS top by 0.4 ps while the SS skew had 7.4 ps of its budget left.
- bf5cdbb (R43) raises the top at a corner whose earliest register lies
  above the floor to that register plus the budget less the margin: 539.1
  ps at SS in round 3.

R43's rounds:

.. code-block:: text

   eco skew: before round 0, SS 474.2 to 532.2 ps (57.9), FF 284.8 to 326.3 ps (41.5)
   eco skew: round 0, 66 delay cells in 66 chains, 14 tree cells held by setup, 10 at SRAM taps
   eco skew: before round 1, SS 490.8 to 544.2 ps (53.4), FF 293.0 to 327.0 ps (34.0)
   eco skew: round 1, window SS 494.8 to 532.8 ps, FF 304.0 to 327.0 ps
   eco skew: round 1, 3 chains over the window's top replaced, 4 kept; 16 delay cells, 4 at SRAM taps
     u_lanes.g_lane\[42\].u_lane.u_icg.u_icg over 11.5/-3.2 ps: measured 42.8/22.1 ps for 29.0/15.0
         in the table, HB1xp67_ASAP7_75t_L -> BUFx2_ASAP7_75t_L (29.5/16.5 ps expected)
   eco skew: before round 2, SS 494.0 to 536.6 ps (42.5), FF 300.0 to 327.4 ps (27.4)
   eco skew: round 2, 0 replaced, 4 kept; 10 delay cells
     clkbuf_leaf_123_clk_regs over 1.8/-5.7 ps: kept, no chain would leave it -7.9/5.3 ps under the floor
   eco skew: before round 3, SS 501.1 to 536.7 ps (35.6), FF 300.0 to 327.4 ps (27.4)
   eco skew: round 3, window SS 495.0 to 539.1 ps, FF 304.4 to 327.4 ps; 10 delay cells, 4 at SRAM taps
   eco skew: before round 4, SS 501.1 to 538.6 ps (37.5), FF 302.0 to 327.4 ps (25.3)
   eco skew: 9_skew after 4 rounds, register skew 37.5 ps at SS and 25.3 ps at FF

Release run
-----------

R43 is the release run. Its steps, each in the same clone brought forward
by ``git pull``, are given in the following table.

===== ======= ==============================================================
Start Commit  Step
===== ======= ==============================================================
02:18 bf5cdbb ``make -j3 gds-cor_rx abstract-cor_rx``: the partition from
              its skew rounds to its final database and views (done 03:27)
03:27 bf5cdbb ``make -k -j3 signoff SIGNOFF_FLAGS=--record``: partition
              sign-off (PASS), the source checks, the top from its
              floorplan to its ECO; the top's slew round stopped on setup
              (below)
04:32 ddbd934 ``make -k -j3 signoff SIGNOFF_FLAGS=--record`` again: the slew
              round with a ``BUFx12`` on the read select, the top's final
              stage, the partition's sign-off once more (PASS, same
              figures), the layout checks; the flat check failed on one
              partition input (below), and the top's sign-off was stopped
05:00 aea37a9 ``make -k -j3 -o signoff-cor_rx signoff SIGNOFF_FLAGS=--record
              SIGNOFF_THREADS=12``: the slew round with the boundary hold
              margin, the final stage, the top's sign-off at 12 jobs, the
              own checks, the scan flushes and the IR map
05:13 aea37a9 ``make -j2 handoff THREADS=4``, then ``make
              checks-bad-inputs``, beside the top's sign-off
===== ======= ==============================================================

``-o signoff-cor_rx`` kept make from running the partition's sign-off a
third time; its run of 04:32 stands in ``build/signoff/cor_rx``, which the
top's ``levels`` check reads. Between bf5cdbb and aea37a9 only documents,
``flow/eco_top_slew.tcl`` and a comment of ``flow/eco_skew.tcl`` changed,
and the comment was put back to bf5cdbb's text at ddbd934, so the skew
stage's stamp is unchanged. Release 1.4 is therefore commit aea37a9: its
partition stages are those of bf5cdbb, its top's stages up to the ECO
those of bf5cdbb and from the slew round on those of aea37a9. Later
commits change documents, ``runs/signoff.csv`` (this run's figures) and
``signoff/pending`` (the clock tree check's row removed, the ir row's
reason given R43's figures), and no file that a stage, an own check or
the hand-off reads.

Stages
------

From ``build/flow_notes.txt`` of the run (setup at SS and hold at FF in
ps, flow's own timing):

.. code-block:: text

   03:03  cor_rx skew     4 rounds, skew SS 58.0 -> 37.5, FF 41.5 -> 25.3, setup +14.9, hold ff -5.5
   03:15  cor_rx hold    11.7  123 cells, setup +14.5, hold ss +10.1, ff +6.0, drc 0
   03:18  cor_rx final    3.4  setup +14.5, hold ff +6.0, latency 486.0
   03:32  goshenite_cor pdn ... 03:37 place  18,610 cells
   03:41  goshenite_cor cts          hold ff +13.2
   03:44  goshenite_cor groute  2.9  overflow 0
   04:00  goshenite_cor droute 16.6  setup -9.8, hold ff -9.5, drc 0
   04:17  goshenite_cor eco    16.9  221 cells, setup +10.7, hold ff +1.5
   04:26  goshenite_cor slew_r0 8.8  (bf5cdbb) stopped: setup -25.3 ps, before +10.75 ps
   04:43  goshenite_cor slew_r0 9.6  (ddbd934) 6 slew buffers, one a BUFx12; setup +33.7, hold ff +1.4
   04:48  goshenite_cor final   4.7  setup +33.7, hold ff +1.4
   05:12  goshenite_cor final   3.5  (aea37a9) 24,618 cells, setup +33.7, hold ss +17.7, ff +1.4

The top's synthesis is R40's (the top's RTL and synthesis script are
unchanged); its floorplan and everything after it ran again, since they
read the partition's views.

Top setup at the stream outputs
-------------------------------

bf5cdbb's slew round split the output slots' read select net
(``net3252``, 31.5 um, 82 loads), which had pins over 300 ps, with the
ECO's ``BUFx4`` in front of 66 of its loads:

.. code-block:: text

   u_out_fifo.read_slot_reg/CLK                                918.5
   place3252/Y  BUFx10  fanout 17                       38.5  1070.7
   eco_slew_r0_18848/Y  BUFx4  fanout 66, 62.3 fF, 214.9 ps slew  94.0  1164.7
   _18362_/Y  NOR2x1                                   108.8  1273.5
   m_axis_tdata[115], required 1336.4                          -25.3

ddbd934 gives a net whose far half holds over 24 loads a ``BUFx12``. The
round then ended at +33.7 ps of setup at SS in the flow, and sign-off's
worst output path is ``m_axis_tdata[115]`` at +40.9 ps.

Partition-boundary hold
-----------------------

On ddbd934's final top the flat check failed at FF:

.. code-block:: text

   flat_timing fast: setup WNS 199.5 TNS 0.0 ps, hold WNS -4.2 TNS -4.2 ps, crossing setup 434.7 hold -4.2 ps FAIL
   u_spine.g_rx[7].sample_line[63]_reg -> u_rx7/in_smp_q[7]_reg   -4.2 (flat)

The same path read +18.4 ps at FF on the partition's views (the hand-off
SDC of ``func`` at FF read alone). The ECO had measured ``u_rx7/smp_q[7]``
above 30 ps before its reroute and not listed it among the 35 inputs that
it gave delay cells; on the ECO's database the slew round's session read
it at +29.9 ps, and ddbd934's round, which does not look at inputs over
zero, took it to +18.4 ps with its own changes. The top drives the clock
pins of ``u_rx3`` and ``u_rx7`` with 236.0 and 235.7 ps of slew at TT (the
slew round's TT session), where the views count an ideal edge at the pin,
and flat timing read the input 22.6 ps worse than the views. aea37a9
holds every partition input to the ECO's 30 ps on the views in the slew
round as well: this was the one input under it, at 29.9 ps, and it took
an ``HB1`` and read +30.6 ps after the round (and in the hand-off session
of the final top). The round added 58 delay cells in all (57 for
endpoints launched by a partition), and the flat checks passed, the
crossing hold at +6.3 ps at FF. The margin is tested before the round's
own changes, which here took 11.5 ps from one input; that is a weakness
of the round, listed in the integration notes.

Sign-off
--------

Both levels' runs compared the lock, which lay beside the clone (``lock``
2 of 2 at each level), and wrote their figures to ``runs/signoff.csv``
(``record`` not compared, since the run wrote it). The partition's
sign-off ran at 03:27 and again at 04:32 with the same figures; the top's
ran once to its end, from 05:13 to 06:12 at 12 jobs (drc 3,391 s).

.. code-block:: text

   cor_rx   PASS lock (2 of 2), size, structure, bench (15 of 15), crossings, design, coverage, equiv,
                 grid, lvs, placement, electrical (13 of 13), parasitics, corners, slack (36 of 36),
                 macros, exceptions, constrained, clocks (10 of 10), sdc (20 of 20), power,
                 gatesim (24 of 24), routing, ir, drc, mutants, rtl, goals
            setup_slack_ns=0.014543 hold_slack_ns=0.006002 power_mw=122.54 die_area_um2=36596 (04:32 run)
            coverage: lines 97.1%, branches 92.6%; mutants 100%, control 95%
            ir 0.33% (2.28 mV); drc 0 violations on 77 of 385 windows
            clock skew 32.8 ps, clock slew at TT 48.5 ps (at most 60)
            SIGNOFF PASS cor_rx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   goshenite_cor
            PASS lock (2 of 2), size, structure, equiv, placement, crossings (14 of 14), design, coverage,
                 grid, parasitics, electrical (13 of 13), slack (30 of 30), corners, bench (15 of 15), rtl,
                 macros, gatesim (22 of 22), power, exceptions, constrained, clocks (16 of 16),
                 sdc (23 of 23), routing, mutants, lvs, drc, levels, goals
            OPEN ir  0 of 2 items passed (its tool: row in signoff/pending)
                 fail drop/VDD: 9.5561 % (at most 2), 66.9 mV at u_rx1 (173.232, 181.065)
                 fail drop/VSS: 7.7049 % (at most 2), 53.9 mV at u_rx3 (173.232, 399.561)
            setup_slack_ns=0.02985 hold_slack_ns=0.001393 power_mw=987.44 die_area_um2=3.2092e+05
            coverage: lines 96.2%, branches 91.1%; mutants 100%, control 90% (survivors 91 and 105)
            clock slew at TT 55.4 ps (at most 60); port skew 43.9 ps (at most 50)
            drc: 0 violations on 654 of 3266 windows; 567,184 markers in 16 rules that stock blocks break
            SIGNOFF OPEN goshenite_cor (not signed off): 28 passed; open: ir;
                         not applicable: frozen, antenna, rebuilt, faults, record

The ir check, tried again with sign-off 1.6d, reads as in R40 (9.56% and
7.70%): it still takes each partition's load at one node per pin. The
top's worst setup path at SS is ``m_axis_tready`` into
``u_out_fifo.read_slot_reg`` (+29.9 ps), then the stream's data outputs
(``m_axis_tdata[115]`` +40.9 ps); its worst hold at FF is +1.4 ps, into
``u_out_fifo.g_entry[7].word[54]_reg`` from ``u_spine.chain_data[54]_reg``.
The partition's worst setup path is the target list's clock gating check
(``u_back.u_targets.u_list_icg.u_icg/ENA``, +14.5 ps).

Own checks and scan flushes
---------------------------

.. code-block:: text

   reset_x cor_rx / goshenite_cor: 0 unknown control and 0 unknown valid data samples PASS
   conditions cor_rx: 12 of 12, goshenite_cor: 11 of 11 bench runs pass with the bound checks PASS
   check-mutant-proofs: both proofs PASS; cancel_latency: both runs PASS
   skewed_sampling: reset_slots, reset_overruns, code_reload PASS
   clock_tree: core_clk insertion 501.1 to 538.7 ps, skew SS 37.6 ps (budget 43), skew FF 25.3 ps
               (budget 27), SRAM lead min 29.5 mean 42.6 max 50.4 ps over 25 SRAMs (target 40 +- 20 ps) PASS
   utilization: 51.7% of the core (cells, taps and macros), limit 52.0% PASS
   slvt_share: 0.0% (3 of 63662 cells) PASS; 0.0% (8 of 24618 cells) PASS
   withdrawn_macro: 0 instances of the 256x64 SRAM, on the database and both netlists PASS
   channels (partition and top): 0 misses PASS
   flat_timing slow: setup WNS 14.0 TNS 0.0 ps, hold WNS 7.6 TNS 0.0 ps, crossing setup 89.9 hold 7.6 ps PASS
   flat_timing fast: setup WNS 199.5 TNS 0.0 ps, hold WNS 1.4 TNS 0.0 ps, crossing setup 434.7 hold 6.3 ps PASS
   SCAN PASS 4 chains, 4742 cycles (9,356 flops)
   SCAN PASS 34 chains, 10140 cycles (80,648 flops)
   ir_map: VDD worst drop 6.8 mV (0.97%) with the load spread, within the limit of 2.0%
   ir_map: VSS worst drop 9.9 mV (1.42%) with the load spread, within the limit of 2.0%

Hand-off views
--------------

Both levels' models pass the corner check, and every hand-off SDC, read
alone, gives the slacks of the following block in its mode and corner:

.. code-block:: text

   model_corners cor_rx: 824 tables, 1372 corner pairs at 7900 points, 6 clock tree pairs PASS
   model_corners goshenite_cor: 1692 tables, 2476 corner pairs at 11788 points, 12 clock tree pairs PASS

   cor_rx         func  SS +14.5 / +10.1   TT +142.6 / +10.4   FF +199.4 / +6.0   (setup / hold, ps)
                  shift SS +6640.7 / +10.1 TT +6742.6 / +10.4  FF +6799.4 / +6.0, 0 of 9381 unclocked
   goshenite_cor  func  SS +29.9 / +21.1   TT +141.7 / +19.3   FF +199.5 / +1.4
                  shift SS +648.5 / +21.1  TT +759.8 / +19.3   FF +821.8 / +1.4,  0 of 5808 unclocked

The worst SRAM input hold, read in the partition's hand-off SDC session of
``func`` at FF, is +6.5 ps (``u_back.u_planes.g_plane[2].g_tx[3].u_sram.u_macro/ce_in``,
library hold time 55.0 ps); the least output hold of the top at FF is
+23.7 ps (``m_axis_tdata[78]``).

``make checks-bad-inputs`` in the same clone (05:33, aea37a9, beside the
top's sign-off) printed ``checks-bad-inputs: every check failed on its bad
input``, the clock tree check among them (78.0 and 50.9 ps on the bad
tree).

Release
-------

Release 1.4 is commit aea37a9. Both levels' sign-off runs compared the
lock, which lay beside the clone, and the partition reads SIGNOFF PASS
with every own check passing, the register clock skew budget met. The top reads
SIGNOFF OPEN, 28 checks passing with the lock compared and its ir check
the only open item, in its ``tool:`` row. A clean clone of aea37a9 passed
``.ci/run`` with an empty ``HOME`` in 34 minutes, at the lowest priority
beside the top's sign-off.
