.. ============================================================================
.. r31_skew_setup_floor.rst : skew rounds that keep the launch paths' setup
.. ============================================================================

======================================================================
R31 and R32 Partition skew rounds with a setup floor
======================================================================

R30 showed the partition's setup at SS falling from +23.3 ps after its
ECO to +3.9 ps after the skew rounds, on the clock gate
``u_back.u_targets.u_list_icg.u_icg``, whose enable comes from
``u_back.u_canceller.state[2]_reg``. The rounds pad a tree cell for the
skew budget alone, and a register made later gives its delay to every path
it launches. Each round now reads, before it pads, the worst setup slack
at SS of the paths that each register launches (clock-gating checks
included, from the slack at the register's outputs) and the least of them
below each tree cell. A chain's SS delay must leave ``setup_floor`` of
that slack, and an SRAM's chain the same floor on the SRAM's output
paths (flow document, section 12.7). R31 and R32 ran
``make skew-cor_rx`` and then the hold pass, final stage and views, each
in a clone of its own seeded with R30's partition through its ECO stage
(the same databases as R28's), on 2026-12-22 from 22:13 UTC.

R31, a floor of 20 ps
---------------------

.. code-block:: text

   eco skew: before round 0, SS 480.3 to 533.6 ps (53.3), FF 286.4 to 326.2 ps (39.8); setup ss 23.3
   eco skew: round 0, 35 delay cells in 35 chains
   eco skew: round 0, 13 tree cells held by setup
     clock_skew_delay_0 need 15.3 ps, setup room 3.3 ps
   eco skew: before round 1, SS 489.2 to 534.6 ps (45.3), FF 292.5 to 324.3 ps (31.8); setup ss 28.27
     clkbuf_leaf_182_clk_regs need 7.3 ps, setup room 11.0 ps
   eco skew: before round 3, SS 489.2 to 534.6 ps (45.3), FF 292.5 to 324.3 ps (31.8); setup ss 28.27

The tree cells above the canceller's state register held back, and the
chains went lower in the tree. The state register's own leaf buffer
(``clkbuf_leaf_182_clk_regs``) needed 7.3 ps at SS, but its gating path
had +31.0 ps and the smallest delay cell (``BUFx2``, 20 ps at SS) did not
fit in the 11.0 ps left above the floor. The skew stayed at 45.3 ps at SS
and 31.8 ps at FF, over the budget of 43 and 27 ps, and the run was not
taken further.

R32, a floor of 10 ps
---------------------

.. code-block:: text

   eco skew: round 0, 35 delay cells in 35 chains, 11 at SRAM taps
   eco skew: round 1, 5 delay cells in 5 chains, 1 at SRAM taps
     clkbuf_leaf_182_clk_regs need 7.3 ps, setup room 21.0 ps
   eco skew: before round 2, SS 498.3 to 534.6 ps (36.3), FF 299.1 to 324.3 ps (25.2); setup ss 10.45
   eco skew: 9_skew after 3 rounds, register skew 36.3 ps at SS and 24.8 ps at FF (before 53.3 and 39.8)
   cor_rx  hold   wns 10.4 ps, hold ss 15.8 ff 6.0 ps, 74 cells added
   cor_rx  final  wns 10.4 ps, hold ss 15.8 ff 6.0 ps, latency 482.9 ps
   clock_tree: core_clk insertion 498.3 to 534.6 ps, skew SS 36.3 ps (budget 43), skew FF 24.8 ps
               (budget 27), SRAM lead min 31.4 mean 40.6 max 51.7 ps over 25 SRAMs (target 40 +- 20 ps) PASS

The ten worst setup endpoints of the final partition at SS, from its own
session on the final database and extraction:

.. code-block:: text

   u_back.u_targets.u_list_icg.u_icg/ENA           +10.4   clock gate, from u_back.u_canceller.state[2]_reg
   u_back.u_planes.g_write[2].held[63]_reg/D        +37.4
   u_back.u_planes.g_write[2].held[54]_reg/D        +39.9
   u_back.u_planes.g_write[2].held[62]_reg/D        +42.6
   u_back.u_planes.g_write[2].held[60]_reg/D        +43.0
   u_back.u_planes.g_write[0].held[30]_reg/D        +47.0
   u_back.u_planes.g_write[2].held[58]_reg/D        +54.8
   u_back.u_planes.g_write[2].held[53]_reg/D        +65.4
   in_cfg_addr[2]_reg/D                             +65.8
   in_cfg_addr[3]_reg/D                             +69.2

The gate's clock is at 218.9 ps and the state register's at 510.0 ps
(515.6 ps in R29). The margin comes back from +3.9 to +10.4 ps with the
skew within its budget, and is limited by this one path: the register's
leaf must move by at least 2.4 ps at SS and 4.8 ps at FF for the budget,
and the smallest chain moves it 20 ps. The next endpoint has +37.4 ps.
The floor of 10 ps is the flow's setting.

================== ============ ============ ============ ============
Figure             R30          R31          R32          Budget
================== ============ ============ ============ ============
Skew at SS         37.5 ps      45.3 ps      36.3 ps      43 ps
Skew at FF         24.4 ps      31.8 ps      24.8 ps      27 ps
SRAM leads         31.3 to 51.9 not read     31.4 to 51.7 40 +- 20 ps
Setup at SS, final +3.9 ps      not run      +10.4 ps     not negative
Hold at FF, final  +5.8 ps      not run      +6.0 ps      not negative
================== ============ ============ ============ ============

Not run
-------

The partition's sign-off on R32, its hold pass and final stage with the
committed script, and the top on R32's views with the flow of release
1.1. The rounds in R32 ran the skew script before its procedures moved
to ``flow/clock_common.tcl``. The committed script (commit faaf0c2), run
from R30's ECO database in a clone of its own, gave a ``9_skew.odb`` and
``9_skew.def`` with the same SHA-256 as R32's.
