.. ============================================================================
.. checks.rst : project checks beside sign-off
.. ============================================================================

====================
Goshenite-COR checks
====================

The sign-off command judges function, logic, timing per level and layout.
The targets that it does not measure are held by short scripts in
``checks/``, one for each check. Each script prints one line with its
figure, ending in ``PASS`` or ``FAIL``, and exits non-zero on a miss. A
missing file, a missing report section or a line that cannot be parsed
fails the check. ``make checks`` runs them all on the flow's own
checkpoints, and every input can be named on the command line (for
example ``RX_ODB=...``).

1. Checks and limits
====================

The checks, their limits and the source of each limit are given in the
following table.

========================= ======================================== ================================================
Target (script)           Limit                                    Source
========================= ======================================== ================================================
``check-reset-x-D``       no unknown control output in the 600     Goshenite-COR specification, section 10
(``reset_x.py``)          cycles after reset
``check-conditions-D``    every run of the level's sign-off bench  Goshenite-COR specification, section 5.3;
(``conditions.py``)       passes with the bound condition checks   Goshenite-COR interface specification,
                                                                   sections 2.1 and 4.1
``check-mutant-proofs``   mutant 101 changes no valid range        testbench document, section 4.1
(``*_proof.sby``)         token, mutant 110 no strobe of an
                          enabled table macro (partition)
``check-cancel-latency``  every plane read of a cancellation step  Goshenite-COR specification, section 2.3
(``cancel_latency.sh``)   written back exactly 3 cycles later
``check-skewed-sampling`` the top bench's ``reset_slots``,         Goshenite-COR interface specification,
(``skewed_sampling.sh``)  ``reset_overruns`` and ``code_reload``   sections 1.2, 3.2, 3.4 and 3.6
                          runs pass on the RTL
``check-clock-tree``      register skew at most 43 ps at SS and    Goshenite-COR specification, section 9
(``clock_tree.tcl``)      27 ps at FF, each SRAM clocked 40 +- 20
                          ps ahead of the flip-flops that drive
                          its inputs
``check-utilization``     at most 52% on the routed database       Goshenite-COR specification, section 7.1
(``utilization.tcl``)
``check-slvt-share``      at most 32% of cells                     Goshenite-COR specification, section 10
(``slvt_share.tcl``)
``check-withdrawn-macro`` no 256x64 SRAM instance                  Goshenite-COR specification, sections 3.1 and 10
(``withdrawn_macro.tcl``)
``check-channels-D``      channels between partitions at most      Goshenite-COR specification, sections 7.1 and 7.3
(``channels.tcl``)        12 um, row SRAMs flush with the core
                          edge
``check-flat-timing-C``   setup and hold slack not negative        Goshenite-COR specification, sections 9 and 10
(``flat_timing.tcl``)
``check-ir-map``          static drop of the top's grid at most    Goshenite-COR specification, sections 8 and 10
(``flow/ir_map.py``)      2.0% on each rail, each partition's
                          load drawn evenly from its M6 pins
``check-models-D``        the level's timing models in corner      integration notes, section 7
(``model_corners.py``)    order, with each clock's
                          ``min_clock_tree_path`` not above its
                          ``max_clock_tree_path`` (section 7)
========================= ======================================== ================================================

``D`` is ``cor_rx`` or ``goshenite_cor`` and ``C`` is ``slow`` or
``fast``. The condition checks and the reasons that rest on them are
described in the testbench document, section 4.3. They run in the CI
function part of each level as well. The static drop of the top is the sign-off command's to judge.
Its analysis takes each partition's whole load from one node tied to the
middle of each M6 supply pin, which a hardened partition does not draw
(flow document, section 8), so until that is settled the drop with the
load spread over the pins stands in for it. It needs ngspice.
``make check-ir-map`` runs ``make ir-map-goshenite_cor`` on the final top
(``IR_CHECKPOINT=10_final``, at the top's 4 threads) and is part of
``make signoff``; ``make ir-map-goshenite_cor`` alone runs it on the
routed top or on any checkpoint. ``make check-ir-map-bad``, part of
``make checks-bad-inputs``, solves the grid that ``check-ir-map`` wrote
with each partition drawing three times its load, and passes only if the
map then fails (run R29: 2.90% on VDD, over the 2%). The specification asks for an SRAM clock about 40 ps ahead. The
check reads "about" as half the lead either way, 20 ps, which keeps every
SRAM ahead of its drivers. The register skew is held to the
specification's budget at each corner, and the insertion delay, which has no
limit, is reported.

2. Conventions
==============

Utilization is counted as the specification counts it: standard cells,
taps and macros over the core area, with fill left out. The script also
prints the standard cells and taps over the core less the macros, for
comparison with placement figures. A database whose signal nets are not
all routed fails, since its figure would be low.

The SLVT share counts the netlist's standard cells, with buffers, the
clock tree and hold buffers, and leaves out macros, taps and fill. A cell
of neither threshold voltage fails the check.

The withdrawn macro is matched under both of its names
(``fakeram_256x64`` and ``fakeram7_256x64``) in a database or a Verilog
netlist.

Insertion delay is the late arrival of the rising clock edge at a
register or macro clock pin, at each corner, with the database's SPEF. It
is measured by the procedure that the flow's register skew rounds use
(``pin_latency`` in ``flow/clock_common.tcl``).
Clock gates are tree cells and not sinks. The register skew of a corner is
the latest less the earliest register insertion delay. The SRAM lead is the mean
arrival at the flip-flops in the fan-in of the SRAM's inputs less the
arrival at its clock pin, at the slow corner. The per-SRAM table is
written to ``build/checks/clock_tree/clock_tree.txt``. Without a SPEF
the wires are estimated from placement with the flow's resistance and
capacitance (the clock on M5). A SPEF line that
OpenSTA does not read fails the check, because the net it belongs to
keeps a wrong delay.

3. Reset simulation
===================

The reset check drives every input of the level to a constant, runs
``clk`` at 1.0 ns and ``hclk`` at 2.5 ns, holds ``rst_n`` and ``hresetn``
low for 32 ``hclk`` cycles and then watches the outputs for 600 core
cycles. The outputs are grouped as in the following table.

================= ================================================ =========================
Level             Control outputs, never unknown                   Data, unknown allowed
================= ================================================ =========================
``goshenite_cor`` ``m_axis_tvalid``, ``m_axis_tlast``,             ``m_axis_tdata`` while
                  ``hreadyout``, ``hresp``, ``scan_out``           ``m_axis_tvalid`` is 0,
                                                                   ``hrdata`` (no read runs)
``cor_rx``        ``ro_valid``, ``ro_last``, ``sts_busy``,         ``ro_data`` while
                  ``sts_lock``, ``scan_out``                       ``ro_valid`` is 0
================= ================================================ =========================

Icarus Verilog 13 cannot elaborate a variable index on an outer dimension
of a packed array when another select follows it (for example
``mem_rdata[m][16 * s +: 16]``), and no ``-g`` option changes that. The
script therefore has Yosys (``read_slang``, ``proc``) write the RTL as
plain Verilog, and Icarus simulates that. The elaborated muxes give an
unknown result for an unknown select, where an RTL ``if`` takes its else
branch, so a pass is never more optimistic than the RTL. A failure is
traced in the RTL. The testbenches find unknown bits by an XOR reduction,
because ``$isunknown`` of a concatenation returns 1 in Icarus 13 even when
every bit is known.

4. Flat timing
==============

``flat_timing.tcl`` runs in ``sta``, one corner per session, on the final
netlists of both levels (``10_final.v``), linked as one design with the
partition netlist instantiated eight times, the top's SPEF and the
partition's SPEF once for each instance with ``-path``. The SPEFs are the
final stage's extraction of each level for the corner
(``10_final_SS.spef``, ``10_final_FF.spef``) and can be given as
``TOP_SPEF`` and ``BLOCK_SPEF``. A full sign-off run keeps no SPEF, so
these come from the flow. The
top's functional SDC is read with the tree built and clocks propagated,
with its 5% derate, and the SRAMs inside the partitions keep their 10% on
delays and checks, so their hold is checked at 55 ps.
``TOP_SPEF=none`` runs the top without extracted wires and marks the
figure so.

The port delays count from the same reference as in the top's own run and
in sign-off, the register nearest the mean clock arrival of the top's own
registers (``at_mean_arrival``). There the partitions are macros and stay
out of that mean. In the flat design their registers would join it, and at
SS they move the mean of ``core_clk`` from 811.1 to 848.8 ps on R18, which
made ``m_axis_tready`` miss by 44.8 ps instead of 5.4 ps. The script
therefore cuts the partitions' clock input (``BLOCK_CLOCK``, ``clk`` by
default) while the SDC is read, and joins it again before timing. It then
writes the constraints as read to ``flat_constraints_C.sdc`` and fails if
a port delay has no reference pin or counts from a pin inside a partition.

The report ``flat_timing_C.txt`` gives WNS and TNS for setup and hold, the
reference pin of each clock with the mean of the top's registers and of all
registers, the five worst paths through a partition pin in each direction,
and the worst paths overall. ``flat_inputs_C.txt`` lists every partition
input with the worst hold and setup slack of the partition's own pins on
its net, which is the figure to set against the top's run on the
partition views.

The results on R18 (top R18 on partition R13) with both references are
given in the following table.

====== =============================== ================= =================
Corner Figure                          All registers     Top registers
====== =============================== ================= =================
SS     ``core_clk`` reference mean     848.8 ps          811.1 ps
SS     setup WNS (TNS)                 -44.8 (-139.1) ps -19.7 (-29.9) ps
SS     setup of ``m_axis_tready``      -44.8 ps          -5.4 ps
SS     setup across a partition pin    -19.7 ps          -19.7 ps
SS     hold WNS                        +17.9 ps          +17.9 ps
FF     ``core_clk`` reference mean     554.5 ps          488.4 ps
FF     setup WNS                       +115.8 ps         +185.7 ps
FF     hold WNS (TNS)                  -25.9 (-2,247) ps -25.9 (-235.1) ps
====== =============================== ================= =================

With the top's reference, each remaining miss is a path between the levels
or one that sign-off also reports. Sign-off picks the same reference pins
at both corners (at SS ``u_out_fifo.g_entry[15].word[8]_reg/CLK`` for
``core_clk`` and ``u_table_fifo.g_entry[6].word[26]_reg/CLK`` for
``fab_clk``).

- ``m_axis_tready`` into the output slots' read select misses setup at SS
  by 5.4 and 4.7 ps, as in sign-off. The two hold buffers that its hold at
  FF asks for lie on the path.
- ``scan_pipe_in[15]_reg`` into the chain head of ``u_rx3``
  (``in_cfg_data[15]_reg/SI``) misses setup at SS by 19.7 ps. The spine's
  ``place2340`` (``BUFx2``) drives 46.6 fF into the partition pin with
  230 ps of slew, and the partition's three ``HB4xp67`` hold buffers behind
  the pin then take 522 ps. Sign-off, which times the partition by its
  view, reports no miss there. The path is timed in ``func`` although
  ``SI`` is only read in ``shift``.
- At FF, 23 spine sample lines miss hold into the partitions'
  ``in_smp_i`` and ``in_smp_q`` registers, by up to 25.9 ps (``u_rx4``
  ``smp_i[1]``), 211.2 ps of the TNS. The top's run on the partition views
  reads the same paths 13.6 to 25.7 ps better (flow document, section
  16.2), and the partitions' clock pins arrive about 56 ps later at FF
  once routed than the tree's estimate, so the hold repair at global route
  met them on the estimate only.
- The remaining 23.9 ps of hold TNS at FF lies inside the partitions, on
  one path in each of the eight copies
  (``u_lanes.g_lane[14].u_lane.acc_q[10]_reg`` to ``sum_q[10]_reg``,
  -3.2 ps), whose capture clock arrives 95 ps after its launch clock. The
  report lists them once the sample lines are repaired (flow document,
  section 16.5).

Only the port delays differ between the two references, so the fall of
the hold TNS at FF from 2,247 to 235.1 ps lies wholly on port paths.

5. Canceller latency
====================

The canceller latency cannot be seen at the partition's ports, and the
sign-off bench may not reach inside the design. ``cancel_latency.sv``
therefore binds a monitor into ``cor_canceller``, and
``cancel_latency.sh`` builds it with the partition bench and the RTL and
runs the bench's workload and ``rx_last_bin`` runs. For each transmitter
pair the monitor pairs every read of plane ``d`` at range ``r`` with the
write of the same plane and range, which must come exactly 3 cycles later,
and fails on a read without that write or a write without that read. It
also reports the nearest read of a bin after its own write-back. The
check runs on the RTL only, since the canceller's nets do not keep their
names through synthesis, and the gate-level runs of the sign-off command
simulate only the bench.

The top bench's ``reset_slots`` and ``reset_overruns`` runs force flops of
the design so that flops of one stage take an asynchronous change one
edge apart (testbench document, section 2). ``skewed_sampling.sh``
builds the bench with ``SKEWED_SAMPLING`` defined and runs them on the RTL
with ``code_reload``, for the same reason as above.

6. Bad inputs
=============

``make checks-bad-inputs`` shows each check failing on an input it must
reject, and passes only when every one of them fails. The inputs are
listed in the following table.

======================= ====================================================
Check                   Bad input
======================= ====================================================
Reset simulation        the partition with ``rst_n`` never asserted
Bench conditions        copies of both benches, each with one fault for
                        each condition check (``checks-conditions-bad``,
                        which the target runs first)
Canceller latency       a copy of ``cor_canceller.sv`` whose first
                        transmitter pair writes back at stage 5, not 4
Skewed sampling         the top's RTL of release 1.2 (commit 61bef2a),
                        which must fail all three runs
                        (``check-skewed-sampling-bad``)
Clock tree              the placed partition, which has no tree
Clock tree, skew        a copy of the partition after the tree with the
                        lane leaf buffer nearest the latest register fed
                        from that register's leaf net, wires estimated
                        (register skew over the budget only)
Utilization             the placed partition, which is not routed
SLVT share              a copy of the routed partition with every cell SLVT
Withdrawn macro         a copy of the partition netlist with one 256x64 SRAM
Channels                a copy of the placed top with the spine 1 um wider
Flat timing             a netlist that does not exist
Flat timing reference   the partitions' registers left in the mean, with
                        ``BLOCK_CLOCK=smp_valid`` (a data input) on the
                        routed top without its SPEF
Static drop, spread     the routed top of R16, whose M8 and M9 pairs stood
                        24 um apart (17.3 and 18.0 mV), by hand
IR map                  the final top's grid with each partition drawing
                        three times its 122.5 mW (``check-ir-map-bad``)
Hand-off timing         the partition's hand-off netlist and ``func`` SDC
                        of SS without the SS SPEF, then with the first net
                        of the SPEF cut (``check-handoff-timing-bad``)
Model corners           copies of the partition's timing models, the FF
                        one with the first value of its first output
                        ``cell_rise`` table raised by 1,000 ps
                        (``check-models-bad``)
======================= ====================================================

The flat timing reference input names a data input as the partitions'
clock, so the partitions stay clocked while the SDC is read, as they were
before the reference was corrected. The register nearest the mean of all
registers then lies inside a partition (``u_rx3`` on R18), and the check
fails on that reference pin.

The R16 input is not part of the target. It is R16's routed database,
which the present flow no longer builds, and it was run once by hand on
that database (R18 record). ``check-ir-map-bad`` is part of the target
and reads the grid netlists that ``make check-ir-map`` last wrote, so it
runs after ``make signoff`` (R29: 2.90% on VDD, over the 2%).
``check-handoff-timing-bad`` reads the partition's views in
``build/handoff/cor_rx/``, so it runs after ``make handoff``.

7. Model corners
================

``make handoff`` runs ``check-models-cor_rx`` and
``check-models-goshenite_cor`` on the timing models it has written, and
``MODEL_VIEWS=...`` names another folder with a level's
``<design>_SS.lib``, ``_TT.lib`` and ``_FF.lib``. ``model_corners.py``
reads the three models with its own Liberty reader, which needs nothing
beside Python. A missing file, a file that does not parse, a library not
named for its corner, and a pin or table that one corner has and another
lacks fail the check.

Tables are matched by pin, related pin, timing type, timing sense and
table name. The rules applied to them are given in the following table.

========================================= =================================================
Tables                                    Rule
========================================= =================================================
``cell_rise``, ``cell_fall``,             FF not above TT and TT not above SS at every
``rise_transition``, ``fall_transition``  index point, clock tree paths included
``rise_constraint``, ``fall_constraint``  setup plus hold of the same pin, clock edge and
of ``setup_*`` and ``hold_*`` arcs        data edge in the same corner order; setup and
                                          hold alone are not judged
``min_clock_tree_path``                   not above the ``max_clock_tree_path`` of the same
                                          pin, sense and edge, at each corner
any other table or constraint             fails, since no rule covers it
========================================= =================================================

A value may exceed the slower corner's by 0.001 ps, the rounding of the
written values. Tables with the same variables but other index values are
compared by linear interpolation at each index point of either table that
lies inside both. Tables of different variables, or without such a point,
fail as not comparable.

A model's setup value at an input is the data delay to a register less the
clock's arrival there, plus the register's setup time, and its hold value
is the clock's arrival less the data delay, plus the hold time. Both
delays shorten from SS to FF, so their difference can grow, shrink or
change sign. In the partition, whose inputs reach their registers well
before the clock, every one of the 138 setup values rises from SS to FF
(``cfg_valid``: -272.1, -216.7 and -181.9 ps at SS, TT and FF). Their sum
is the window in which the input must be stable: the registers' setup and
hold times and the spread between the paths that set the two values, all
of which shorten at the faster corner (37 to 52 ps at SS and 18 to 31 ps
at FF in the partition). The sum is therefore held to the corner order.
