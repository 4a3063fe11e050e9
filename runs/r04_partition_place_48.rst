.. ============================================================================
.. r04_partition_place_48.rst : partition placed at 48 lanes
.. ============================================================================

================================
R04 Partition placed at 48 lanes
================================

With ``LANES = 48`` and the carry-save back end (RTL of 2026-12-20 00:49),
``cor_rx`` was placed again in 370.008 x 109.62 um with a placement
density of 0.52, so that the plane logic spreads between the Doppler
macros where R03 overflowed. Setup was met at the slow corner with the 5%
derates and ideal clocks:

.. code-block:: text

   cor_rx   gplace   wns  45.7 ps   tns 0.0 ps   util 43.4%   cells 62918
   cor_rx   place    wns  47.1 ps   tns 0.0 ps   util 43.4%   cells 62921

The placed utilization of 43.4% (routed estimate about 48%) was below the
52% target, so the outline was corrected to 356.562 x 105.3 um (core
36,362 um2), keeping the block at 1.6 to 1 (725.112 x 453.87 um, row
channel 4.14 um). ``flow/check_floorplan.tcl`` passed, and ``signoff run
--early`` gave SIGNOFF PARTIAL with every judged check passing.
