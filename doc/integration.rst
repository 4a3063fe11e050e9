.. ============================================================================
.. integration.rst : integration notes for the hand-off of Goshenite-COR
.. ============================================================================

=================================
Goshenite-COR integration notes
=================================

1. Design
=========

Goshenite-COR is delivered as one hard block, ``goshenite_cor``, of
707.076 x 453.87 um in ASAP7. It holds eight copies of the
hardened partition ``cor_rx`` (347.544 x 105.3 um) in two columns
either side of a spine, and its own interface logic in a strip along the
south edge. All 456 signal pins are on the south edge, centred on the foot
of the spine, and the supply enters at bumps on M9. The block uses M1 to
M7 for signals and M8 and M9 for power. Its ports, registers and stream
format are defined in the Goshenite-COR interface specification, and the
place of every pin in the Goshenite-COR pin order.

Both levels stand at the outlines that the specified 52% partition
utilization gives. The figures of this document name the run that gave
them, and a figure that rests on the typical-only SRAM models is marked as
an estimate.

These notes describe release 1.1, commit 99e7d22, whose views come from
its release run R29 (run record "R29 Release run for release 1.1"). R30
rebuilt the same commit's flow from an empty build folder to the same
stage figures and to hand-off views with the same SHA-256 where compared
(the partition's abstract, netlist and three timing models), and figures
that R29 did not record are R30's. Release 1.0 (commit 244f77d, run R27)
is replaced by release 1.1.

2. Clocks
=========

The block has two clocks, which are asynchronous to each other. They are
given in the following table.

============ ========= ========== =========== ================= =========== ===================
Clock        Port      ``func``   ``shift``   Setup uncertainty Hold        Logic
                                              uncertainty
============ ========= ========== =========== ================= =========== ===================
``core_clk`` ``clk``   1.000 ns   10.0 ns     30 ps             8 ps        partitions, frame
                                                                            sequencer,
                                                                            alignment, readout,
                                                                            AXI4-Stream
``fab_clk``  ``hclk``  2.500 ns   10.0 ns     75 ps             8 ps        AHB-Lite slave and
                                                                            register file
============ ========= ========== =========== ================= =========== ===================

No phase or frequency relation between the clocks is assumed, and no
clock is generated inside the block. Every signal that crosses between the
domains passes a two-flop synchronizer, the request and acknowledge
handshake of the configuration transfer, or the Gray-coded pointers of the
8-entry table FIFO. The SDC bounds each crossing by a maximum delay of
1.0 ns that ignores clock latency, and removes hold between the two
clocks. Sign-off's crossing check passes on all 14 crossings (R29).

The arrival of each clock at the registers, counted from its pin, is given
in the following table for the ``func`` mode at SS and FF. The figures
are the mean over each domain's registers, read in the hand-off SDC
sessions, and the port delays of section 4 count from this mean.

================= ============ ============= ============= =====
Level             Clock        Mean arrival, Mean arrival, Run
                               SS            FF
================= ============ ============= ============= =====
``goshenite_cor`` ``core_clk`` 853.9 ps      518.3 ps      R30
``goshenite_cor`` ``fab_clk``  179.0 ps      106.2 ps      R30
``cor_rx``        ``core_clk`` 480.6 ps      288.9 ps      R30
================= ============ ============= ============= =====

3. Resets
=========

Both resets are active low and belong to their own clock, ``rst_n`` to
``core_clk`` and ``hresetn`` to ``fab_clk``. Each may be asserted
asynchronously and is released through a two-flop synchronizer in its own
domain, so the logic leaves reset on the second rising edge after the pin
rises. The AHB-Lite bus interface also samples ``hresetn`` directly on
``hclk``, as AHB-Lite requires, so ``hresetn`` must meet the input budget
of the AHB-Lite ports. Every flip-flop has a synchronous reset or none, and
the SRAMs are not reset, so the code and sidelobe tables keep their
contents through either reset.

Either domain may be reset alone. The effect of each reset alone is given
in the following table, and in full in the Goshenite-COR interface
specification, section 1.2.

=========================== ===================================================
Reset asserted alone        Effect
=========================== ===================================================
``rst_n``                   Every partition returns to idle and the running
                            frame is abandoned. ``m_axis_tvalid`` is low from
                            the first edge of the reset until the core logic
                            leaves it. The core's copy of the configuration,
                            the overrun count and the output FIFO are
                            cleared. The fabric registers keep their values.
``hresetn``                 The fabric registers return to their reset
                            values, and queued table writes and a commit in
                            flight are discarded. A frame already running
                            completes with the configuration it latched.
=========================== ===================================================

In both cases ``STATUS.CFG_VALID`` falls, and every frame sync is ignored
and counted as an overrun until a ``COMMIT`` written after both domains
have left reset has been broadcast. The core also ignores a frame sync in
the first 63 cycles after ``rst_n`` rises. After a reset of either domain
alone, software must write ``CODE_SET`` and ``COMMIT``, wait for
``CFG_PENDING = 0`` and then for ``TABLE_LOCK = 0``, in a read at least four
``hclk`` cycles later, before it loads the code set that ``CODE_SET`` does
not name (Goshenite-COR specification, section 6.2).

4. Port timing
==============

4.1 Budgets
-----------

The port budgets of the specification, section 9, are given by interface
in the following table. An input budget is the time after the clock edge
that the SoC may take to deliver the input, and an output budget is the
time that the SoC needs after the output. Both count from the mean
arrival of the clock at the block's registers of that domain (section 2).

===================== ============================= ============ ========= =========
Interface             Ports                         Clock        Input     Output
===================== ============================= ============ ========= =========
Receivers             ``rxN_i``, ``rxN_q``,         ``core_clk`` 400 ps
                      ``rxN_valid``
Frame sync            ``frame_sync``                ``core_clk`` 450 ps
AHB-Lite              ``h*`` other than ``hclk``    ``fab_clk``  1,000 ps  1,200 ps
AXI4-Stream           ``m_axis_*``                  ``core_clk`` 550 ps    550 ps
Core reset and test   ``rst_n``, ``scan_en``,       ``core_clk`` 500 ps    500 ps
                      ``test_mode``, chains 0 to 32
Fabric scan chain     ``scan_in[33]``,              ``fab_clk``  1,250 ps  1,250 ps
                      ``scan_out[33]``
===================== ============================= ============ ========= =========

The minimum input and output delays are 0, inputs are driven by
``BUFx4_ASAP7_75t_L`` and outputs load 5 fF. In ``shift`` every port has
3.0 ns in and out. Every port that switches meets one ``BUFx4`` beside its
pin, and the port registers stand in the south strip near their pins.

4.2 Rules at the ports
----------------------

The SoC must keep the following rules, which no timing view shows.

- Each receiver delivers one sample every eight ``core_clk`` cycles with
  its valid high for one cycle, at a phase of its own.
- ``frame_sync`` must be issued at one fixed phase modulo 8 cycles
  relative to the receivers' valid strobes, since ``RX_DELAY`` is
  calibrated at that phase (Goshenite-COR specification, section 5.3).
- Frame syncs at full output rate must be at least ``8192 (N + 4)``
  cycles apart for a frame of ``N`` periods.
- ``m_axis_tready`` may stay low for any number of cycles, and no word is
  lost.
- ``scan_en`` and ``test_mode`` are held low in functional operation.
- ``haddr[31:14]``, ``hburst``, ``hprot`` and ``hmastlock`` are not read.
  ``hrdata[27]`` to ``hrdata[29]`` and ``hrdata[31]`` are tied low and
  have no timing arc in the views.

4.3 Measured
------------

In the sign-off run of R29 every port path meets its budget at every
corner, in ``func`` and ``shift``. The closest is ``m_axis_tready`` into
``u_out_fifo.slot_valid[0]_reg``, +0.7 ps of setup at SS, which is also
the block's worst setup path; the hand-off SDC read alone gives it
-0.5 ps (section 7). The worst output, ``m_axis_tdata[1]``, keeps
+69.8 ps at SS in the flat timing of R30. The ``m_axis_tready`` path is
tight because the 5% derates on about 850 ps of clock latency give the
port's reference a late arrival and the capturing register an early one,
with no reconvergence credit between the two, and because two hold cells
of the tree stage stand on the input (run record R30).

5. Power
========

5.1 Grid and bumps
------------------

The partition's grid has M1 and M2 rails, M5 straps of 0.12 um at a
2.7 um pitch and M6 straps of 0.288 um at a 5.4 um pitch, and its supply
pins are 19 M6 shapes of each net. The top joins the partitions with M7 straps of
0.544 um at a 10.8 um pitch and carries a mesh of 1.6 um strap pairs on M8
and M9, 8 um apart on M8 and 12 um apart on M9. The supply must be fed at
bumps on the M9 straps. The bump sites of the sign-off configuration are
given in the following table, as bump centres in um from the lower left
corner of the block.

===== ========== ======== ========= ========== ======== ========= =====
Net   First x    x pitch  Columns   First y    y pitch  Rows      Bumps
===== ========== ======== ========= ========== ======== ========= =====
VDD   9.2        48       15        9.74       48       10        150
VSS   30.0       48       15        30.54      48       9         135
===== ========== ======== ========= ========== ======== ========= =====

Each bump stands over the crossing of its net's M8 and M9 straps and is
fed along its M9 strap at three points 6 um apart (the centre and 6 um to
either side). A bump site that moves must stay on its net's M9 strap.

5.2 Power and static drop
-------------------------

The static drop is shared between the levels, because their drops add. The
shares and the measured drops are given in the following table.

================= ======= ============================================= =====
Level             Share   Measured                                      Run
================= ======= ============================================= =====
``cor_rx``        1.0%    0.33% (2.28 mV on VSS), sign-off              R29
``goshenite_cor`` 2.0%    0.97% on VDD and 1.42% on VSS, the project's  R29
                          solve with each partition's load spread over
                          its M6 pins (9.55% and 7.70% in sign-off,
                          section 8)
Total             3.0%
================= ======= ============================================= =====

The block draws 987.2 mW on the workload in sign-off (R29), of which each
partition draws 122.5 mW (R29). Most of a partition's power is the SRAMs'
Liberty power, so both figures are estimates.

6. Scan
=======

The block has full scan with 34 chains. Chain ``4N + c`` is chain ``c`` of
``u_rxN`` between two pipeline flops of the top, chain 32 holds the top's
``core_clk`` flops and chain 33 its ``fab_clk`` flops. No chain mixes
clock domains. The chains of R29 are given in the following table.

======== ======== ========== ============ =========================
Chains   Clock    Flops      Inverters    Output against input
======== ======== ========== ============ =========================
0 to 31  ``clk``  2,341 each 2 each       inverted
32       ``clk``  5,039      0            inverted
33       ``hclk`` 690        0            not inverted
======== ======== ========== ============ =========================

Every scan flop (``SDFHx1``) has only an inverting output, so a chain's
output is inverted when its flops and inverters together are odd in
number. Shift runs both clocks at 10 ns with ``scan_en`` and
``test_mode`` high. The flush through all 34 chains of the final database
passed (80,641 flops, 10,142 cycles, R29), as did the partition's alone
(4 chains, 9,356 flops, 4,742 cycles, R29).

7. Hand-off views
=================

``make handoff`` writes the views of both levels from their final
databases into ``build/handoff/<design>/``, with a ``manifest.txt`` that
names the source folder and gives each file's SHA-256. The views are given
in the following table.

========================= ================================ ========================
File                      Content                          Corner
========================= ================================ ========================
``<design>.gds``          layout, the top with its eight   all
                          partitions
``<design>.lef``          abstract with pins and the       all, written in the SS
                          occupied layers as obstructions  session
``<design>_SS.lib``,      timing model of ``func``, clock  SS, TT and FF, one
``_TT.lib``, ``_FF.lib``  tree propagated, no source       session each
                          latency, input slew limits
``<design>.v``            final netlist without fillers    all
``<design>_SS.spef``,     extracted parasitics             one extraction
``_TT.spef``,
``_FF.spef``
``<design>.func.sdc``,    constraints of each mode         reference pins chosen
``<design>.shift.sdc``                                     at SS and FF
``timing.txt``            worst setup and hold slack of    SS, TT and FF, one
                          each SDC read alone              session each
========================= ================================ ========================

The SRAMs have only a typical Liberty view, which stands in at every
corner with a 10% derate. The partition's timing models at SS and FF,
and the top's, therefore rest on typical SRAM timing inside each
partition, and their SRAM paths are estimates. The kit has no layout for
the SRAM macros, so they are empty cells in both GDS files, named like
the macros and with their LEF outlines.

The timing models carry no power, and their ``area`` is the sum of the
cells' Liberty areas, not the outline, which is the LEF's ``SIZE``. ASAP7
has one set of extraction rules, so the three SPEF files of a level are
the same.

Each model's ``min_clock_tree_path`` and ``max_clock_tree_path`` give the
earliest and the latest arrival of the clock at any register or SRAM
clock pin of the level at that corner, without derates. At the top they
count the partitions' registers, each as the arrival at the partition's
pin plus the partition's own path. The paths can be used to balance the
SoC's tree. Every input pin carries as its ``max_transition`` the
smallest limit of the cell inputs that its net drives, from the Liberty
of that corner, which is 320 ps on every such pin. The inputs that drive
no cell have no limit: ``test_mode`` of the partition, and ``haddr[31:14]``,
``hburst``, ``hmastlock``, ``hprot`` and ``htrans[0]`` of the top, which
the AHB-Lite slave does not use. A comment at the head of each model
states both rules, and ``make handoff`` checks that the three models of
each level keep the corner order (checks document, section 7).

The clock tree paths of the rising edge in the models written from
R30's final databases (commit 510c978) are given in the following table.
For the top they stand beside the earliest and the latest register
arrival that flat timing of the top with all eight partition netlists
reads in ``sta``, without derates.

================= ============ ====== =============== =============== ==================
Level             Clock        Corner ``min_clock_``  ``max_clock_``  Registers, flat
                                      ``tree_path``   ``tree_path``
================= ============ ====== =============== =============== ==================
``goshenite_cor`` ``core_clk`` SS     773.1 ps        929.6 ps        783.9 to 932.9 ps
``goshenite_cor`` ``core_clk`` TT     598.1 ps        729.6 ps        598.1 to 730.3 ps
``goshenite_cor`` ``core_clk`` FF     476.1 ps        619.1 ps        476.1 to 618.8 ps
``goshenite_cor`` ``fab_clk``  SS     148.1 ps        179.5 ps        148.1 to 179.5 ps
``goshenite_cor`` ``fab_clk``  TT     110.8 ps        137.7 ps        110.8 to 137.7 ps
``goshenite_cor`` ``fab_clk``  FF     89.6 ps         114.1 ps        89.6 to 114.1 ps
``cor_rx``        ``core_clk`` SS     400.0 ps        487.5 ps
``cor_rx``        ``core_clk`` TT     298.7 ps        365.8 ps
``cor_rx``        ``core_clk`` FF     237.2 ps        300.1 ps
================= ============ ====== =============== =============== ==================

The partition's paths are measured in its own session, where the clock
pin sees an ideal edge, and the model keeps them as single values, which
do not follow the slew at the pin. At SS the top drives ``u_rx0``,
``u_rx3`` and ``u_rx4`` with 126 to 138 ps of slew, against 42 to 46 ps
at the other partitions, and a 138 ps edge at the pin clocks the
partition's earliest register 12.1 ps later in its own session. Flat
timing places that register 10.8 ps after the model's minimum. The
top's registers alone have a mean arrival of 853.9 ps at SS and
518.3 ps at FF on the same databases, inside both ranges.

Each SDC is written by OpenSTA from the project's SDC on the final database
with the SS and FF parasitics. Its port delays count from one named
register's clock pin (``-reference_pin``), so the SDC reads without the
project's scripts. The register is the one whose clock arrival lies
nearest the mean arrival of its clock at SS and FF together, and the mean
is taken over the level's own registers, without the partitions and the
SRAMs. That register differs between the modes and changes with each
build. In the ``func`` SDC of R30 it is
``u_out_fifo.g_entry[6].word[52]_reg`` for ``core_clk`` and
``u_cfg_handshake.u_sync_ack.meta_reg`` for ``fab_clk``, and in the
partition's it is ``u_back.u_canceller.held_sum[92]_reg``. The
timing models and the abstracts are written by ``flow/abstract.tcl``
(partition) and ``flow/abstract_top.tcl`` (top), and the SDC by
``flow/mode_sdc.tcl``.

``make handoff`` then reads each SDC alone in OpenSTA at SS, TT and FF,
one session for each mode and corner (``flow/handoff_timing.tcl``). A
session reads the hand-off netlist, the SPEF of its corner, the kit's LVT
and SLVT Liberty of that corner, the SRAMs' typical Liberty and, at the
top, the partition's timing model of that corner. Any message while the
files are read and linked stops the session, and so do a driven net
without parasitics and a missing file. Two kinds of message are let
through, those on the kit's full and half adders, whose Liberty times one
output from the other, and those on the taps and decaps, which have no
Liberty. ``timing.txt`` gives each mode's worst setup and hold slack by
corner, with their endpoints and the number of register clock pins that
no rising clock edge reaches.

The slacks of the build of commit 510c978 (R30) are given in the
following table, beside those of the sign-off command's timing on the
same final databases. A letter marks a difference of more than 1 ps and
names its cause, which is explained below.

================= ========= ====== ========== ========== ========== ========== =====
Level             Mode      Corner Setup,     Setup,     Hold,      Hold,      Cause
                                   hand-off   sign-off   hand-off   sign-off
                                   SDC (ps)   (ps)       SDC (ps)   (ps)
================= ========= ====== ========== ========== ========== ========== =====
``cor_rx``        ``func``  SS     +3.9       +3.9       +14.6      +14.6
``cor_rx``        ``func``  TT     +150.8     +150.3     +11.6      +11.6
``cor_rx``        ``func``  FF     +206.5     +206.6     +5.8       +5.8
``cor_rx``        ``shift`` SS     +6,656.4   +6,655.0   +27.0      +14.6      A, B
``cor_rx``        ``shift`` TT     +6,752.6   +6,750.3   +14.3      +11.6      A, B
``cor_rx``        ``shift`` FF     +6,808.5   +6,806.6   +6.2       +5.8       A
``goshenite_cor`` ``func``  SS     -0.5       +0.7       +25.3      +26.0      A
``goshenite_cor`` ``func``  TT     +120.4     +119.8     +18.5      +18.5
``goshenite_cor`` ``func``  FF     +184.9     +185.4     +5.6       +5.6
``goshenite_cor`` ``shift`` SS     +845.7     +615.3     +23.8      +26.0      A, B
``goshenite_cor`` ``shift`` TT     +894.3     +736.1     +22.4      +18.5      B
``goshenite_cor`` ``shift`` FF     +919.9     +801.2     +6.6       +5.6       B
================= ========= ====== ========== ========== ========== ========== =====

Two causes account for every marked difference. With the clock gates'
Liberty read as sign-off reads it and the reference pins replaced by
those that sign-off chose, the hand-off SDC gives sign-off's slack in
every mode at every corner of both levels, to 0.1 ps. The extraction, the
derates and the views are the same in both. Sign-off's own extraction
equals the hand-off SPEF of each level but for the date in its header,
both apply the SDC's 5% derates and the 10% on the SRAMs inside the
partition, and sign-off also times the top with the partition's timing
model of each corner, not with the partition's netlist.

A, reference pin. Sign-off chooses the reference register in each of its
sessions, at that session's one corner, while the hand-off SDC keeps the
register chosen at SS and FF together for all three corners. Both take
the mean over the level's own registers. At the top it is 853.9 ps at SS
over the 5,103 ``core_clk`` registers in both, since sign-off also leaves
the partitions' clock pins out. Sign-off then counts the ``core_clk``
ports from ``u_readout_ctrl.receiver[2]_reg``, and the hand-off SDC from
``u_out_fifo.g_entry[6].word[52]_reg``, whose clock arrives 1.2 ps later
at SS. The block's worst setup path in ``func`` at SS is given in the
following table as each of them reads it.

======================== ======================================== ====================================
Item                     Hand-off SDC                             Sign-off
======================== ======================================== ====================================
Startpoint               ``m_axis_tready``, 550 ps after the      ``m_axis_tready``, 550 ps after the
                         reference                                reference
Reference pin            ``u_out_fifo.g_entry[6].word[52]_reg``   ``u_readout_ctrl.receiver[2]_reg``
Reference clock arrival  906.4 ps                                 905.2 ps
Endpoint                 ``u_out_fifo.slot_valid[0]_reg``         ``u_out_fifo.slot_valid[0]_reg``
Capture clock arrival    787.4 ps                                 787.4 ps
Derates                  0.95 early, 1.05 late                    0.95 early, 1.05 late
Setup slack              -0.5 ps                                  +0.7 ps
======================== ======================================== ====================================

The clock arrivals are late ones, counted from the launching and the
capturing edge. In the partition the same cause moves the ``shift`` setup
by 1.4 to 2.3 ps, on the path from ``cfg_addr[2]`` into
``in_cfg_addr[2]_reg``. At SS the hand-off SDC counts that port from
``u_lanes.g_lane[24].u_lane.acc_i[4]_reg`` at 512.3 ps, and sign-off from
``u_back.u_canceller.g_pair[1].g_component[0].pick[2]_reg`` at 513.7 ps.

B, clock gates in ``shift``. The kit's Liberty of the clock gates
(``ICGx*``) gives the gated clock a falling arc under the condition
``ENA + !ENA * SE``, beside its unconditional arc. With ``scan_en`` held
at 1 that condition is always true, and OpenSTA then keeps the
conditional arc alone, so no rising edge passes a clock gate. In the
hand-off sessions of ``shift``, 6,415 of the partition's 9,381 register
clock pins and 3,738 of the top's 5,801 get no clock, and no path to or
from them is timed. Sign-off reads a copy of that Liberty without the
condition. Its worst ``shift`` paths lie behind clock gates, which the
hand-off sessions miss. At the top the worst setup path is the table FIFO
word ``u_table_fifo.g_entry[4].word[42]_reg`` into
``u_loader.cfg_valid_reg``, +615.3 ps at SS in sign-off. In the partition
the worst hold path runs from ``u_back.u_power.pair_index[1]_reg`` into
``peak_index[1]_reg``, +14.6 ps at SS in sign-off, and its launch clock
passes ``u_back.u_power.u_pipe_icg``. The hand-off sessions find no path
from either startpoint. The same arc also narrows the mean from which
the ``shift`` reference is chosen to the ungated registers (479.7 ps at
SS in the partition, against 480.6 ps over all 9,356), which adds to
cause A in ``shift``.

An integrator who times the ``shift`` SDC must therefore read the clock
gates' Liberty without that condition, or most registers go untimed.
``func`` is not affected, since ``scan_en`` is held at 0 there. Release
1.0's ``func`` SDC read +13.3 ps of setup at SS against sign-off's
+11.9 ps (R26), and its views were not timed again.

8. Open items
=============

The partition reads SIGNOFF PASS (run R29, 29 checks, the lock
compared) and the top SIGNOFF OPEN (run R29, 27 checks passing), with its
ir check the only open item, in a ``tool:`` row. The items open in
release 1.1 are given in the following table, with the run that measured
each figure. Item 1 stands in the pending list of the sign-off
configuration.

=== ================================================== ============================================ =====
No. Item                                               Figure                                       Run
=== ================================================== ============================================ =====
1   Top static drop, sign-off's analysis               9.55% on VDD and 7.70% on VSS, with each     R29
                                                       partition's load at one node per pin, a
                                                       limit of the analysis (0.97% and 1.42% with
                                                       the load spread, the project's solve)
2   SRAM layout                                        none in the kit, the macros are empty        R29
                                                       cells in the GDS
3   Clock tree paths of the top's timing models        at FF ``min_clock_tree_path`` of ``clk``     R30
                                                       (476.1 ps) exceeds ``max_clock_tree_path``
                                                       (319.0 ps), and at SS both (373.0 and
                                                       442.1 ps) lie below the registers' mean
                                                       arrival (853.9 ps); mended on main
4   Partition input slew in the views                  the partition's timing model gives its       R30
                                                       input pins no slew limit, so sign-off does
                                                       not judge the slew at them; the top's slew
                                                       stage holds them to the cells' 320 ps;
                                                       mended on main
5   Top's setup margin                                 +0.7 ps at SS on ``m_axis_tready``           R29
                                                       (section 4.3); -0.5 ps with the hand-off
                                                       SDC read alone (section 7)
=== ================================================== ============================================ =====

Three items of release 1.0 are closed in release 1.1. The partition's
register skew (76.0 and 45.7 ps at SS and FF in release 1.0) and its SRAM
clock leads were closed by the skew rounds and hold pass of run R28, and
read 37.4 and 24.4 ps with every lead between 31.3 and 51.9 ps in R29.
The top's M9 supply straps and pins, which stood 9 nm above the north
edge in release 1.0, were closed by the lowered core of commit 6639db0,
and R29's final top has no supply shape or pin outside the die.

Items 3 and 4 are mended on main after the release commit, and the views
of release 1.1 still carry them. The model writer (``write_timing_model``)
picks the earliest and the latest sink of each clock by the whole
latency, in which a macro's own clock tree path counts, but writes only
the arrival at that sink's pin. At the top the partitions are macros. At
SS both paths therefore gave the arrival at a partition's clock pin, and
at TT and FF the earliest sink was a top register while the latest was a
partition pin, whose registers sit a partition tree later. The figures
on R30's databases (commit 510c978) are given in the following table,
for the rising edge of ``core_clk``.

====== ================ ================ ================ ================
Corner Written minimum  Sink             Written maximum  Sink
====== ================ ================ ================ ================
SS     373.0 ps         ``u_rx3/clk``    442.1 ps         ``u_rx7/clk``
                        (+400.0 inside)                   (+487.5 inside)
TT     598.1 ps         top register     363.8 ps         ``u_rx7/clk``
                                                          (+365.8 inside)
FF     476.1 ps         top register     319.0 ps         ``u_rx7/clk``
                                                          (+300.1 inside)
====== ================ ================ ================ ================

The minimum path of ``clk`` is the first ``cell_rise`` of the top's
model, so the TT and FF models gave a larger first value than the SS
model. Every view was written in a session of its own, with only its
corner's Liberty and the partition's model of that corner, propagated
clocks, no driving cell and that corner's SPEF, and no other table of the
top's models breaks the corner order. Each clock tree path is now the
whole latency of its sink (flow document, section 14), as given in
section 7.

The partition's models now give every input that drives a cell the
cells' 320 ps, so the top's timing judges the slew at the partition pins.
On R30's final top database (commit 510c978), read with the new models,
the worst of them is ``u_rx1/cfg_data[3]`` at 283.8 ps at SS,
36.2 ps inside the limit (195.5 ps at TT, and 170.5 ps at
``u_rx6/cfg_data[24]`` at FF), and no pin of the top is over its limit.
