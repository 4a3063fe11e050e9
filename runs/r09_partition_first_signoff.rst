.. ============================================================================
.. r09_partition_first_signoff.rst : first full sign-off run of the partition
.. ============================================================================

=============================================
R09 First full sign-off run of the partition
=============================================

The routed partition of R08 (no scan flops, RTL before the review fixes of
the second design review) was taken through the new back-end stages, four
threads each, and then through a whole ``signoff run`` with four jobs.

============ ================================== =================== ===========
Stage        Script and output                  Run time            Peak memory
============ ================================== =================== ===========
ECO          ``flow/eco.tcl``, ``9_eco.odb``    54.3 min            13.8 GB
Final        ``flow/final.tcl``, ``10_final``   7.6 min             4.0 GB
GDS          ``flow/gds.py``, ``10_final.gds``  25 s                0.75 GB
Views        ``flow/abstract.tcl``, per corner  1.1 to 1.4 min each 1.6 GB
Sign-off     ``signoff run``                    about 46 min
============ ================================== =================== ===========

The ECO repaired hold at FF with a 15 ps margin on extracted parasitics. It
added 888 hold buffers (the repair's own summary printed 91), destroyed the
wiring of 1,742 nets and routed them again. The router still went over the
whole block (570, 161, 166, 6, 0 violations by pass), which is why the stage
took almost as long as the first route.

============================ ========= =========
Figure                       R08       After ECO
============================ ========= =========
Setup WNS at SS (ps)         +58.2     +57.7
Hold WNS at FF (ps)          -5.0      +13.2
Hold WNS at SS (ps)          +25.4     +28.8
Cells                        63,477    64,365
Routing violations           0         0
============================ ========= =========

The GDS has 671,512 cell instances, equal to the DEF's component count, and
the SRAMs are empty cells, since the kit ships no fakeram layout. Each
Liberty view was written in a session with only its corner loaded, from the
final database with that corner's SPEF. Clock-to-output on ``ro_valid`` is
431 ps at SS, 321 ps at TT and 259 ps at FF.

Sign-off gave 23 passing checks and five failures:

.. code-block:: text

   FAIL  structure  scan_out[0..3] constant, scan_in[0..3] and test_mode unread
   FAIL  coverage   branches: 84.894 % (at least 90), 281 of 331 covered
   FAIL  drc        rule/M6.W.3: 40 of 'M6 vertical width may not be an even
                    integer multiple of its minimum width' at (356.56, 81.87) ...
   FAIL  clocks     slew/func/TT: 90.948 ps (at most 60),
                    u_back.u_canceller.factor[13]_reg/CLK; 16 of 9351 pins over
   ERROR record     runs/signoff.csv has no row for cor_rx
   figures: setup_slack_ns=0.057652 hold_slack_ns=0.013209 power_mw=121.91

The causes and what followed:

- Structure. The database had no scan chains yet. Scan insertion and
  stitching entered the flow in the next pass (R10).
- Coverage. The bench of this RTL reached 84.9% of branches. The directed
  runs added for the second review raised it to 92.6% (partition) and
  90.6% (top), and coverage joined the continuous integration checks.
- DRC. The floorplan drew each signal pin 0.064 um across, which is in
  neither the M4 nor the M6 width table. The final stage now narrows each
  signal pin to its layer's minimum width about its centre.
- Clocks. The slow leaves were a gated net's leaf buffer whose registers
  spanned 115 um (one group at the east edge, one in the middle). The clock
  stage now splits any leaf whose registers span more than 75 um and
  drives the far half from a copy of the buffer, and it upsizes the clock
  gates to ICGx4.
- Names. The clock stage named each SRAM tap buffer and its net alike, so
  the SPEF reader took those nets' nodes for the buffers' pins (STA-1652)
  and the Verilog reader of sign-off refused the netlist. The nets now get
  names of their own, and the final stage renames any such net.

DRC ran on 80 of the die's 396 windows, as the command draws them, so the
40 markers are a sample. IR drop passed at the partition's 1% limit with
the grid fed over its M6 pins, and the power estimate rests on the
SRAMs' Liberty and their listed 1.5 mW each.
