.. ============================================================================
.. r17_top_ecos.rst : top with three RTL changes, placed and globally routed
.. ============================================================================

==========================================================
R17 Top with three RTL changes, placed and globally routed
==========================================================

R16 left the top's scan ports 190 ps short at SS, ``m_axis_tready`` 30 ps
short into the output register's enables, and ``TABLE_LOCK`` entering its
synchronizer through an OR of two flops. This run rebuilt the top from
synthesis with the three RTL changes after the freeze that the README lists (a pipeline flop at each end
of every partition chain, two output slots, a registered
``TABLE_LOCK``), a 25% slew margin in every repair of the top, and its
stages at 4 threads, on R16's floorplan, grid and partition views.

.. code-block:: text

   goshenite_cor synth   17,783 cells  5,793 flops  34 clock gates
   goshenite_cor place   wns +98.1 ps  tns 0  util 92.4%  cells 18,548
   goshenite_cor cts     wns +15.2 ps  hold ss +16.5  ff +13.8 ps
                         latency 772.9 ps  spread 53.5 ps  32 delay buffers  cells 23,553
   goshenite_cor groute  wns +2.4 ps  hold ss -2.2  ff +7.2 ps
                         before repair +13.5 ps, hold ss -22.5  ff -11.9 ps
                         overflow 0  361,824 um  58.5 min
   goshenite_cor droute  stopped at its start: DRT-0222 on hold7344/Y

Scan
----

The stitch put the 64 pipeline flops into chain 32 (5,103 flops), and the
step after it took them out again (5,039). The floorplan check passed on
the placed database, and the flush of its netlist passed on all 34 chains
(partition chains 2,341 flops, 10,142 cycles). A copy with one pipeline
flop's ``SI`` put back on its own ``QN`` failed the floorplan check, as
it must (``make scan-pipe-si-goshenite_cor``).

Timing
------

The scan ports no longer bind: setup was met from placement on, by
+15.2 ps after the tree and +2.4 ps after global route (R16: -192.7 and
-125.3 ps). After global route the worst path ran from
``m_axis_tready`` (550 ps input delay) through two hold buffers, which its
hold at FF asks for, into the output slots' read select (+2.4 ps). It now
ends at two flops instead of 128 enables.

Hold at SS after global route missed by 22.5 ps on the scan pipeline
flops at the chain outputs. Their data leave the partition's last chain
flop, which is clocked about 20 ps before the top's registers at SS, and
reach the pipeline flop over a short path. Hold repair took 58 of the
run's minutes for this, and on ``scan_pipe_out[19]``, whose ``SI`` and
``D`` share one net, it inserted ``hold7344`` and moved neither load onto
it. The buffer was left driving nothing, and the detailed router stopped
on its output pin (DRT-0222). The top's detailed route now removes such
buffers first (flow document, section 15).

The run stopped there. Its floorplan and grid were already superseded by
the south pin length and the M8 and M9 pitches of R18.
