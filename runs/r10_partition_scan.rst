.. ============================================================================
.. r10_partition_scan.rst : partition with scan chains, placement to route
.. ============================================================================

===============================================
R10 Partition with scan chains, placed to route
===============================================

The partition was rebuilt from synthesis on the RTL that answers the second
design review (sidelobe read-modify-write, sidelobe writes kept until the
cancellation, ``CFG_VALID`` cleared by either reset, no sync in the first
63 cycles after a core reset) with scan in the flow: every flop swapped to
``SDFHx1`` after the floorplan, and four chains stitched by placement after
global placement (``make droute-cor_rx``, 8 threads).

The flow times ``scan_en`` and ``test_mode`` at the shift period of
10,000 ps from placement on, also into the other clock's flops, so that
they get hold repair but no 1 GHz setup. Sign-off's own modes hold them by
case analysis. Repair may now size the scan flops, which the don't-use list
had barred.

.. code-block:: text

   cor_rx synth   56,308 cells, 9,356 flops, 77 clock gates, 7,497.2 um2
   cor_rx place   wns +67.4 ps  util 48.38%  cells 57,007
   scan: chain 0..3, 2339 flops each

The first clock tree stage stopped in hold repair:

.. code-block:: text

   before repair: setup ss -148.39 ps, hold ss -122.75 ps, hold ff -76.73 ps
   [INFO RSZ-0046] Found 5418 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 12915 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

R08 had needed 5,486 hold buffers without scan. The 9,356 scan links, each
a flop's output straight into its neighbour's ``SI``, roughly doubled the
endpoints to mend. Hold repair now may use the ``HB1xp67`` to ``HB4xp67``
delay cells, which the don't-use list keeps from every other repair, and up
to 35% new buffers, with a 10 ps margin after the tree and 15 ps in the
ECO. The stage then inserted 2,504 hold buffers. The same pass upsized the
clock gates to ICGx4 and split four clock leaves whose registers spanned
81 to 114 um (R09).

============================ ========= ========= ========= =========
Figure                       Placed    Tree      Global    Detailed
============================ ========= ========= ========= =========
Cells                        57,007    63,133    63,626    63,626
Utilization                  48.38%    50.53%    50.68%    50.68%
Setup WNS at SS (ps)         +67.4     +1.6      +0.7      -3.0
Hold WNS at FF (ps)          not run   +3.9      +5.5      -4.3
Hold WNS at SS (ps)          not run   +18.2     +20.0     +11.5
Clock latency at SS (ps)     ideal     432.4     446.5     425.7
Register arrival spread (ps) ideal     125.4     137.8     140.4
Overflow, DRC                          0         0         0
============================ ========= ========= ========= =========

Detailed routing took 51.2 minutes and converged (18,564, 3,037, 2,061,
54, 2, 2, 0 violations by pass) to 633,100 um of wire. Scan cost about
94 ps of functional slack at placement (+184.0 ps in R06 against +90.0 ps
in the trial placement that brought scan into the flow, both with
``scan_en`` held), mostly the slower
clock-to-``QN`` and setup of ``SDFHx1``. The SRAM leads came out at
-64 to +135 ps, most of them 15 to 55 ps, against the plan's 40 ps. The
register arrival spread of 140 ps at SS is wider than R08's 106 ps and is
left to the clock check of sign-off. The figures are the flow's own timing
with extracted parasitics after detailed routing, and the ECO stage takes
the setup and hold misses next.
