.. ============================================================================
.. r28_partition_skew_rounds.rst : register skew rounds on the routed partition
.. ============================================================================

=====================================================================
R28 Partition: register skew rounds on the routed database
=====================================================================

R28 is the fourth attempt at the partition's clock tree check (R13, R19
and R22 are the first three, listed in ``signoff/pending``). It adds two
stages after the partition's ECO (flow document, section 12.7):
``make skew-cor_rx`` (``flow/eco_skew.tcl``) and the ECO's hold pass
(``make hold-cor_rx``), and places the ECO's twin clock leaf buffers
midway between their buffer and their far loads (section 12.6). It was
run after the release commit and is not part of release 1.0.

Cause
-----

Each register clock pin's late arrival at SS and FF was read from R24's
final database and its SPEF, with the pin's leaf buffer and its path to
the clock port (9,356 registers, 893 leaf buffers). The registers of one
leaf lay within 1.0 ps of each other (median; 11.7 ps at most), while the
leaves' mean arrivals spread from 480.6 to 556.0 ps at SS and from 286.8
to 331.8 ps at FF. The latest leaves were R22's twin buffer
``eco_clk_2`` (9 registers of ``u_unload`` at 556 ps) and gated subtrees
of ``u_back.u_power`` (``pipe_clk``) and ``u_back.u_canceller``
(``arith_clk``) at 513 to 527 ps; the earliest, gated subtrees of
``u_back.u_doppler`` (``capture_clk``) and of the lanes' shadow registers
and two ungated leaves, at 480 to 487 ps, which are the earliest at FF
too. The skew lies between subtrees, so a shorter leaf span would not
mend it; the tree stage balances on placement estimates (32.2 and
30.2 ps in R19), and the routed wires move the subtrees apart again. With
the twins midway and R24's leaves, the window that the budget leaves
below the latest register could be reached by delay alone on every leaf
(a count made on the arrivals before the run).

Runs
----

A first run at 4 threads on a copy of R24's ECO (trial, not landed) gave
the figures of round 0 below. The stages were then run by make at the
partition's 8 threads in a separate worktree, from R24's routed
``8_droute.odb`` (the same database as R27's): ECO, skew rounds, hold
pass and final stage. The code run differs from what lands in two
``global`` declarations in ``flow/eco.tcl`` that the path taken does not
use; that path (the ECO's unrouted exit) was then run once on its own
(``ECO_ROUTE=0`` on the hold pass's database), and wrote its checkpoint
and reports.

.. code-block:: text

   ECO          twins midway: 3 leaves split, 43 cells, 89 nets rerouted
                setup ss +23.3 ps, hold ff +5.05 ps, clock slew at TT worst 46.5 ps
   skew before  SS 480.3 to 533.6 ps (53.3), FF 286.4 to 326.2 ps (39.8)
   round 0      21 delay cells in 21 chains on register subtrees, 5 at SRAM taps
                SS 495.3 to 532.8 ps (37.5), FF 296.4 to 323.2 ps (26.9)
                setup ss +3.88 ps, hold ss +4.6 ps, hold ff -6.11 ps
   round 1      4 delay cells; SS 37.5 ps, FF 24.4 ps
   round 2      no cell: 9_skew is round 1
   hold pass    96 delay cells, 192 nets rerouted, 0 violations
                setup ss +3.89 ps, hold ss +14.63 ps, hold ff +5.79 ps, clock slew at TT worst 46.4 ps
   final        setup +3.9 ps, hold ss +14.6 ps, ff +5.8 ps, latency 480.6 ps, 0 nets renamed

The delay on the early subtrees costs setup: the partition's worst path
went from +23.3 to +3.9 ps at SS, all of it in round 0. After the hold
pass it is a clock-gating check, from ``u_back.u_canceller.state[2]_reg``
(clocked at 515.6 ps) to the enable of ``u_back.u_targets.u_list_icg``,
whose gate sits near the top of the tree (218.7 ps).

Sign-off and the clock tree check
---------------------------------

On the final partition of R28 (``make gds-cor_rx abstract-cor_rx``, then
the sign-off command at 6 jobs, with the specification's lock beside the
worktree), 04:48 to 05:25:

.. code-block:: text

   SIGNOFF PASS cor_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   setup_slack_ns=0.003892 hold_slack_ns=0.005787 power_mw=122.49 die_area_um2=36596

   make check-clock-tree RX_ODB=.../10_final.odb RX_SPEF=.../10_final_SS.spef
   clock_tree: core_clk insertion 495.4 to 532.7 ps, skew SS 37.4 ps (budget 43), skew FF 24.4 ps
               (budget 27), SRAM lead min 31.3 mean 41.5 max 51.9 ps over 25 SRAMs (target 40 +- 20 ps) PASS

The clock tree check passes for the first time, with sign-off still
passing. The sign-off figures were not recorded in ``runs/signoff.csv``,
which keeps R24's as the figures of release 1.0's partition.

Open
----

- The partition's views change (latency 480.6 ps against 469.8 ps at the
  final stage), so the top must be built again on them; it has not been,
  and the top's hold at the partition inputs and its flat timing are
  unknown on these views.
- Setup at SS is +3.9 ps, against +23.0 ps before; flat timing at the top
  has read hold inside a partition 4 to 6 ps worse than the partition
  alone, and setup may move too.
- The skew rounds (48 minutes for two rounds and the closing
  measurement) and the hold pass (23.1 minutes) add about 70 minutes to
  the partition's build at 8 threads.
- ``make check-clock-tree`` with its default inputs first brings the
  final database up to date: run in the worktree after a change to
  ``flow/eco.tcl``, it started the ECO again, and was stopped; the check
  was then run on the named database.
