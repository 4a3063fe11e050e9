.. ============================================================================
.. r06_partition_place.rst : partition placed on the pipelined RTL
.. ============================================================================

=========================================
R06 Partition placed on the pipelined RTL
=========================================

The pipelined RTL of R05 was synthesized and placed in the corrected
outline of 356.562 x 105.3 um (``make place-cor_rx THREADS=8``). The same
run in a second checkout gave the same figures, so the stages repeat at a
fixed thread count.

.. code-block:: text

   cor_rx synth   cells 56278  flops 9351  clock_gates 77  cell_area_um2 7470.2
   cor_rx gplace  wns 11.4 ps  tns 0.0 ps  util 46.0%  cells 56417  11.4 min
   cor_rx place   wns 13.3 ps  tns 0.0 ps  util 46.0%  cells 56417   1.1 min

A global route outside the flow (M2 to M6, 0.3 adjustment) on this
placement found no overflow at 23.9% usage (M2 34.7%, M3 27.1%, M4 30.9%),
against 2,993 overflows at 55.7% in R03. ``flow/check_floorplan.tcl`` and
``signoff run --early`` pass on it.

The following table compares the placed runs of the partition.

====================== =========== =========== ===========
Figure                 R03         R04         R06
====================== =========== =========== ===========
LANES                  64          48          48
Outline (um)           370 x 110   370 x 110   357 x 105
Synthesis cells        72,507      62,519      56,278
Placed cells           74,829      62,921      56,417
Setup WNS at SS (ps)   -512.3      +47.1       +13.3
Setup TNS (ps)         -143,733.7  0.0         0.0
Placed utilization     47.7%       43.4%       46.0%
Global route overflow  2,993       not run     0
SLVT share             3.3%        0.0%        0.0%
====================== =========== =========== ===========

The flow's figure of +13.3 ps is timed with the case analysis on
``scan_en`` and ``test_mode`` lifted, so that repair buffers those nets, and
its worst paths start at those ports. Read with the functional SDC, in which
``scan_en`` is 0, the same database has +184.0 ps:

.. code-block:: text

   worst slack max 184.0
   u_back.u_planes.g_write[0].held[60]_reg/D  954.08  770.12  183.97 (MET)

Scan flops are not in the flow yet. A scratch run outside the flow replaced
all 9,351 ``DFFHQN`` flops of this database by ``SDFH`` (``SE`` on
``scan_en``, ``SI`` on the flop's own ``D`` net, chains not stitched),
legalized and timed it with the functional SDC: +160.3 ps, so the scan
flops' input mux costs about 24 ps here, and the design area became
17,405 um2 (48% of the core).

The slack is with ideal clocks. Hold, the clock tree, routing and the
routed utilization are not measured yet; the routed utilization is
estimated at about 50% from a growth of about 21% for scan, the clock tree
and hold buffers.

.. image:: images/cor_rx_place.png

Macros are dark blue. Flip-flops are coloured by unit: lanes orange,
Doppler blue, planes teal, power purple, canceller red, unload magenta,
code generator green, sample buffer brown; other cells grey.
