.. ============================================================================
.. r20_top_outline_trial.rst : top at the new outline on R13's views
.. ============================================================================

=====================================================
R20 Top at the 52% outline, a trial on R13's views
=====================================================

The top was taken through its stages at the new block outline, 707.076 x
453.87 um (two 347.544 um partition columns and the 11.988 um spine),
while the partition of R19 was still being routed. The partition's
abstract was written from R19's placed database, whose pins stand where
the routed ones will, and the timing views were R13's, so the trial judges
the floorplan, the grid and the top's new settings but none of its
figures is the final top's. The run used a snapshot of the flow outside
make (4 threads, the detailed route at 8), from R18's synthesis, which the
unchanged RTL gives again. It carried these changes:

- the pipeline flops' ``SE`` and ``SI`` tied low once they leave the
  chains, in place of ``SI`` on their own ``D`` (a buffer that drove
  nothing had stopped R17's router)
- the output slots that capture from ``m_axis_tready`` clocked at the mean
  of the top's registers by delay buffers, where the tree's estimate puts
  them early
- 25 ps more hold uncertainty at the partitions' clock pins during every
  hold repair, since flat timing read the spine's sample lines 24 ps worse
  at FF than the partition views did (R18)

.. code-block:: text

   goshenite_cor place   wns +87.9 ps  util 92.4%  18,642 cells
   goshenite_cor cts     wns +23.9 ps  hold ss +16.3  ff +12.8 ps  23,661 cells
                         latency 767.2 ps  spread 52.9 ps  32 delay buffers
   goshenite_cor groute  wns +3.7 ps  hold ss -9.1  ff -8.6 ps  overflow 0  32.8 min
                         before repair +11.1 ps, hold ff -6.3 ps (117 endpoints)
   goshenite_cor droute  DRT-0073: no access point for u_rx0/cfg_addr[11]

The stitch took the 64 pipeline flops out of chain 32 (5,103 flops in all
before, 690 in chain 33) and tied their ``SE`` and ``SI`` low. The output
slots' four registers were already within one delay buffer of the mean in
the tree's estimate, so none was added. Their miss of R18 came from the
routed clock and the derates, which the top's routed ECO now takes up.

Density
-------

The top's own cells fill at most half of any 10 um bin (R18: 0.51, this
run 0.50, median 0.18), and the south strip is used from 180 to 490 um. The
92% of the stage reports is the utilization of the whole core with the
partitions in it, not the density of the top's cells. A fence for the
fabric-clock logic (1,961 cells, 379 um2 found from the ``hclk`` registers
and their fan-in cones) under its pins was tried at global placement with
room for 60% and 40% density. The placer diverged both times (GPL-0305 at
iteration 345 and 349), so the fence was dropped.

Hold repair at global route
---------------------------

The repair took 33 minutes for 117 endpoints. Each hold buffer makes the
incremental router reroute its nets at once, and at the top each such call
walks the whole routing grid (``FastRouteCore::getOverflow2D`` under
``RepairHold::makeHoldDelay``). Repairing on placement estimates instead
took 6 minutes, but the estimate made every net dirty, the final
incremental route moved 10,522 nets and hold at FF read -18.2 ps on the
partitions' outputs into the spine's chain registers, so that change was
reverted. After the repair itself reported +15 ps, the final incremental
route left -8.6 ps at FF on the same kind of path, which the routed ECO
must mend.

Detailed route and the grid
---------------------------

The router stopped on a partition pin that no access point reached
(``u_rx0/cfg_addr[11]``). The M5 pairs of the top's grid had kept their
offset, which had put them 1.8 um clear of the spine's west edge at the
old width, and at 347.544 um a pair ran 0.07 um east of the partitions'
edge. A pair 0.08 um east of that edge had put the M4 pads of its stacks
in front of the pins once before, so the M5 and M7 offsets now follow the
partition width. The trial was run again from the grid with the new
offsets:

.. code-block:: text

   goshenite_cor place   wns +100.7 ps  util 92.4%  18,573 cells
   goshenite_cor cts     wns +14.1 ps  hold ss +19.1  ff +11.8 ps  23,605 cells
   goshenite_cor groute  wns +17.6 ps  hold ss +1.1  ff +8.2 ps  overflow 0  32.3 min
   goshenite_cor droute  DRT-0073: no access point for u_rx0/cfg_addr[11], u_rx4/cfg_addr[11]

The same pins stopped it again, so the grid was not the cause of either
stop, although the new offsets keep the pairs where they stood before.
The abstract of this trial was written
from the partition's placed database, whose pins are 0.064 um wide, and
only the final stage narrows them to the M4 width table's 0.024 um (R12
met the same). The final abstract of R19 has the narrow pins
(``RECT 347.064 89.184 347.544 89.208`` for ``cfg_addr[11]``), so the
top's build on R19's views, which make runs next, routes against those.
No detailed route of the top at the new outline was reached in this
session, and its figures at global route are the trial's on R13's timing
views.
