.. ============================================================================
.. r18_top_pins_grid.rst : top with RTL changes, new pins and grid, to GDS
.. ============================================================================

=======================================================================
R18 Top with three RTL changes, south pins and denser M8 and M9, to GDS
=======================================================================

R17 took the three RTL changes through global route. Two layout findings of R16
were mended before this run. The south pins are 0.432 um long, since 15
M5 pins ended 37 nm below the south strip's VSS straps (M5.S.2), and the
M8 and M9 strap pairs stand 8 and 12 um apart, since the die's edges past
the outer bump columns dropped 2.5% with the partitions' load spread over
their pins. This run built the top from synthesis with both, at 4 threads
and the detailed route at 8, and took it to GDS from its routed database.

.. code-block:: text

   goshenite_cor place   wns +77.2 ps  tns 0  util 92.4%  cells 18,450
   goshenite_cor cts     wns +14.2 ps  hold ss +16.2  ff +12.9 ps
                         latency 783.9 ps  spread 56.6 ps  33 delay buffers  cells 23,472
   goshenite_cor groute  wns +8.7 ps  hold ss +22.8  ff +8.9 ps
                         before repair +4.1 ps, hold ss -35.8  ff -1.4 ps (285 endpoints)
                         overflow 0  360,662 um  75.0 min
   goshenite_cor droute  0 violations  305,408 um  35.5 min (8 threads)
                         one extraction for both corners: wns +14.4 ps, hold ss +20.3  ff -27.4 ps
   goshenite_cor final   extraction by corner: wns -4.9 ps  tns -9.2 ps  hold ss +24.2  ff -2.0 ps
                         cells 23,921 without fill  0 antenna nets  6.8 min

Timing
------

The scan ports and the output enables no longer bind. After the final
extraction by corner, the worst setup path runs from ``m_axis_tready``
(550 ps input delay) through two hold buffers, which its hold at FF asks
for, into an output slot's valid bit (-4.9 ps at SS). That flop's clock
arrives at 755 ps at SS, 105 ps before the 860 ps from which the port's
input delay counts. The worst hold path runs from a spine sample line into the
``smp_i`` pins of ``u_rx4`` (-2.0 ps at FF). Its partition clock pin
arrives at 322 ps at FF after routing, against 266 ps in the tree's
estimate, so the hold repair at global route met it by +8.9 ps on the
estimate alone. The detailed route's own report reads one extraction at
both corners, and its -27.4 ps at FF is that report's, not the layout's.

Hold repair at global route again took most of the stage (75 minutes),
this time with no buffer left driving nothing, and the top's detailed
route found none to remove.

Scan and layout
---------------

The stitch again took the 64 pipeline flops out of chain 32 (5,039 flops)
and left chain 33 with 690, and the flush of the final database passed
on all 34 chains (80,641 flops, 10,142 cycles). The detailed router ended
with 0 violations. The layout picture is
``images/goshenite_cor_route.png``.

Static drop
-----------

The project's analysis of the routed top (``make ir-map-goshenite_cor``,
each partition at 122.5 mW) gives the following worst drops. With the
load at the analysis's own node, tied to the middle of each M6 pin, most
of the drop falls along the abstract's pins. Drawn evenly from the pins,
the grid meets the top's 2% on both rails. The same analysis on R16's
grid, with the M8 and M9 pairs 24 um apart, gave 17.3 and 18.0 mV with
the load spread and failed, as the check must.

.. code-block:: text

   load at the analysis's node   8.80% (61.6 mV), M6 pins over the blocks 29.4 mV of the mean
   load spread, VDD              8.8 mV  (1.26%)
   load spread, VSS              10.2 mV (1.46%)

Own checks
----------

.. code-block:: text

   scan flush       SCAN PASS 34 chains, 10,142 cycles
   flat timing SS   setup -44.8 ps (m_axis_tready), -19.7 ps across a partition pin
                    (scan_pipe_in[15] into u_rx3's chain head), hold +17.9 ps
   flat timing FF   setup +115.8 ps, hold -25.9 ps, TNS -2,247 ps (sample lines
                    into the partitions' smp_i and smp_q registers)
   SLVT share       0.05% (11 of 23,921 cells)
   channels         vertical 11.988 um, horizontal 4.140 um, PASS

Flat timing reads the sample lines' hold about 24 ps worse than the top's
own run on the partition views, where the same path misses by 2.0 ps. A
routed hold repair of these paths therefore needs a margin of about
30 ps.

Sign-off
--------

The full sign-off run (13 cores, ``--record``, 2 hours 20 minutes) reads
SIGNOFF OPEN with 25 checks passing. Two earlier starts were stopped
within minutes, one on an unlisted crossing into the unnamed copy of
``read_slot_reg`` that synthesis made (now listed), one on a pending row
under which nothing failed (``output_setup``, removed).

.. code-block:: text

   slack        OPEN  setup -5.4 ps at SS in func, 2 of 12,172 endpoints (m_axis_tready)
                      hold -2.0 ps at FF in func and shift, 1 endpoint (sample line into u_rx4)
   electrical   OPEN  22 pins over 320 ps of slew at SS, worst 388 ps
   ir           OPEN  8.74% on VDD, 9.28% on VSS (tool: row, load at one node per pin)
   levels       OPEN  cor_rx reads OPEN
   drc          PASS  0 violations in 672 of 3,358 windows, 615,658 stock markers not judged
   lvs          PASS  traced, no shorts or opens
   crossings    PASS  14 of 14, TABLE_LOCK from one flop
   other        PASS  lock, size, design, structure, bench, equiv, coverage, placement,
                      corners, macros, rtl, power (987.0 mW), constrained, exceptions,
                      clocks, sdc, routing, mutants, gatesim, grid, parasitics, goals

The raw marker files of the drc windows hold many markers on pieces of
wires and cells cut off at the windows' edges (GCUT.AUX.1, M4.W.5,
V1.M2.EN.2 and others). The check does not judge them, and it found no
violation. The M5.S.2 pin ends of R16 are gone.
