.. ============================================================================
.. r33_top_input_clocks.rst : the top on R32's partition, input register clocks
.. ============================================================================

=======================================================================
R33 to R38 Top on R32's partition, with its input registers at the mean
=======================================================================

R30 traced the top's +0.6 ps of setup to the path from ``m_axis_tready``
into the output slots: the 5% derates on about 850 ps of clock latency
without reconvergence credit for a ``-reference_pin`` delay, a strip that
clocked the capturing registers 20 ps before the mean after routing, and
two hold cells that the tree stage had sized for the registers at the
mean. R33 and R34 built the top from synthesis to its final stage on
R32's partition (the skew rounds with a setup floor), each in a clone of
its own with the synthesis that keeps every register's RTL name, on
2026-12-22 and 23.

Views and tree
--------------

The partition's views now state its mean register clock arrival, which
the top's tree stage meets at the partition pins. On R32's partition the
views state 463.3, 348.5 and 282.3 ps at SS, TT and FF, where the
midpoints of their clock tree paths, which the stage took before, read
445.5, 333.7 and 270.3 ps. The tree stage's last round leaves the
registers' mean 14.6 ps after the target at SS and 23.4 ps before it at
FF: a chain of one kind of buffer cannot meet both corners, since the
partitions' clock wires slow less from FF to SS than the top's buffers do.

R33, a second match on global-route parasitics
----------------------------------------------

R33 added the same match after global routing, before hold repair, on
global-route parasitics. The rounds swung between the corners and ended
where the tree stage had:

.. code-block:: text

   partition clock: round 0, registers short by slow -37.4, fast 3.8 ps
   partition clock: round 1, registers short by slow 6.7, fast 38.7 ps
   partition clock: round 2, registers short by slow -18.6, fast 24.2 ps
   groute: round 0, 567 hold endpoints under their margin

The global route then took 567 hold cells, against 157 and 120 in R30.
The run was stopped after global routing and the match was dropped.

R34, input register clocks in the ECO
-------------------------------------

R34 has the tree stage's match and, in the ECO on the routed parasitics,
the input register clocks of the flow document, section 16.7:

.. code-block:: text

   eco_top: 3 input registers before the mean (slow 866.6, fast 526.0 ps)
     u_out_fifo.read_slot_reg: 1 delay buffers, setup ss 15.4 ps, hold ff 39.9 ps, clock slow 850.3, fast 506.1 ps
     u_out_fifo.slot_valid[0]_reg: 1 delay buffers, setup ss -4.3 ps, hold ff 41.8 ps, clock slow 849.9, fast 505.7 ps
     u_out_fifo.slot_valid[1]_reg: 1 delay buffers, setup ss 12.0 ps, hold ff 35.3 ps, clock slow 850.3, fast 505.9 ps
   eco_top: 0 delay cells made smaller, setup ss 15.95 ps

The ten worst setup endpoints of ``core_clk`` at SS after the ECO, in the
top's own session on its extraction:

.. code-block:: text

   g_align[3].u_align.smp_q[6]_reg/D    +5.5   from u_sequencer.frame_delay[9]_reg, a 127 ps slew buffer on the way
   u_out_fifo.slot_valid[0]_reg/D      +21.5   from m_axis_tready
   g_align[3].u_align.smp_q[1]_reg/D   +32.0
   g_align[3].u_align.smp_i[5]_reg/D   +33.8
   u_out_fifo.slot_valid[1]_reg/D      +37.8   from m_axis_tready
   u_out_fifo.read_slot_reg/D          +39.9   from m_axis_tready
   g_align[3].u_align.smp_i[6]_reg/D   +43.1
   g_align[3].u_align.smp_q[5]_reg/D   +53.7
   m_axis_tdata[100]                   +56.2   output
   m_axis_tdata[45]                    +60.8   output

The slew rounds' buffers then shortened the alignment path, and the final
top reads +21.5 ps of setup at SS in the flow. Flat, with all eight
partition netlists and their extraction, the ten worst at SS are the
partitions' clock gates and the output slots:

.. code-block:: text

   u_rx3/u_back.u_targets.u_list_icg.u_icg/ENA    +9.7
   u_rx0, u_rx4 (same endpoint)                   +9.8
   u_rx7, u_rx1, u_rx2, u_rx5, u_rx6              +10.3
   u_out_fifo.slot_valid[0]_reg/D                +14.7   from m_axis_tready
   g_align[3].u_align.smp_q[6]_reg/D             +27.8

The project's flat timing check on R34's final databases:

.. code-block:: text

   flat_timing slow: setup WNS 9.7 TNS 0.0 ps, hold WNS 12.4 TNS 0.0 ps, crossing setup 117.0 hold 12.4 ps PASS
   flat_timing fast: setup WNS 195.3 TNS 0.0 ps, hold WNS 4.2 TNS 0.0 ps, crossing setup 412.1 hold 8.1 ps PASS

The worst path across a partition pin keeps 117.0 ps of setup at SS,
against 208.8 ps in R29, as the top's registers now sit later against
the partitions. The flat reading of the output slots is 6.8 ps below the top's own,
since the flat session chooses another reference register
(``u_sequencer.frame_delay[17]_reg``) nearest the same mean. The four
``m_axis_tready`` endpoints keep +30.6 to +33.3 ps of hold at FF, so the
tree stage's hold cells still give more than the 15 ps margin; the ECO
moves a clock only by whole buffers, and one buffer (16.5 ps at FF) was
the most that the mean allowed.

================================= ============ ============
Figure                            R30          R34
================================= ============ ============
Setup at SS, final, flow          +0.6 ps      +21.5 ps
Hold at SS and FF, final, flow    +22.6, +5.5  +6.5, +4.2
Setup at SS, flat                 +0.7 ps      +9.7 ps
Hold at FF, flat                  +5.6 ps      +4.2 ps
``m_axis_tready`` worst, flat     +0.7 ps      +14.7 ps
Hold cells at global route        277          164
Cells, final (before fill)        24,263       24,411
================================= ============ ============

The top's flat margin is now set by the partitions' clock gate (R32),
read flat 0.1 to 0.7 ps below the partition's own session (+10.4 ps).
The partition's margin rises from +3.9 to +10.4 ps and the top's flat
margin from +0.7 to +9.7 ps, with the skew budget held.

R35, the committed flow
-----------------------

R35 ran ``make -j2 handoff`` at commit faaf0c2 on R32's partition, whose
views the committed ``flow/abstract.tcl`` wrote again (with the stated
mean, whole-latency clock tree paths and input slew limits), from the
top's synthesis on. Its ECO found no input register before the mean
(861.1 ps at SS), and its final stage reads +11.9 ps of setup at SS but
-2.8 ps of hold at FF, on ``u_loader.cfg_data[21]_reg`` into
``u_spine.cfg_data_line[21]_reg``, whose clock arrives 121 ps later;
the register spread at SS grew to 86.1 ps from 56.6 ps in R34. The ECO
had read hold at -25.3 ps at FF before its repair and mended 42 of the
top's own endpoints, and the routed result still misses on two. This
hold miss of the committed flow was open after R35. R35's hand-off and
checks were not read.

Read on R35's databases in sessions of the flow's own loading (both
corners, the ECO's net renaming, its extraction), the miss was not in the
ECO's targets: before the ECO the endpoint had +5.51 ps at FF, above the
ECO's 5 ps threshold, and ``u_spine.cfg_data_line[20]_reg`` (+5.56 ps)
and ``scan_pipe_in[22]_reg`` (+5.23 ps) likewise. The ECO's detailed
route draws the whole top again; the net from ``place2939`` to the spine
register went from 32.1 to 27.0 fF, its wire delay from 40.9 to 34.3 ps,
and the three endpoints read -3.56, -0.05 and -0.6 ps after it.

R36, hold in the slew rounds
----------------------------

The top's slew rounds now mend every endpoint under zero hold at FF or
SS on their source extraction as the ECO does (flow document, section
16.6). R36 ran the changed ``flow/eco_top_slew.tcl`` at 8 threads on
R35's ``9_eco`` database and views, in place of R35's slew stage:

.. code-block:: text

   eco slew: before the round, 5 pins over 320 ps, worst 691.4 ps FAIL
   eco slew: 7 pins on 4 nets over the target of 300 ps; setup ss 11.85 ps, hold ss 5.33 ps, hold ff -3.56 ps
   eco slew: 3 endpoints under zero hold at FF or SS
   eco slew: 3 delay cells on 3 endpoints under zero hold
   eco slew: after the round, 0 pins over 320 ps, worst 0.0 ps PASS
   eco slew: after the round, 0 endpoints under zero hold at FF or SS
   eco slew: after the round, 0 pins over the target of 300 ps; setup ss 11.91 ps, hold ss 5.49 ps, hold ff 2.13 ps, 0 routing violations, 305097 um

   pin                              hold_ps  setup_ps  cells          after
   u_spine.cfg_data_line[21]_reg/D     -3.6     723.0  HB3xp67          64.6
   scan_pipe_in[22]_reg/D              -0.6     158.5  HB3xp67          35.8
   u_spine.cfg_data_line[20]_reg/D     -0.1     723.6  HB3xp67          46.9

One round in 5.7 minutes; the worst hold at FF is now +2.13 ps on an
endpoint that the round did not touch. R36's final stage, hand-off and
sign-off were not run.

R35 read by sign-off
--------------------

The sign-off command's timing groups alone (``--only timing``, 4 jobs) on
R35's final top read what the flow had not shown:

.. code-block:: text

   FAIL  slack   fail setup/func/SS: -0.000597 ns, m_axis_tready to u_out_fifo.slot_valid[0]_reg/D
                 fail hold/func/FF: -0.002842 ns, u_loader.cfg_data[21]_reg/QN to u_spine.cfg_data_line[21]_reg/D
   FAIL  clocks  fail slew/func/TT: 66.513 ps (at most 60), u_spine.g_rx[3].sample_line[29]_reg/CLK; 1 of 5792 pins over

The hold miss is R35's own. The setup miss is on a port path that the
flow read at +11.9 ps: the flow's sessions load SS and FF together, and
the SDC's port-budget procedure then counts the port delays from the register nearest the
mean arrival at both corners (``u_cfg_handshake.core_config[0]_reg``),
while sign-off chooses it at each corner alone; at SS sign-off's arrives
12.4 ps later (late arrival). The hand-off SDC of ``func``, written in one
session with both corners, read -0.8 ps at SS; written in a session of SS
alone it reads -0.6 ps, as sign-off does. The input carries two delay
cells of the tree stage's hold repair (HB4 at the port, HB3 after its
buffer, 158.6 ps at SS), while its three endpoints keep +38.0 to
+73.3 ps of hold at FF in that session. The clock slew miss is one spine
register placed 68 um from its leaf buffer (``clkbuf_leaf_48_clk_regs``,
whose other 13 registers lie within 26 um); the ECO's sessions load SS
and FF only. Sign-off's clock check leaves the partitions' clock pins
out (5,792 of 5,800 pins), among them ``u_rx3/clk`` at 176.9 ps at TT.

R37, clock slew and port paths in the slew rounds
-------------------------------------------------

The slew rounds now also split clock leaves with a register clock pin
over 55 ps at TT, and read the port paths against sign-off's reference at
each corner (flow document, section 16.6). R37 ran the stage at 8 threads
on R35's ``9_eco`` database, the final stage after it, and the sign-off
command's timing groups on that final top (4 jobs):

.. code-block:: text

   eco slew: 1 clock nets with a register clock pin over 55.0 ps at TT, 1 pins over 60.0 ps
   eco slew: core_clk port reference u_cfg_handshake.core_config[0]_reg/CLK in the flow; sign-off's
             u_out_fifo.g_entry[10].word[123]_reg/CLK at SS (late arrival +12.4 ps against the flow's) and
             u_out_fifo.g_entry[3].word[94]_reg/CLK at FF (early arrival +7.3 ps)
   eco slew: 1 port endpoints under 10.0 ps of setup at SS as sign-off reads it, worst -0.5 ps
   hold3772   HB4xp67_ASAP7_75t_L -> HB3xp67_ASAP7_75t_L   setup +21.4 ps, loads' hold +23.1 ps
   eco slew: after the round, 0 endpoints under zero hold at FF or SS
   eco slew: after the round, 0 register clock pins over 60.0 ps at TT
   eco slew: after the round, worst port setup at SS as sign-off reads it 21.2 ps (before -0.5 ps)
   eco slew: after the round, 0 pins over the target of 300 ps; setup ss 25.34 ps, hold ss 5.47 ps,
             hold ff 2.04 ps, 0 routing violations, 305089 um

   PASS  slack    30 of 30 items passed
   PASS  clocks   16 of 16 items passed
   figures: setup_slack_ns=0.021209 hold_slack_ns=0.002041

The corrected figure (-0.5 ps) was within 0.1 ps of sign-off's (-0.6 ps),
and sign-off's setup after the round (+21.2 ps) equals the round's
corrected reading. Sign-off's worst hold, +2.04 ps at FF, is the flow's.

The flat timing check (``make check-flat-timing-slow`` and ``-fast`` with
R32's partition) failed on R37's final top, across the partition
boundary, on top registers that capture from a partition output:

.. code-block:: text

   flat_timing fast: setup WNS 189.6 TNS 0.0 ps, hold WNS -1.1 TNS -1.1 ps, crossing setup 442.4 hold -1.1 ps FAIL
   flat_timing slow: setup WNS 9.6 TNS 0.0 ps, hold WNS -4.3 TNS -12.3 ps, crossing setup 106.7 hold -4.3 ps FAIL

   endpoint                              flow (views)      flat
   u_spine.chain_data[39]_reg/D          +5.5 ps at SS     -4.3 ps
   u_spine.chain_data[236]_reg/D         +8.8 ps at FF     -1.1 ps
   scan_pipe_out[16]_reg/D               +8.4 ps at SS     -2.2 ps

Flat timing reads these about 10 ps worse than the partition views do;
the cause inside the views was not traced. On R37's top, 50 such
endpoints were under 20 ps at FF and 27 at SS.

R38, partition-launched hold in the slew rounds
-----------------------------------------------

The rounds now also hold every top endpoint whose hold path runs through
a partition output to 20 ps at FF and SS (flow document, section 16.6).
R38 ran the stage on R35's ``9_eco`` database again, the final stage, the
sign-off command's timing groups and both flat checks:

.. code-block:: text

   eco slew: 3 endpoints under zero hold at FF or SS
   eco slew: 48 endpoints launched by a partition under 20.0 ps of hold at FF or SS
   eco slew: 51 delay cells on 51 endpoints ...; 1 clock leaves split; 1 delay cells on port paths made smaller
   eco slew: after the round, 0 pins over the target of 300 ps; setup ss 25.07 ps, hold ss 21.31 ps,
             hold ff 2.04 ps, 0 routing violations, 305110 um

   PASS  slack 30 of 30, clocks 16 of 16; setup_slack_ns=0.021209 hold_slack_ns=0.002041
   flat_timing fast: setup WNS 189.6 TNS 0.0 ps, hold WNS 2.0 TNS 0.0 ps, crossing setup 442.4 hold 8.4 ps PASS
   flat_timing slow: setup WNS 9.6 TNS 0.0 ps, hold WNS 11.9 TNS 0.0 ps, crossing setup 106.9 hold 11.9 ps PASS

The release run builds the whole flow with this stage.

Not run
-------

R34 read the views that R32's partition wrote before the views gained
their input slew limits and whole-latency clock tree paths (checks
document, section 7), so the top's slew and timing with those views, the
GDS, the scan flush, the other own checks and both sign-off runs were not
made on R34. R34 ran at the commit's flow but for a comment in the tree
stage.
