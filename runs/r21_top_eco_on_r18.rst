.. ============================================================================
.. r21_top_eco_on_r18.rst : top routed ECO and flat timing on R18
.. ============================================================================

==============================================
R21 Top routed ECO and flat timing on R18
==============================================

The top's new ECO stage (``flow/eco_top.tcl``, the flow document's section
16) and the corrected flat timing check were worked out on a copy of R18's
routed top, built on partition R13, before the top is rebuilt on the
partition of R19. The run used OpenROAD at 3 threads outside make.

Flat timing on the top's reference
----------------------------------

The flat check counted the port delays from the mean clock arrival of all
registers, the partitions' included (848.8 ps at SS), while the top's run
and sign-off count from the top's own (811.1 ps). It now leaves the
partitions' clock input out while the SDC is read, picks the same
reference pins as sign-off at both corners, and lists every partition
input with its worst hold and setup slack (``flat_inputs_C.txt``). On R18
it reads ``m_axis_tready`` at -5.4 ps, as sign-off does. The misses that
remain are paths between the levels:

.. code-block:: text

   SS  scan_pipe_in[15]_reg into u_rx3's chain head  -19.7 ps  (a BUFx2 driving 46.6 fF)
   FF  23 sample lines into in_smp_i / in_smp_q        -25.9 ps  TNS -211.2 ps
   FF  u_lanes.g_lane[14] acc_q[10] to sum_q[10], inside each partition  -3.2 ps

The partition inputs read up to 25.7 ps worse flat than in the top's run
on the partition views, so the ECO keeps 30 ps of hold at FF at every
partition input.

ECO
---

The ECO renames the ``clock_delay_N`` nets, whose names equal their
buffers' and which the detailed route's SPEF had lost (STA-1652), and
extracts in a session of its own, since extracting in the routing session
dropped the router's patches (65,038 violations after 10% of the first
pass, against 14). Each partition input under 30 ps at FF gets delay
cells sized by the hold that each cell gained at a pin (HB1 to HB4: 8, 15,
23 and 30 ps), and each of the 16 nets behind the 22 slew pins (85 to
230 um in the spine and the south strip) gets a ``BUFx4`` halfway to its
far loads. The figures below are the final stage's after the ECO.

============================ =================== ===================
Figure                       R18                 ECO and final stage
============================ =================== ===================
Setup at SS (TNS)            -4.9 (-9.2) ps      -4.8 (-8.9) ps
Hold at SS and FF            +24.2 and -2.0 ps   +23.5 and +0.8 ps
Slew pins over the limit, SS 22 (388 ps)         0 (319.7 ps)
Flat setup at SS             -19.7 ps            -3.4 ps
Flat hold at FF (TNS)        -25.9 (-235.1) ps   -3.2 (-23.9) ps
Flat hold, partition inputs  -25.9 ps            +5.6 ps
Cells added                                      80 (16 BUFx4, 64 HB)
Router violations            0                   0
============================ =================== ===================

The stage took 28 minutes (pin access 5.8, detailed route about 18) and
the final stage 8.8. Sign-off's slack and electrical groups on the result
read setup -3.4 ps at SS on ``m_axis_tready`` and no hold or slew miss. The
flat check's remaining hold miss lies inside the partition, which R19's
ECO now mends. The chain-head path of ``u_rx3`` passed at +57.7 ps after
the reroute around it, although the ECO did not touch its net. A 5% slew
margin in the ECO was tried and left 6 pins over the limit (it took in
``test_mode``'s net to all eight partitions), so the repair has none. No
GDS, DRC, LVS or full sign-off was run on this copy.
