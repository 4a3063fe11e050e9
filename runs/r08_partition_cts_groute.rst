.. ============================================================================
.. r08_partition_cts_groute.rst : partition clock tree and global route
.. ============================================================================

============================================
R08 Partition clock tree and global route
============================================

The placed partition of R06 was taken through the new stages
``make cts-cor_rx`` and ``make groute-cor_rx`` (8 threads). The tree is
built with LVT buffers on wires estimated on M5. The SRAM clock pins are
taken off the tree before it is built and each SRAM is then fed by a buffer
of its own from a register tree net, chosen so that the SRAM is clocked
about 40 ps ahead of the flops that drive it. The SDC is read again with the
tree built, and setup and hold are repaired at the slow and fast corners
with a 15 ps hold margin.

.. code-block:: text

   cor_rx cts     wns 14.0 ps  tns 0.0 ps  util 47.8%  cells 63073   5.1 min
   cor_rx cts     hold ss 25.6 ff 11.9 ps  latency 399.1 ps  spread 106.2 ps
   cor_rx groute  wns -7.1 ps  tns -7.1 ps  util 47.9%  cells 63477  6.2 min
   cor_rx groute  hold ss 27.5 ff 7.2 ps  overflow 0  usage 25.59%
                  setup before repair -28.31 ps, hold at FF before repair -37.04 ps

The figures are timed as in the placement stages, with the case analysis on
``scan_en`` lifted. The SRAM taps were the hard part. A direct hang within
60 um found no ungated tree net near the west Doppler macros (their flops
are all behind clock gates, the nearest ungated net was 131 um away), and a
second tree for the SRAMs alone gave 460 ps of insertion of its own with a
175 ps spread. One buffer per SRAM fed from an ungated tree net, corrected
from measured arrivals in four rounds, gave leads from -139 to +100 ps with
a mean of about +20 ps, and was kept. The spread of the SRAM leads is wider
than the plan's 40 ps and is the first thing to improve.

The tree added 6,656 cells, 5,486 of them hold buffers, which is 11.8% over
the placed count, and the global route has no overflow. The one path left
at -7.1 ps is the enable of the target list's clock gate
(``u_back.u_targets.u_list_icg``), whose gated clock arrives about 280 ps
before the launching flop's clock; the next path has +92 ps.

Detailed routing (``make droute-cor_rx``, 8 threads, 45 minutes, 12.4 GB)
converged to no violation:

.. code-block:: text

   violations by pass  14,000 -> 2,451 -> 1,653 -> 48 -> 6 -> 0
   [INFO DRT-0199]   Number of violations = 0.
   wire 523,530 um, 609,226 vias
   [ERROR ODB-0269] Unable to open $out/reports/droute_drc.rpt to write markers

The stage then stopped before writing its checkpoint, because the command
was passed to ``tee`` in braces and the report path was never substituted.
With the quoting fixed in both routing scripts, the stage was run again from
the same global route (``flow/route_detail.tcl``, 8 threads, 04:00 to 04:38)
and took the same passes to no violation. It saved the routed database, the
DEF and the extracted SPEF, and timed them at both corners:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 523530 um.
   wns max 0.00   tns max 0.00   worst setup path  58.2 slack (MET)
   worst slack min -5.00
   Design area 17423 um^2 48% utilization.

Setup is met by 58.2 ps at SS on extracted parasitics with the 5% derates.
Hold misses by 5.0 ps at FF after extraction, which is the first item for
an ECO on the routed database. The SPEF names the SRAM tap buffers' nets in
a form that OpenSTA does not match (STA-1652), so those few nets are timed
from estimates in this report. The 48% is cells and macros over the core;
the 52% target on the routed database is not met.

============================ ========= ========= =========
Figure                       Placed    Tree      Global route
============================ ========= ========= =========
Cells                        56,417    63,073    63,477
Utilization                  46.0%     47.8%     47.9%
Setup WNS at SS (ps)         +13.3     +14.0     -7.1
Hold WNS at FF (ps)          not run   +11.9     +7.2
Clock insertion (ps)         ideal     399.1     415.1
Overflow                     0 (trial) n/a       0
============================ ========= ========= =========
