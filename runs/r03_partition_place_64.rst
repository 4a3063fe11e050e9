.. ============================================================================
.. r03_partition_place_64.rst : first placed partition, 64 lanes
.. ============================================================================

=====================================
R03 First placed partition (64 lanes)
=====================================

The 64-lane netlist was placed in 370.008 x 109.62 um (``make
place-cor_rx``, 8 threads) and repaired at the slow corner with the 5%
derates and ideal clocks. It missed setup by half a period:

.. code-block:: text

   stage   place   wns -512.3 ps   tns -143733.7 ps   util 47.7%
   cells 74829   slvt 3.3%
   [WARNING RSZ-0062] Unable to repair all setup violations.

The worst paths were logic depth in the RTL, not placement. The following
table gives the worst slack of each unit.

===================================== ===========
Endpoint group                        Slack (ps)
===================================== ===========
Doppler multiplier (``q_sin_high``)   -512
Canceller subtract (``part_low``)     -381
Lane accumulators (``acc_q``)         -326
Twiddle table                         -296
Power squares                         -269
Plane write-back (``held``)           -258
===================================== ===========

The lane path ran from one chip flop (fanout 11, then 13 through a
buffer) through a ripple of MAJ cells, because the lane's hand-built
conditional negate gave ABC a ripple structure. The multiplier's cells were
spread along the partition, with 100 to 140 ps wire buffers.

A global route of this placement overflowed on 2,993 edges (55.7% usage),
between the Doppler macros at x = 80 to 200 um, where their 2,048 data
pins meet the plane logic.

Fixes that followed: the Doppler multiplier split into three stages, the
canceller's sidelobe digits and subtract registered, per-transmitter
control copies, the lane add written as a plain add with carry-in, and
chip and select registers copied per lane group (R05). Placement density
was set to 0.52 so the plane logic spreads between the macros.
