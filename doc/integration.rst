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

These notes describe release 1.4, commit aea37a9, whose views and
figures come from its release run R43 (run record "R43 Release run for
release 1.4"). Release 1.3 (commit b7062fe, run R40) is replaced by
release 1.4.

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
clocks. Sign-off's crossing check passes on all 14 of its items (R43).

The arrival of each clock at the registers, counted from its pin, is given
in the following table for the ``func`` mode at SS, TT and FF. The
figures are the mean over each domain's registers, read in the hand-off
SDC sessions, and the port delays of section 4 count from the register
nearest this mean at each corner (section 7).

================= ============ ============= ============= ============= =====
Level             Clock        Mean arrival, Mean arrival, Mean arrival, Run
                               SS            TT            FF
================= ============ ============= ============= ============= =====
``goshenite_cor`` ``core_clk`` 871.5 ps      654.3 ps      527.2 ps      R43
``goshenite_cor`` ``fab_clk``  185.0 ps      136.9 ps      109.8 ps      R43
``cor_rx``        ``core_clk`` 486.0 ps      362.5 ps      291.9 ps      R43
================= ============ ============= ============= ============= =====

3. Resets
=========

Both resets are active low and belong to their own clock, ``rst_n`` to
``core_clk`` and ``hresetn`` to ``fab_clk``. Each may be asserted
asynchronously and is released through a two-flop synchronizer in its own
domain, so the logic leaves reset on the second rising edge after the pin
rises. ``rst_n`` may be asserted and released at any time (section 4.1). The
AHB-Lite bus interface also samples ``hresetn`` directly on ``hclk``, as
AHB-Lite requires, so ``hresetn`` must meet the input budget of the AHB-Lite
ports. Every flip-flop has a synchronous reset or none, and the SRAMs are
not reset, so the code and sidelobe tables keep their contents through
either reset.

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
                            ``OVERRUNS`` reads 0 from when the fabric sees
                            the core reset until ``CORE_READY`` is 1 again,
                            and then the count as it counts up.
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

The SoC need not meet the 500 ps on ``rst_n``. Besides its synchronizer,
the pin reaches only the valid bits of the two output slots, which it clears
directly so that ``m_axis_tvalid`` falls at the first edge of the reset. A
late capture there delays that fall by one edge and can lose, repeat or
reorder no word, and release is taken only through the synchronizer. The
budget is the figure with which the timing analysis times the pin's paths
into those two flops.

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

In the sign-off run of R43 every port path meets its budget at every
corner, in ``func`` and ``shift``. The closest is the input
``m_axis_tready`` into ``u_out_fifo.read_slot_reg``, with +29.9 ps of
setup at SS, which is also the block's worst setup path; the closest
outputs are the stream's data outputs behind the output slots' read
select, ``m_axis_tdata[115]`` and ``m_axis_tdata[105]`` with +40.9 and
+42.5 ps. The least output hold is +23.7 ps at FF (``m_axis_tdata[78]``,
read in the hand-off SDC session of ``func`` at FF, section 7). The read
select's far loads are driven by a ``BUFx12`` that the top's slew round
gave them (run record R43).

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
``cor_rx``        1.0%    0.33% (2.28 mV on VSS), sign-off              R43
``goshenite_cor`` 2.0%    0.97% on VDD and 1.42% on VSS, the project's  R43
                          solve with each partition's load spread over
                          its M6 pins (9.56% and 7.70% in sign-off,
                          section 8)
Total             3.0%
================= ======= ============================================= =====

The block draws 987.4 mW on the workload in sign-off (R43), of which
each partition draws 122.5 mW (R43). Most of a partition's power is the SRAMs'
Liberty power, so both figures are estimates.

6. Scan
=======

The block has full scan with 34 chains. Chain ``4N + c`` is chain ``c`` of
``u_rxN`` between two pipeline flops of the top, chain 32 holds the top's
``core_clk`` flops and chain 33 its ``fab_clk`` flops. No chain mixes
clock domains. The chains of R43 are given in the following table.

======== ======== ========== ============ =========================
Chains   Clock    Flops      Inverters    Output against input
======== ======== ========== ============ =========================
0 to 31  ``clk``  2,341 each 2 each       inverted
32       ``clk``  5,038      0            inverted
33       ``hclk`` 698        0            not inverted
======== ======== ========== ============ =========================

Every scan flop (``SDFHx1``) has only an inverting output, so a chain's
output is inverted when its flops and inverters together are odd in
number. Shift runs both clocks at 10 ns with ``scan_en`` and
``test_mode`` high. The flush through all 34 chains of the final database
passed (80,648 flops, 10,140 cycles, R43), as did the partition's alone
(4 chains, 9,356 flops, 4,742 cycles, R43).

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
``<design>.func_SS.sdc``  constraints of each mode at each  one session each,
and the other five        corner                           reference pins chosen
mode and corner pairs                                      at that corner
``timing.txt``            worst setup and hold slack of    SS, TT and FF, one
                          each SDC read alone              session each, shift
                                                           with ungated clock
                                                           gates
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

The clock tree paths of the rising edge in the models of R43 are given in
the following table.

================= ============ ====== =============== ===============
Level             Clock        Corner ``min_clock_``  ``max_clock_``
                                      ``tree_path``   ``tree_path``
================= ============ ====== =============== ===============
``goshenite_cor`` ``core_clk`` SS     766.9 ps        917.5 ps
``goshenite_cor`` ``core_clk`` TT     596.2 ps        700.7 ps
``goshenite_cor`` ``core_clk`` FF     482.1 ps        600.5 ps
``goshenite_cor`` ``fab_clk``  SS     151.1 ps        179.7 ps
``goshenite_cor`` ``fab_clk``  TT     114.0 ps        137.4 ps
``goshenite_cor`` ``fab_clk``  FF     92.6 ps         114.0 ps
``cor_rx``        ``core_clk`` SS     409.9 ps        492.2 ps
``cor_rx``        ``core_clk`` TT     302.1 ps        369.0 ps
``cor_rx``        ``core_clk`` FF     240.1 ps        303.6 ps
================= ============ ====== =============== ===============

The top's registers alone have a mean arrival of 871.5 ps at SS and
527.2 ps at FF (section 2), inside both ranges. The partition's paths
are measured in its own session, where the clock pin sees an ideal edge,
and the model keeps them as single values, which do not follow the slew
at the pin. At TT the top drives the clock pins of ``u_rx3`` and
``u_rx7`` with 236.0 and 235.7 ps of slew and those of ``u_rx0`` and
``u_rx4`` with 107.0 and 100.6 ps, and the other partitions' under 55 ps
(R43, the top's slew round after its repair), so those four partitions'
registers are clocked later than the model's paths by an amount that the
model does not state; the views' input limit (320 ps) holds, and
sign-off's slew checks of R43 pass. Flat timing reads the hold at the
partition inputs worse than the views do: on R43's first final top
``u_rx7/smp_q[7]`` read +18.4 ps of hold at FF on the views and -4.2 ps
in flat timing of both netlists. The top keeps 30 ps of hold at every
partition input on the views for this (flow document, sections 16.2 and
16.6). A comparison of
the models' paths with flat timing of both netlists was made on R30's
databases (release 1.1's flow) and not repeated since.

Each SDC is written by OpenSTA from the project's SDC on the final database
with the parasitics of its corner, one session for each mode and corner,
with that corner alone loaded (``flow/mode_sdc.tcl``). Its port delays
count from one named register's clock pin (``-reference_pin``), so the
SDC reads without the project's scripts. The register is the one whose
clock arrival, midway between early and late, lies nearest the mean
arrival of its clock at that corner, and the mean is taken over the
level's own registers, without the partitions and the SRAMs; sign-off
chooses it in the same way in its session of each corner. Release 1.1
gave one SDC for each mode, whose register was chosen at SS and FF
together; on R35's databases (the top of the present flow before its
slew rounds were mended) that register was clocked 10.4 ps later than
the mean at SS, and the hand-off SDC of ``func`` read -0.8 ps of setup at
SS where an SDC written at SS alone read -0.6 ps, as sign-off did (run
record "R33 to R38"). The register differs between the corners and
changes with each build. In the ``func`` SDC of R43 at SS it is
``u_spine.g_rx[6].sample_line[27]_reg`` for ``core_clk`` and
``u_table_fifo.g_entry[1].word[14]_reg`` for ``fab_clk``, and in the
partition's it is ``u_lanes.g_lane[22].u_lane.acc_q[18]_reg``. The timing
models and the abstracts are written by ``flow/abstract.tcl`` (partition)
and ``flow/abstract_top.tcl`` (top).

Clock gates in ``shift``. The kit's Liberty of the clock gates
(``ICGx*``) gives the gated clock a falling arc under the condition
``(ENA) + (!ENA * SE)``, beside its unconditional arc. With ``scan_en``
held at 1 that condition is always true, and OpenSTA then keeps the
conditional arc alone, so no rising edge passes a clock gate: read so,
6,415 of the partition's 9,381 register clock pins and 3,738 of the top's
5,800 get no clock in ``shift`` (R39's hand-off views), and a reference
register behind a gate leaves its port delays without a clock edge.
Sign-off reads a copy of that Liberty without the condition, and so do
the ``shift`` sessions of ``make handoff``, both the one that writes the
SDC and the one that times it (``flow/gate_liberty.tcl`` leaves out every
such line of an ICG cell in run-time copies of the kit's sequential
Liberty files). An integrator who times the ``shift`` SDC must read the
clock gates in the same way, or most registers go untimed. ``func`` is
not affected, since ``scan_en`` is held at 0 there.

``make handoff`` then reads each SDC alone in OpenSTA at its corner, one
session for each mode and corner (``flow/handoff_timing.tcl``). A session
reads the hand-off netlist, the SPEF of its corner, the kit's LVT and SLVT
Liberty of that corner (in ``shift`` with the clock gates as above), the
SRAMs' typical Liberty and, at the top, the partition's timing model of
that corner. Any message while the files are read and linked stops the
session, and so do a driven net without parasitics and a missing file.
Two kinds of message are let through, those on the kit's full and half
adders, whose Liberty times one output from the other, and those on the
taps and decaps, which have no Liberty. ``timing.txt`` gives each mode's
worst setup and hold slack by corner, with their endpoints and the number
of register clock pins that no rising clock edge reaches.

The slacks of the release run R43 are given in the following table,
beside those of the sign-off command's timing on the same final
databases.

================= ========= ====== ========== ========== ========== ==========
Level             Mode      Corner Setup,     Setup,     Hold,      Hold,
                                   hand-off   sign-off   hand-off   sign-off
                                   SDC (ps)   (ps)       SDC (ps)   (ps)
================= ========= ====== ========== ========== ========== ==========
``cor_rx``        ``func``  SS     +14.5      +14.5      +10.1      +10.1
``cor_rx``        ``func``  TT     +142.6     +142.6     +10.4      +10.4
``cor_rx``        ``func``  FF     +199.4     +199.4     +6.0       +6.0
``cor_rx``        ``shift`` SS     +6,640.7   +6,640.7   +10.1      +10.1
``cor_rx``        ``shift`` TT     +6,742.6   +6,742.6   +10.4      +10.4
``cor_rx``        ``shift`` FF     +6,799.4   +6,799.4   +6.0       +6.0
``goshenite_cor`` ``func``  SS     +29.9      +29.9      +21.1      +21.1
``goshenite_cor`` ``func``  TT     +141.7     +141.7     +19.3      +19.3
``goshenite_cor`` ``func``  FF     +199.5     +199.5     +1.4       +1.4
``goshenite_cor`` ``shift`` SS     +648.5     +648.5     +21.1      +21.1
``goshenite_cor`` ``shift`` TT     +759.8     +759.8     +19.3      +19.3
``goshenite_cor`` ``shift`` FF     +821.8     +821.8     +1.4       +1.4
================= ========= ====== ========== ========== ========== ==========

The two agree to 0.1 ps in every mode at every corner of both levels, and
on the same endpoints where these were compared (the top's setup at SS and
hold at FF). Sign-off's own extraction equals the hand-off SPEF of each
level but for the date in its header, both apply the SDC's 5% derates and
the 10% on the SRAMs' delays and checks inside the partition (their hold
is checked at 55 ps), and sign-off also times the top with the
partition's timing model of each corner, not with the partition's
netlist. The worst hold of the top at FF, +1.4 ps, is into
``u_out_fifo.g_entry[7].word[54]_reg`` from ``u_spine.chain_data[54]_reg``;
the worst ``shift`` setup of the top is the table FIFO into
``u_loader.cfg_valid_reg``, a 1.0 ns crossing bound. Flat timing of the
top with all eight partition netlists reads its hold across the
partition boundary at +6.3 ps at FF and +7.6 ps at SS, and its worst hold
at FF at +1.4 ps (R43, checks document, section 4).

8. Open items
=============

The partition reads SIGNOFF PASS (run R43, 28 checks, the lock compared)
and the top SIGNOFF OPEN (run R43, 28 checks passing, the lock
compared), with its ir check the only open item, in a ``tool:`` row. The
items open in release 1.4 are given in
the following table, with the run that measured each figure. Item 1 stands
in the pending list of the sign-off configuration.

=== ================================================== ============================================ =====
No. Item                                               Figure                                       Run
=== ================================================== ============================================ =====
1   Top static drop, sign-off's analysis               9.56% on VDD and 7.70% on VSS, with each     R43
                                                       partition's load at one node per pin, a
                                                       limit of the analysis (0.97% and 1.42% with
                                                       the load spread, the project's solve)
2   SRAM layout                                        none in the kit, the macros are empty        R43
                                                       cells in the GDS
=== ================================================== ============================================ =====

Release 1.4 meets the partition's register clock skew budget again
(37.6 ps at SS and 25.3 ps at FF against 43 and 27 ps, R43), which
release 1.3 missed (45.3 and 30.0 ps, R40). It changes no RTL and no SDC:
the partition's skew rounds and the top's slew rounds changed (run record
R43), and the partition's layout and views with them. The SRAMs' hold is
checked at 55 ps in both modes and in the flat check, as specification 9
gives it, and is met (+6.5 ps at FF on the worst SRAM input, R43).

The hold across the partition boundary is the thinnest margin of the
block in flat timing: +6.3 ps at FF on R43's final databases. The top
holds every partition input to 30 ps on the views, but its slew rounds
test that margin before their own changes, and in R43 a round took 11.5 ps
from one input that it had not listed (run record R43); an integrator who
changes the top's clock tree or its partition inputs should time the
boundary flat, as ``make checks-flat`` does.
