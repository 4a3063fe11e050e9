.. ============================================================================
.. r07_top_place.rst : top placed with the partition's views
.. ============================================================================

===================================
R07 Top placed with partition views
===================================

The top was floorplanned at 725.112 x 453.87 um (1.6 to 1) with the eight
partitions placed from the abstract and timing models of R06's placed
partition (east column mirrored), an 11.99 um spine, 4.14 um row channels
and a 20.16 um south strip holding all 456 ports in their frozen order.

.. code-block:: text

   goshenite_cor synth   cells 16834  flops 5589  clock_gates 34
   goshenite_cor gplace  wns -90.6 ps  tns -8417.6 ps  util 92.2%  11.8 min
   goshenite_cor place   wns  17.2 ps  tns     0.0 ps  util 92.2%   0.7 min

The first placement stopped in repair with RSZ-0025 (maximum utilization),
because the repair bound of 80% was shared with the partition while the
partitions alone fill most of the top. The bound is now set per design
(partition 80%, top 99%). An early case analysis on ``scan_en`` kept repair
from buffering that net, which reached 17 ns of slew at the clock gates, so
the placement stages now lift the case analysis and sign-off applies it per
mode.

The partition's timing models come from a placed partition with ideal
clocks, so the top's figures are estimates until the partition's routed
views replace them.

.. image:: images/goshenite_cor_place.png
