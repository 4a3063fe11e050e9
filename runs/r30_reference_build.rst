.. ============================================================================
.. r30_reference_build.rst : release 1.1 rebuilt, and its worst paths read
.. ============================================================================

==========================================================================
R30 Release 1.1's flow rebuilt as a reference, and its worst paths read
==========================================================================

R30 is ``make -k -j3 handoff`` in a clean clone of commit 510c978 (the
flow of release 1.1) with no build folder and the specification lock
beside it, started on 2026-12-22 at 21:21 UTC on a new machine of the
same kind. It rebuilt both levels to their final databases and views,
and served as the reference for the flow changes that followed. Its
sign-off runs were not made.

Stages
------

Every stage's line in ``build/flow_notes.txt`` equals R29's, from the
partition's synthesis (56,308 cells) to the top's final stage (setup
+0.6 ps at SS, hold +5.5 ps at FF, 24,263 cells before fill). The
partition's skew rounds read as in R28 and R29:

.. code-block:: text

   cor_rx  eco    wns 23.3 ps, hold ss 20.9 ff 5.0 ps, 43 cells
   cor_rx  skew   wns  3.9 ps, hold ss  4.6 ff -6.1 ps, 2 rounds, skew 53.3/39.8 -> 37.5/24.4 ps
   cor_rx  final  wns  3.9 ps, hold ss 14.6 ff  5.8 ps, latency 480.6 ps
   top     final  wns  0.6 ps, hold ss 22.6 ff  5.5 ps, latency 853.9 ps

Worst paths of the partition
----------------------------

The partition's setup at SS fell from +23.3 ps after its ECO to +3.9 ps
after the skew rounds on one check, the clock gate
``u_back.u_targets.u_list_icg.u_icg``, whose enable comes from
``u_back.u_canceller.state[2]_reg`` through ten cells (about 540 ps at SS)
while the gate sits near the root (its clock at 234 ps on the global-route
estimate). Flat, the same check is the worst path in each of the eight
partitions, +3.9 ps. The skew rounds had padded the tree cells above that
register by up to 15.3 ps at SS with no regard to the paths it launches.
Runs R31 and R32 take that up.

Worst paths of the top
----------------------

The flat timing check's sessions (both netlists, every SPEF, the top's
SDC with its port delays counted from the mean of the top's own
registers) were run again with the paths reported. The ten worst setup
endpoints of ``core_clk`` at SS:

.. code-block:: text

   u_out_fifo.slot_valid[0]_reg/D                         +0.7   from m_axis_tready
   u_rx0..u_rx7/u_back.u_targets.u_list_icg.u_icg/ENA     +3.9   inside each partition (8 endpoints)
   u_out_fifo.read_slot_reg/D                            +14.5   from m_axis_tready

followed by ``_27449_/D`` (+19.2 ps, from ``m_axis_tready``, a copy of
``read_slot`` that synthesis had split off), ``scan_pipe_in[28]_reg/D``
(+21.0 ps, from ``scan_in[28]``) and ``u_out_fifo.slot_valid[1]_reg/D``
(+23.0 ps). The flat check's +0.7 ps equals sign-off's in R29
(+0.655 ps). Its reference pin is ``u_readout_ctrl.receiver[2]_reg/CLK``,
and the top's registers' mean is 853.9 ps at SS; with every register of
the partitions counted into the mean instead (886.3 ps), the same paths
would miss by up to 37.3 ps.

The same path to ``slot_valid[1]``, read in the top's own session on the
global-route estimate with that register's own clock pin named as the
reference:

.. code-block:: text

    896.1  clock network delay (propagated)      reference pin, late
    550.0  input external delay
     80.1  hold3547/Y (HB4xp67)
     39.0  input56/Y (BUFx4)
     27.4  _26898_/Y (AO21x1)
     97.1  hold3549/Y (HB4xp67)
     22.8  _27101_/Y (AOI21x1)
    794.6  clock network delay (propagated)      capture register, early
      0.0  clock reconvergence pessimism

The gap of about 100 ps between the two clock arrivals has two parts.
The 5% derates on about 850 ps of clock latency give the reference its
late arrival and the capture register its early one, and OpenSTA credits
no reconvergence pessimism to a ``-reference_pin`` delay, even where the
reference is the capture register's own clock pin, as above. The rest is
placement:
routed, the strip clocked the registers that capture ``m_axis_tready``
20 ps before the mean at both corners (815.2 to 818.8 ps against 837.8 ps
at SS, 486.5 to 489.3 ps against 509.0 ps at FF), where the tree stage
had put them at the mean (847.0 to 850.4 against 851.9 ps on the
global-route estimate).

The two hold cells on ``m_axis_tready`` (``hold3547`` right after the
port and ``hold3549`` after the first gate, both on the paths to all four
endpoints) come from the tree
stage's hold repair on placement estimates, at a 15 ps margin, with the
registers at the mean. On the final database the four endpoints keep
+32.3 to +44.6 ps of hold at FF, so the cells give 17 to 30 ps more delay
at FF than the margin asks, 40 to 75 ps at SS. No other endpoint on the
net asks for them. Run R34 takes that up.

Synthesis names
---------------

``_27449_`` (``DFFHQNx1`` in the top's netlist) is a copy of
``u_out_fifo.read_slot``: both take the same D net (``_07139_``). Memory
inference made the two output slots a memory read at ``read_slot``,
folded the ``read_slot`` register into its read port, and memory mapping
split an address register back out of the port under a private name
(synthesis log: ``Extracted addr FF from read port 0 of
goshenite_cor.u_out_fifo.slot_data: $\u_out_fifo.slot_data$rdreg[0]``).
The register renaming step names a register after the wire it drives,
and skips private wires, so the copy kept a number. The partition's
netlist has no register without an RTL name. The flow now maps the top
with ``-nordff`` and stops on any such register (flow document,
section 3); the top then has 5,792 registers, one fewer, and the
partition's netlist is byte-identical.

Shared procedures
-----------------

The flow's shared clock and ECO procedures were moved into
``flow/clock_common.tcl`` and ``flow/eco_common.tcl`` (commit 0f55503).
From R30's databases, the changed stages were run again at their pinned
thread counts and compared by SHA-256:

.. code-block:: text

   cts-cor_rx         6_cts.odb                              equal
   skew-cor_rx        9_skew_r0, 9_skew_r1 (= 9_skew) .odb, .def, placed .odb   equal
   eco-goshenite_cor  9_eco_placed.odb, 9_eco.odb, 9_eco.def  equal
   slew-goshenite_cor 9_slew_r0, 9_slew_r1 (= 9_slew) .odb, .def, placed .odb   equal

The SPEF files are equal but for their ``*DATE`` line. The clock tree
check's report on R30's final partition is byte-identical. The partition's
ECO, hold pass, final stages and views read unchanged scripts and
byte-identical inputs and were not run again. No run met DRT-1231, so the
router's restart path was not exercised.

Stamps
------

A stage's content stamp is now taken again when its recipe starts
(``flow/stamp.sh --read``). In a clean clone, ``make -j2
floorplan-cor_rx`` was started with the partition's synthesis to redo; 15
seconds in, a comment line was added to ``flow/floorplan.tcl``, which the
floorplan stage then read, and after the run the file was restored. The
run printed ``stamp.sh: cor_rx_floorplan differs from make's start,
stamped as read``, and the next ``make floorplan-cor_rx`` ran the
floorplan stage again. With the Makefile and ``flow/stamp.sh`` of
510c978, the same sequence left the next ``make`` with nothing to do,
though the stage had read the changed file.

Not run
-------

Neither level's sign-off run, the own checks but the flat timing at SS
and FF and the clock tree check, nor the scan flushes.
