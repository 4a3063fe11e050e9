.. ============================================================================
.. flow.rst : implementation flow, stages and settings
.. ============================================================================

==================
Goshenite-COR flow
==================

The partition ``cor_rx`` and the top ``goshenite_cor`` are built by the
project's own Yosys and OpenROAD scripts in ``flow/``, one script per stage,
each ending in a checkpoint under ``build/<design>/``. ``make`` runs the
stages in order and reruns a stage when its script, settings or inputs
change. The top is built from the placed partition's abstract and timing
models, so the partition comes first.

1. Stages
=========

The stages of both designs are listed in the following table.

===================== ============================ ======================
Target                Script                       Checkpoint
===================== ============================ ======================
``kit``               ``flow/setup.sh``            ``build/kit/``
``synth-D``           ``flow/synth.tcl``           ``1_synth.v``
``floorplan-cor_rx``  ``flow/floorplan.tcl``       ``2_floorplan.odb``
``floorplan-top``     ``flow/floorplan_top.tcl``   ``2_floorplan.odb``
``pdn-cor_rx``        ``flow/pdn.tcl``             ``3_pdn.odb``
``pdn-top``           ``flow/pdn_top.tcl``         ``3_pdn.odb``
``gplace-D``          ``flow/global_place.tcl``    ``4_gplace.odb``
``place-D``           ``flow/detail_place.tcl``    ``5_place.odb``
``cts-cor_rx``        ``flow/cts.tcl``             ``6_cts.odb``
``groute-cor_rx``     ``flow/route_global.tcl``    ``7_groute.odb``
``droute-cor_rx``     ``flow/route_detail.tcl``    ``8_droute.odb``
``cts-top``           ``flow/cts_top.tcl``         ``6_cts.odb``
``groute-top``        ``flow/route_global.tcl``    ``7_groute.odb``
``droute-top``        ``flow/route_detail.tcl``    ``8_droute.odb``
``ir-top``            ``flow/ir_top.tcl``          ``reports/ir_drop.txt``
``eco-cor_rx``         ``flow/eco.tcl``             ``9_eco.odb``
``skew-cor_rx``        ``flow/eco_skew.tcl``        ``9_skew.odb``
``hold-cor_rx``        ``flow/eco.tcl``             ``9_hold.odb``
``eco-top``           ``flow/eco_top.tcl``         ``9_eco.odb``
``slew-top``          ``flow/eco_top_slew.tcl``    ``9_slew.odb``
``final-D``           ``flow/final.tcl``           ``10_final.odb``
``gds-D``             ``flow/gds.py``              ``10_final.gds``
``abstract-cor_rx``   ``flow/abstract.tcl``        ``cor_rx.lef``, ``cor_rx_SS.lib``
===================== ============================ ======================

``D`` is ``cor_rx`` or ``goshenite_cor``, and ``top`` stands for
``goshenite_cor``. Each stage reads the checkpoint of the one before, and
depends on a content stamp of its own scripts, settings and sources
(``flow/stamp.sh``), so a checkout with new file dates reruns no stage whose
inputs are unchanged. ``make ci`` runs the model's checks, the function and
mutant checks of both levels, and the partition through global placement
with ``flow/check_floorplan.tcl`` and sign-off's early checks on both
levels.
``make check-floorplan-D`` runs the same check on the latest placed
database, or on ``ODB=...``. ``make early-D`` runs sign-off's early checks
once the level's sign-off configuration exists. ``make scan-check-D``
simulates a shift through every scan chain (section 9.3).

Every stage appends one line to ``build/flow_notes.txt`` with its setup
slack at the slow corner, utilization, cell count, SLVT share and run time,
and writes the same figures to ``build/<design>/reports/<stage>.txt``.

2. Kit and repeatability
========================

``flow/setup.sh`` copies the ASAP7 views that the flow reads at run time
(technology and cell LEF, LVT and SLVT Liberty at SS, TT and FF, the SRAM
views, extraction rules and the KLayout layer table) to ``build/kit/``. It
leaves out every view of the withdrawn ``fakeram_256x64`` and fails if one
is found afterwards, so a netlist that still uses it cannot link.

The thread count of every OpenROAD run is ``THREADS`` (8 unless given on
the command line), set by ``set_thread_count`` before any other command.
No stage uses a random seed or the wall clock, so a rerun with the same
inputs and thread count gives the same databases.

3. Synthesis
============

Synthesis reads the RTL with ``read_slang`` and the SRAMs and the clock gate
cell as black boxes from their Liberty, flattens the design and maps it as
follows.

- The generic pass runs without ABC and without the kit's adder map.
  ABC then maps each cone for delay against the 1,000 ps period
  (``strash; dch; map -B 0.9`` followed by buffering and sizing).
- Flip-flops map to ``DFFHQN`` only. ``DFFHQx4`` has no scan twin, and the
  ``SDFH`` scan flops that replace ``DFFHQN`` later have the same QN output.
- Mapping uses LVT cells. SLVT is loaded in OpenROAD and is left to timing
  repair.
- Registers are renamed after the signal they drive (``<name>_reg``), so
  equivalence, ECOs and scan diagnosis can find them by name. Synthesis
  stops if any register is left without such a name.
- The top is mapped with ``-nordff``. Without it, memory mapping folds
  ``u_out_fifo.read_slot`` into the read port of the two output slots and
  splits a copy of it back out under a private name (``_27449_`` in
  release 1.1, which drove ``m_axis_tdata``). The partition's netlist is
  the same with or without the option, so it keeps the default.

The partition is synthesized alone. The top is synthesized with ``cor_rx``
as a black box, so its count is the top's own logic.
``build/<design>/reports/synth_count.txt`` gives the standard cells, flops,
clock gates and cell area.

4. Constraints
==============

The constraints are in ``constraints/<design>.<mode>.sdc``, in ps and fF,
for the modes ``func`` and ``shift``. Their clocks are given in the
following table.

============ ========= ========== =========== ================= ======
Clock        Port      ``func``   ``shift``   Setup uncertainty Hold
============ ========= ========== =========== ================= ======
``core_clk`` ``clk``   1,000 ps   10,000 ps   30 ps             8 ps
``fab_clk``  ``hclk``  2,500 ps   10,000 ps   75 ps             8 ps
============ ========= ========== =========== ================= ======

``fab_clk`` exists at the top only. Cells and nets carry a 5% derate early
and late, and the SRAMs 10% on their delays and on their setup and hold
checks both ways (hold 55 ps), since they have a typical view only. Inputs
are driven by ``BUFx4_ASAP7_75t_L`` and outputs load 5 fF. Port delays
count from the mean clock arrival at the registers (``at_mean_arrival``),
which is the clock edge itself until the clock tree is built. In ``func``
``scan_en`` and ``test_mode`` are held at 0, in ``shift`` at 1. The placement
and repair stages lift that case analysis after reading the SDC, because
repair skips a net held constant (``scan_en`` reached 17 ns of slew at the
clock gates of the top), and the shift paths are then timed at the
functional period in the same run.

The partition's port budgets are its own. Every partition input goes
straight to a flop and every output comes straight from one, so 600 ps of
the cycle is given to the spine on each side in ``func``, and 3,000 ps in
``shift``. The top's budgets are those of the specification.

The crossings between ``core_clk`` and ``fab_clk`` are bounded by
``set_max_delay 1000 -ignore_clock_latency`` in both directions, with hold
removed between the two clocks. There are no clock groups and no other
false paths.

5. Partition floorplan
======================

The partition's outline and placement settings are given in the following
table (``flow/config/cor_rx.tcl``).

======================== ==============================================
Setting                  Value
======================== ==============================================
Die                      347.544 x 105.3 um
Core                     345.384 x 102.6 um (380 rows), 35,436 um2
Core margins             2.16 south, 0.54 north and west, 1.62 east
Pin channel              14.0 um between the pin edges of a pair
Spine end                40.0 um for the code macro, control and ports
Macro halo               1.08 um (rows cut, no cells)
Routing layers           M2 to M6, clock M4 to M6
Pins                     east edge, M4 and M6
======================== ==============================================

The outline was first drawn at 311.04 x 92.34 um, sized for 25,000 cells.
The first netlist had 72,500 cells (9,110 um2 of cells), which with one
site of padding per cell needed 86% of the free area at that size, so
global placement did not converge. The outline was then grown to 370.008 x
109.62 um for that netlist, and corrected to the present one for the
netlist of 62,900 cells (7,764 um2) that followed, which placed at 43.4% in
the larger outline. The core is sized for 52% at routing, allowing about a
fifth of growth for repair, scan flops, the clock tree and hold buffers,
with the top kept at 1.6 to 1. The sizing follows from the following
relations, with ``A`` the synthesized cell area and the partition ``W`` by
``H``:

- routed core area = (1.21 ``A`` + 290 um2 of taps + 9,019 um2 of SRAMs) / 0.52
- top width 2 ``W`` + 12 um, top height 20.16 um + 4 ``H`` + 3 x 4.14 um
  (the south strip later 19.968 um and 0.282 um left above the north
  partitions, section 8), in the ratio 1.6

The 24 ``fakeram7_128x64`` macros stand in two rows of twelve, flush with
the south and north core edges. Each row is six pairs, whose pin edges face
a shared 13 um channel. From the spine end westward a row holds a pair of
sample macros, a pair of sidelobe macros and four pairs of Doppler macros
(planes 0 and 1 in the south row, 2 and 3 in the north row). The macros are
found by master and instance path, sorted by name. The north row is flipped
top to bottom (``MX`` and ``R180``) and the south row is not (``R0`` and
``MY``). The code macro ``fakeram7_256x32`` stands flush with the north
edge at the spine end with its pins facing west, and an 8 um column of
rows between it and the east edge holds the port flops.

The core starts 2.16 um up and is a multiple of 8 rows plus 4, so that the
SRAM pins of both rows fall on M4 tracks. Soft blockages cover every pin
channel and 2.16 um of its mouth, so that the placer leaves them to the SRAM
wiring and only repair buffers go there.

The 208 ports are spread evenly along the east edge, alternating between M4
and M6 tracks, from north to south: samples, configuration bus, clock,
reset and test, status, then readout (each bus LSB first).

6. Partition power grid
=======================

M1 and M2 rails follow the rows. M5 straps (0.12 um, 2.7 um pitch) run
north over the macros, where they meet the SRAMs' M4 supply bars, and M6
straps (0.288 um, 5.4 um pitch) run east and carry the partition's supply
pins for the top's M7 straps. The M5 pitch is half the kit's, for the
partition's 1.0% share of static drop with 1.5 mW per SRAM. Every supply
pin must be connected and each net must pass ``check_power_grid``.

7. Placement
============

Global placement is timing- and routability-driven, at a target density of
0.52 in the partition and 0.60 at the top, with one site of padding on each
side of a cell. Repair may fill the partition to 80%, and the top to 99%,
since its partitions alone take nine tenths of its core. The detailed
placement stage repairs slew, capacitance and fanout, then setup at the
slow corner with the derates (hold waits for the clock tree), and legalizes.
It writes ``5_place.odb``, its DEF and a picture
(``build/<design>/images/5_place.png``, drawn by ``flow/layout_picture.py``
from the DEF and the LEF sizes, with macros, cells and each unit's
flip-flops in colour, since the OpenROAD GUI has no display here).

8. Top floorplan
================

The top is 707.076 x 453.87 um, with its core from 0.54 um above the south
edge to 0.27 um below the north edge, so that no rail is cut by the die
edge. While the core reached the north edge, its last M1 and M2 rails,
and the M3, M5 and M9 supply shapes that the grid carries to them, the M9
supply pins among them, stood 9 nm beyond the die (up to run R27). The partitions stand in two columns of four,
``u_rx0`` to ``u_rx3`` in the west column from south to north (``R0``) and
``u_rx4`` to ``u_rx7`` in the east column, mirrored (``MY``), so that every
partition's pins face the 11.99 um spine between the columns. The rows of
partitions are 4.14 um apart above a 19.968 um south strip (20.16 um up
to run R27), so that they step by a multiple of 0.192 um and the
partitions' M4 and M6 pins stay on the top's tracks, and the north
partitions end 0.282 um below the north edge, inside the core. The partitions
are placed from their abstract (``write_abstract_lef``) and timing models
``cor_rx_SS.lib``, ``cor_rx_FF.lib`` and ``cor_rx_TT.lib``
(``write_timing_model``, one session per corner, from the SDC without its
drivers). They are written from the partition's final database (section
13).

The partitions' abstracts block M1 to M6, so a cell in a row channel
reaches the spine and the south strip only on M7 over the partitions.
With the channels open, about 900 cells were placed in them and global
routing kept 217 overflows after its 50 extra iterations. Each channel is
therefore blocked beyond ``channel_reach`` (20 um) of the spine, and the
taps under the blockages are removed.

All top ports are on the south edge, at a 0.48 um pitch on M5 and M7
tracks, centred on the foot of the spine, in the frozen order: receivers 0
to 7 (``i``, ``q``, ``valid``), ``frame_sync``, the AHB-Lite ports, the
AXI4-Stream ports, then clock, reset, scan and test. The pins are 0.432 um
long. At 0.48 um, 15 M5 pins ended 37 nm below the south strip's M5 VSS
straps, which start at 0.517 um on their via stacks, and the layout deck
wants 40 nm there (M5.S.2, R16).

Every port that switches meets one ``BUFx4`` (``buffer_ports`` at the
floorplan), which the global placer puts beside its pin. Without them,
``hready``, ``htrans[1]`` and ``m_axis_tready`` met logic directly, and
sign-off's electrical check asks for a buffer at each port. The unread
AHB-Lite inputs get none.

The top's grid adds M7 straps (0.544 um, 10.8 um pitch) over the partitions,
which join their M6 straps, and an M8 and M9 mesh of 1.6 um strap pairs,
8 um apart on M8 and 12 um apart on M9, with every fourth M9 pair under a
rail's bumps. At 24 um on both, the die's edges beyond the outer bump
columns dropped 17 to 18 mV (2.5%) with the partitions' load spread over
their pins, and 9 to 10 mV at the new pitches. M8 cannot be wider than
2 um (PDN-0107). The vias from M6 to M7 and from M8 to M9 use cut pitches of
0.078 um and 0.114 um, which the default arrays break. Top signals route on
M2 to M7.

The supply is fed at bumps on the M9 straps. Each rail's bumps stand on a
48 um square grid over the crossing of its own M9 and M8 straps, and the
VSS grid is offset from the VDD grid by 24 um in both directions. The feed
points are listed once, as ``power.sources`` in the top's sign-off
configuration, with three points 6 um apart along the strap under each
pad. ``flow/ir_top.tcl`` (``make ir-goshenite_cor``) feeds the grid at the
same points with ``analyze_power_grid`` at the typical corner. The platform
gives M8 and M9 no resistance, so that script sets them to the extraction
rules' 8.4e-3 and 8.9e-3 first. The partition views carry no power, so
each partition draws ``partition_power_mw`` (122.5 mW, its own sign-off
run's power on the workload, R13), and the top's cells draw their power at
OpenSTA's default activity.

The analysis ties a partition's whole load to one node, which it links to
the middle of each of the partition's 19 M6 supply pins. Each 345 um pin
then carries its share from one point, and the partitions' 175 mA each
flow through one column of the grid. On R16's grid that gave 90 mV at the
partition nodes, of which 45 mV fell along the abstract's M6 pins and
24 mV in the M8 straps over that column, while the same grid with the
load drawn evenly from every node of the pins dropped 17 to 18 mV at
worst. ``make ir-map-goshenite_cor`` (``flow/ir_map.tcl`` and
``flow/ir_map.py``, with ngspice) writes the analysis's resistor network,
solves it both ways, reports the drop by layer and judges the even load
against the top's 2%.


9. Scan
=======

9.1 Scan flops
--------------

Synthesis maps every flip-flop to ``DFFHQNx1_ASAP7_75t_L``.
``flow/scan_swap.tcl``, run at the end of both floorplan stages, replaces
each one by ``SDFHx1_ASAP7_75t_L`` before placement, so that placement and
timing see the scan flops. OpenDB's ``swapMaster`` refuses the change of
pins, so each flop is created again under its own name at the same place,
takes over the ``D``, ``CLK`` and ``QN`` nets and gets ``SE`` on
``scan_en``. The stage stops on any other flip-flop or latch, because the
kit's scan flop has no asynchronous set or reset. Until the chains are
stitched, ``SI`` hangs on the flop's own ``QN``, which leaves no endpoint
unconstrained. The clock gates (``ICGx2``) already take ``scan_en`` on
``SE`` from the RTL.

Because the placement stages time ``scan_en`` at the functional period
(section 4), its paths to the ``SE`` pins of every flop are the worst
paths of both levels once the scan flops are in. Sign-off holds
``scan_en`` at 0 in ``func`` and times it at 10,000 ps in ``shift``.

9.2 Chains
----------

``flow/scan_stitch.tcl`` stitches the chains right after global placement,
from ``scan_in[c]`` through the ``SI`` pins to ``scan_out[c]``. The output
buffer that synthesis left between each ``scan_out`` and its tie cell takes
the last flop's ``QN``, and the tie cell is removed. The partition's flops
share one clock, so they are cut by height into four bands of equal count.
Each chain runs west from the port edge along the upper half of its band
and back east along the lower half, in 8 um columns walked alternately up
and down. At the top, the flops are sorted by the clock port behind their
clock pin (traced through the clock gates), and each domain is one
serpentine through the placement. Chains 0 to 31 pass through the
partitions. A synchronizer's first stage (``*meta_reg``) never ends a
chain, since the crossing check would take its scan output for an
unsynchronized path.

Each partition chain passes a pipeline flop at the top on its way in
(``scan_pipe_in``) and one on its way out (``scan_pipe_out``), since the
wire between the south pins and the upper partition rows left too little
of the cycle to the port budgets (R16). The scan swap makes them scan
flops like every other, and the stitch puts them into chain 32. Right
after the stitch, a step of the top's settings takes each one out again:
its successor in chain 32 moves to the net ahead of it, and its own ``SI``
joins its ``D``, so it passes the partition's scan data in every mode.
The step runs ahead of every parasitics estimate and does nothing once
done.

The chains of the present build are given in the following table.

======= ================= ======== ===================================
Chain   Level             Clock    Flops
======= ================= ======== ===================================
0 to 3  ``cor_rx``        ``clk``  2,339 each
0 to 31 ``goshenite_cor`` ``clk``  2,341 (a partition chain and two
                                   pipeline flops)
32      ``goshenite_cor`` ``clk``  5,039
33      ``goshenite_cor`` ``hclk`` 690
======= ================= ======== ===================================

At the top, chain ``4N + c`` for ``N`` from 0 to 7 is chain ``c`` of
``u_rxN`` between its two pipeline flops, and the longest chain has 5,039
flops. In the placed partition
a link is 2.9 um long on average and 59 um at most. At the top the
average is 3.5 um, and the few links that join the spine to the channels
between partition rows are 100 to 313 um long.

``SDFH`` has only a ``QN`` output, so every flop inverts the shifted bit,
and a chain of ``n`` flops returns its input inverted when ``n`` is odd.
With ``scan_en`` at 0 every scan flop behaves as the flop it replaced, and
the ports ``scan_in`` and ``scan_out`` are listed as inserted ports in the
sign-off configuration, so the equivalence check compares the layout
netlist with synthesis under that hold.

9.3 Chain checks and flush
--------------------------

``flow/check_floorplan.tcl`` traces the chains of a stitched database
through any buffers and inverters that repair adds, and fails when a flop
is not a scan flop, when a scan flop's ``SE`` is not on ``scan_en``, when
a flop is on no chain or on two, when a flop feeds two ``SI`` pins, when a
chain ends elsewhere than on the flop that drives its ``scan_out``, or on a
synchronizer's first stage. The partition's chain lengths must agree within
four flops. At the top, every flop of a chain must have its chain's clock,
and each partition chain must pass from ``scan_in[c]`` through a pipeline
flop, the partition's chain ``c`` modulo 4 and a second pipeline flop to
``scan_out[c]``, each pipeline flop with its ``SI`` on its own ``D``.

``make scan-check-D`` writes the placed database (or ``ODB=...``) as a
Verilog netlist, traces every chain in it with ``tb/scan/scan_chains.py``
and simulates it with Verilator (``tb/scan/scan_flush_tb.sv``). The cell
models are read from the kit's typical Liberty by Yosys, the clock gate
and the SRAMs have their own models, and the top takes the partition's
netlist. Both clocks, ``scan_en`` and ``test_mode`` are held as in shift,
a random pattern of twice the longest chain is shifted into every chain,
and each output bit is compared with its input, delayed by the chain's
length and inverted once for each flop and inverter. The run passes with
``SCAN PASS`` and fails with ``SCAN FAIL`` and the chain. The partition's
flush takes about three minutes, most of it in Verilator's translation.
At the top the partition is built once as a hierarchical block, and the
flush of all 34 chains takes about four minutes.

Three targets show the checks failing. ``make scan-moved-si-D`` moves one
``SI`` of the placed database to the flop before its driver and expects the
floorplan check to fail. ``make scan-flush-broken-D`` cuts chain 1 in the
middle of the netlist (``SI`` tied to 0) and expects the flush to fail on
that chain. ``make scan-pipe-tie-goshenite_cor`` puts the first pipeline
flop's ``SE`` back on ``scan_en`` and expects the floorplan check to fail
on it.

10. Checks that stop a run
==========================

A stage fails, and make stops, in the following cases.

- Any warning or error while the SDC is read, which is how OpenSTA reports
  a name that matches nothing.
- ``check_setup -verbose`` reports anything (unconstrained endpoints, ports
  without delays, unclocked registers, loops), or an unconstrained path
  remains.
- A macro lies outside the core, off the site grid, overlaps another or is
  not fixed.
- A supply pin is unconnected, or ``check_power_grid`` fails on VDD or VSS.
- ``check_placement`` fails after detailed placement.

The top's chain outputs ``scan_out[0]`` to ``scan_out[31]`` come from the
partitions' chains. With partition views from an unstitched partition they
are tied low, and they are the only endpoints that ``check_setup`` may
leave unconstrained (``unconstrained_allowed`` in
``flow/config/goshenite_cor.tcl``).

``flow/check_floorplan.tcl`` holds a placed database to the floorplan
targets: utilization under the target, no row (and, once legal, no cell)
inside a macro halo, row macros flush with their edge and in their row's
orientations with a partner across the pin channel, the code macro's pins
facing the logic, partition orientations at the top, every pin on the
design's edge and pin layers, no signal wire above the top routing
layer, and the scan chains (section 9.3). It exits with 1 on any violation.

11. Clock tree and routing of the partition
===========================================

``flow/cts.tcl`` takes the SRAM clock pins off the net, builds the register
tree with ``BUFx12`` buffers on wires estimated on M5, splits any clock
leaf whose registers span more than 75 um (its far half driven by a copy of
the leaf buffer: such leaves broke the 60 ps clock slew limit at TT, R09),
and then balances the register arrivals. The tree builder balances the
gated subtrees against the ungated register tree with its own delay model,
and in R13 the gated subtrees landed from 383 to 496 ps against 441 to
482 ps for the ungated registers (125 ps of spread at SS), while each
gated subtree spread less than 40 ps. So the arrivals are measured with
the placement's wires, and each tree cell (buffer or clock gate) whose
whole subtree arrives early gets a chain of delay cells (``HB2xp67``,
``HB1xp67``, ``BUFx2``) in front of its input, as high in the tree as the
subtree allows, that brings its latest register closest to the latest of
all at SS; four rounds correct the estimate. The delay cells slow down
more from FF to SS than the tree does, so a chain matched at FF overshoots
at SS (49.7 ps of spread at SS against 24.6 ps at FF when a miss at FF
counted three times one at SS), and SS leads. Each SRAM is then fed by a branch
of its own: a ``BUFx4`` beside the net of an ungated tree buffer that
arrives early enough (not a delay cell's net, whose subtree would feel the
load), the wire to the pin channel, a delay chain chosen for that SRAM and
a ``BUFx4`` tap beside the clock pin. Each of four rounds measures the
leads, takes the branch's own miss (mostly its long wire) into the next
estimate, makes the chain again and moves a branch that is late without a
chain to an earlier net; the best round is kept. The branches' load on
the tree and the legalizer then move the register spread a little (31.8 to
38.9 ps at SS on the narrower placement; a further round of delay with the
same target took none of it back, since the latest registers moved). The
figures are written to
``reports/sram_clock_taps.txt``. The tree builder runs without
dummy loads (it stopped on CTS-0118) and without non-default rules (repair
stops on ODB-0445 with them). The SDC is then read again with
``::clock_tree_built`` set, and setup and hold are repaired at the slow and
fast corners with a 10 ps hold margin. Before the tree is built, the clock
gates are upsized to ``ICGx4``. Hold
repair may use the ``HB1xp67`` to ``HB4xp67`` delay cells, which the
don't-use list keeps from every other repair, and up to 35% new buffers,
since the scan links doubled the endpoints to mend (R10).
``flow/post_cts.tcl`` holds the session set-up of the later stages and
their figures. ``flow/clock_common.tcl`` holds the procedures that the
tree stage shares with the register skew rounds (section 12.7) and the
clock tree check: the register clock arrivals, the walks through the tree
and the insertion of delay chains.

Inside the flow only, setup from ``scan_en`` and ``test_mode`` gets a
ten-cycle multicycle and a 10,000 ps maximum delay into either clock, from
the placement stages on. These ports switch only in scan shift, whose
period is 10,000 ps, and sign-off holds them constant in the functional
mode by case analysis, so the exceptions only keep the flow's repair from
chasing paths that no mode times at 1,000 ps, while their hold is still
repaired. The sign-off SDC carries no such exception.

``flow/route_global.tcl`` routes M2 to M6 with a 0.3 adjustment, repairs on
global-route parasitics with incremental routing, and stops on overflow.
``flow/route_detail.tcl`` runs the detailed router on 8 threads, stops
unless the log gives a violation count and a wire length, and writes the
checkpoint and the DEF.

12. Routed ECO of the partition
===============================

``flow/eco.tcl`` mends the routed partition in place (``make eco-cor_rx``,
``9_eco.odb``). It reads ``8_droute.odb`` with its extracted SPEF at both
corners (``read_spef -corner``), so that repair starts from the routed
timing. The stage aims at sign-off's limits: setup at SS and hold at FF and
SS of at least zero, and no pin over its slew limit. A database that meets
them passes unchanged, with its wiring and its SPEF. The final stage of the
partition always reads ``9_eco.odb``, and ``FINAL_SOURCE=8_droute`` skips
the ECO.

12.1 Threshold swaps
--------------------

``flow/vt_swap.tcl`` first tries swaps between LVT and SLVT, which keep
every footprint and pin shape and so need no routing. Each LVT cell on a
path that misses setup at SS by less than 2 ps goes to SLVT, and a pin over
its slew limit gets an SLVT driver. Every swap is measured at once and
undone where the endpoint does not gain or where the worst hold at FF
falls below both zero and its figure before. The swaps are listed in
``reports/eco_vt_swaps.txt``. If the limits are then met, the stage writes
the database without routing. ``ECO_ROUTE=0`` stops here in any case and
keeps the swapped database with its misses.

Hold is not mended by swaps. In R13 the swap of clock leaves to SLVT gained
1.1 ps on the worst endpoint, and the 183 leaves clocked earlier moved 10
of the 25 SRAMs out of their lead band.

12.2 Repair
-----------

The routed repair adds cells in three steps, each of which touches only
what fails:

- ``repair_design`` buffers the nets over a slew, capacitance or fanout
  limit.
- If setup still misses at SS, ``repair_timing -setup`` works on the worst
  endpoint alone (``-repair_tns 0``) for at most 5 passes, without gate
  cloning or buffer removal. On the R13 routed database without swaps it
  took setup from -3.0 to +13.3 ps by resizing two cells.
- Each endpoint under zero hold at FF or SS gets a delay cell inserted at
  its own pin (``insert_buffer -load_pins``), so that the other loads of
  the net keep their timing. The cell is sized up from ``HB1xp67`` to
  ``HB4xp67`` until the endpoint reads ``hold_margin`` (10 ps) at both
  corners, as long as its setup at SS stays positive, and a second cell
  follows only if ``HB4xp67`` is not enough. An endpoint with less than
  40 ps of setup gets no cell and is reported. The cells are listed in
  ``reports/eco_hold_cells.txt``.

The margin is needed because hold inside a partition reads 4 to 6 ps worse
in flat timing at the top than in the partition alone. It is given to the
failing endpoints only. At FF the R13 routed database had 10 endpoints
under zero, 309 under 10 ps and 1,520 under 15 ps, and the previous ECO,
which ran ``repair_timing -hold`` with ``eco_hold_margin`` (15 ps) over the
whole block, inserted 1,512 hold buffers for 1,455 endpoints. The settings
``eco_hold_margin`` and ``eco_skip_hold`` are no longer read.

12.3 Placement and pin access
-----------------------------

Every unchanged cell is locked while the legalizer places the new and
resized cells, and is released afterwards, so that nothing else moves. The
moved cells keep two free sites on each side (``set_placement_padding``).
``flow/eco_access.tcl`` then checks that each moved cell keeps these two
sites in its row, and stops the stage if one does not, naming any scan flop
or clock gate whose ``SE`` side it faces. A neighbour that close can take
the access points of a pin, and the router then stops on DRT-1231 (R11,
R13). ``make eco-access-bad-cor_rx`` puts a cell against the ``SE`` side
of a scan flop in the routed database (or ``ODB=...``) and passes only if
the check fails.

12.4 Routing
------------

The global route is opened incrementally before the first repair
(``global_route -start_incremental``) and completed after the placement.
Only the nets whose pins changed or moved lose their wiring
(``odb::dbWire_destroy``). The stage saves the database as
``9_eco_placed.odb``, and ``flow/eco_route.tcl`` runs the detailed router
on it in a session of its own, which routes these nets among the wiring
kept, extracts ``9_eco.spef``, writes the reports and fails on any routing
violation.

The router can stop on DRT-1231 at a pin of a net that the ECO did not
touch. The route session then reads the pin from the router's log (the
error itself carries only its number), removes that net's wiring, saves
``9_eco_placed.odb`` again and exits with status 3, and the ECO starts a
new route session, at most twice. A DRT-1231 on a net that is already
being rerouted stops the stage. The nets freed this way are listed in
``reports/eco_freed_nets.txt``.

The retry needs a new session because the router keeps the wiring of the
stopped pass in memory. A second route in the same session starts from
that pass's violations and keeps them through every later pass: on the
R13 database it ended with exactly the 67 violations that the stopped pass
had reached, 52 of them shorts, every one on a rerouted net. R13's
own retry ended with 1,082, again the count of its stopped pass.

12.5 Results on R13
-------------------

The stage was run on a copy of the R13 routed database at 3 threads. The
repair gave the figures in the following table, as timed on the routed
SPEF, with the new nets unextracted.

========================== =============== ===============
Figure                     Routed (R13)    After repair
========================== =============== ===============
Setup slack at SS          -3.0 ps         +16.0 ps
Hold slack at FF           -4.3 ps         +0.2 ps
Hold slack at SS           +11.5 ps        +11.5 ps
Endpoints under zero hold  10              0
Pins over the slew limit   7 (329.8 ps)    not timed
Threshold swaps                            3
Cells added                                14
Nets rerouted                              28
========================== =============== ===============

Two setup swaps took setup to +16.0 ps. The slew swap kept one driver but
left the seven ``SE`` pins over 320 ps at FF, so ``repair_design`` split
four nets with a buffer each. These four nets were timed without wire
parasitics (EST-0027), so the slew must be read again after extraction.
The ten hold endpoints took eight
``HB2xp67`` and two ``HB1xp67`` cells and read +11.2 to +17.2 ps at FF
before routing, with at least 195 ps of setup. The worst hold at FF is
then an endpoint that the ECO leaves alone, at +0.2 ps. The legalizer
moved the new cells by 1.5 um at most, and every one kept its two free
sites.

Pin access took 10 to 16 minutes and the first pass of the detailed router 13
minutes, at which point it stopped on DRT-1231 at
``u_back.u_planes.g_read[3].g_slice[0].held[3]_reg/SE``, the pin named in
R11 and R13. Its net (``net1656``, 27 ``SE`` pins of the scan enable tree)
was not touched by the ECO, and the nearest new cell stands 9 um from the
flop, so the access check could not have caught it. A retry in the same
session ended with the 67 violations described above, which led to the
separate route sessions. With them, the first route session stopped at the
same pin after about 30 minutes, freed ``net1656`` and exited with status 3, and
the second one read the saved database afresh and started again from pin
access. Its first pass went past the point of the stop and ended with 174
violations, against 241 for the retry in the same session. Whether the
later passes clear them, and the extracted figures of the routed result,
have not been measured yet.

The SPEF of both routed stages drops the nodes of the 25 SRAM clock tap
nets (STA-1652), since these nets share their names with their buffers.
The final stage renames them and extracts again, so the figures of the
final database are the ones that count.

12.6 Clock slew at the typical corner
-------------------------------------

The specification's clock slew limit (60 ps at the registers' clock pins)
is judged at TT, which the stages before the ECO do not load: R19's first
sign-off run found 11 register clock pins at 64.6 ps on one gated leaf of
``u_unload`` (``clknet_2_1__leaf_u_unload.bin_clk``), whose ``BUFx12``
stood 50 um from 9 of its 14 registers. The ECO now starts with a session
of its own at TT alone (``flow/eco_clock_slew.tcl``, one corner a
session), which lists the clock nets with a register clock pin above
55 ps on ``8_droute.odb`` and its SPEF (``reports/eco_clock_slew_before.txt``).
Each listed leaf's buffer gets a twin of the same master on the same
input net, placed midway between the buffer and the centroid of the
leaf's far loads (those at least half the leaf's reach from the buffer),
which it then drives
(``reports/eco_clock_leaves.txt``). The far loads keep their number of
buffer stages. A first version of the step put a buffer in series ahead
of them (run R22), which clocked them later, and the routed hold into them
fell to -7.9 ps at FF. The split comes before the hold repair, which then
times the new nets without wire parasitics.

At the end of the stage the same session reads ``9_eco.odb`` with its
SPEF and fails the stage if any register clock pin is above 60 ps at TT
(``reports/eco_clock_slew_after.txt``). Run on R19's final database, it
failed on the 11 pins that sign-off named, at 64.6 ps.

12.7 Register skew rounds and the hold pass
-------------------------------------------

The tree stage (section 11) balances the register arrivals on placement
estimates, and the routed clock wires spread them again. On R24's routed
partition the clock tree check read 76.0 ps at SS and 45.7 ps at FF
against the specification's budget of 43 and 27 ps. Read register by
register from R24's final database and SPEF (R28), the registers of one
leaf buffer lay within 1.0 ps of each other (median, 11.7 ps at most),
while the leaves' mean arrivals spread from 480.6 to 556.0 ps at SS: the
skew lies between subtrees, gated subtrees of ``u_back.u_power`` and
``u_back.u_canceller`` late and those of ``u_back.u_doppler`` and the
lanes' shadow registers early, at both corners.

``make skew-cor_rx`` (``flow/eco_skew.tcl``, checkpoint ``9_skew.odb``)
mends this on routed parasitics, after the ECO. Each round is a session
of its own. It reads the previous round's routed database and extraction
(the ECO's for the first), takes every register clock pin's late arrival
at SS and FF, and walks the tree from the clock port down. A tree cell
whose whole subtree lies below the window (the latest register less the
budget, plus a margin of 5 ps at SS and 4 ps at FF) gets a chain of
delay cells (``HB2xp67``, ``HB1xp67``, ``BUFx2``) in front of its input,
as high in the tree as the subtree's latest register allows, so that few
cells carry it. The chain is chosen for both corners at once, each
corner's shortfall over its budget, since the delay cells slow down more
from FF to SS than the tree does. A later clock takes its delay from the
paths that the subtree's registers launch, clock-gating checks included,
so the chain's SS delay must also leave 10 ps of setup slack on each of
them (``setup_floor``), read before the round. An SRAM's chain keeps the
same floor on the SRAM's output paths. Each SRAM whose clock lead over the
flops that drive it would, with the round's register delays, exceed
52 ps then gets a chain in front of its tap buffer that brings the lead
towards 40 ps. The round places the new cells with two free sites on
either side (checked), routes them in sessions of their own
(``flow/eco_route_session.tcl``) and extracts. The rounds stop when one
changes no cell (at most four change cells, and a fifth only measures),
and the last routed round becomes ``9_skew``.

The window's top is the latest register that no chain of the rounds
delays, so it stays where the tree put it; where a corner's earliest
register already lies above the floor, the top is instead that register
plus the budget less the margin, if that is later. (In R41's trial rounds
the SS skew was 35.6 ps while the leaf ``clkbuf_2_3_0`` of the preload
chips lay 4.4 ps under the FF floor, and the smallest delay cell, 20 ps
at SS, would have passed the SS top by 0.4 ps.) A chain's real delay differs
from its table value with the cell that it drives and the place that the
legalizer gives it: in R40's first round the chains gave 11 ps less to
12 ps more than the table at SS, and the most, 61.2 ps for 49.0, lay in
front of lane 42's clock gate, whose registers became the latest. Each
round therefore first walks the tree from the port down and measures
every chain of the earlier rounds. A chain also slows the tree cell that
it drives and the wire from its driver: on a copy of R40's rounds, a
``BUFx2`` in front of ``clkbuf_leaf_123_clk_regs`` took 29.6 and 16.8 ps
at SS and FF from its input to the leaf's input, but delayed the leaf's
output by 31.0 and 21.6 ps against the driver's output, since the wire to
the chain took 11.0 ps at SS where the wire to the leaf had taken 3.0, and
the leaf, with a sharper input edge, 29.3 ps where it had taken 36.0. So
the delay from each tree cell's driver's output to the cell's output is
read at the start of every round, and kept (``reports/skew_sinks.txt``)
for each cell the first time a chain is put in front of it; a chain's
delay is that span with the chain, less the kept one. A chain whose own registers, those that no
further round chain delays, pass the top by more than 1 ps at either
corner, less what a replaced chain above it has taken out, is weighed
against the chain that the table, scaled by the old chain's measured
delay over its table delay, gives for the subtree's need without passing
the top (an empty chain removes it). The new chain is put in only where
it lowers the worse of the subtree's passing of the top and its
shortfall under the floor, each over its corner's budget: a chain a
little over the top at SS may be what holds the subtree above the floor
at FF. The padding pass then leaves a replaced chain's cell alone and
passes the removed delay down to its subtree.

Delay on the capture side moves setup and hold, so the ECO runs a second
time as the hold pass (``make hold-cor_rx``, ``flow/eco.tcl`` with
``ECO_FROM=9_skew``, ``ECO_TO=9_hold`` and ``ECO_NAME=hold``, reports
under ``reports/hold_*``), and the final stage reads ``9_hold``. The hold
cells' nets are named ``eco_hold_netN``: named like their cells, their
SPEF nodes were read as pins of the cells (STA-1652), which the skew
rounds refuse.

On R24's routed partition (run R28) two rounds added 30 delay cells (21
and 4 on register subtrees, 5 at SRAM taps) and took the register skew
from 53.3 to 37.4 ps at SS and from 39.8 to 24.4 ps at FF, with every SRAM
lead between 31.3 and 51.9 ps. The hold pass added 96 delay cells. Setup
at SS fell from +23.3 to +3.9 ps, on the clock-gating check of
``u_back.u_targets.u_list_icg.u_icg``, a gate near the top of the tree
(218.7 ps at SS), whose enable comes from ``u_back.u_canceller.state[2]_reg``,
which the rounds had clocked later (515.6 ps).

With the setup floor (runs R31 and R32, from R30's ECO database, the
same as R28's), the tree cells above that register hold back. At a floor
of 20 ps (R31) the register's own leaf buffer stayed unpadded, since its
gating path had +31.0 ps and the smallest delay cell takes 20 ps at SS:
the skew stopped at 45.3 ps at SS and 31.8 ps at FF, over the budget. At
10 ps (R32) three rounds added 35, 5 and 1 chains on register subtrees and
12 cells at SRAM taps, and took the skew from 53.3 to 36.3 ps at SS and
from 39.8 to 24.8 ps at FF, with the SRAM leads between 31.4 and 51.7 ps.
Setup at SS after the rounds was +10.4 ps, and after the hold pass (74
cells) and the final stage still +10.4 ps, hold +15.8 ps at SS and +6.0 ps
at FF; the clock tree check passes. The margin is limited by that gating
path: the register's leaf must move at least 2.4 ps at SS and 4.8 ps at
FF for the budget, and the smallest chain moves it 20 ps.

13. Final database and layout
=============================

``flow/final.tcl`` first runs ``check_antennas``. The ASAP7 technology LEF
has no antenna rules, so it finds nothing, and a violation would stop the
stage, since its repair needs the global route and another detailed route
ahead of the fill. Every gap in the rows is then filled with ``FILLER`` and
``FILLERxp5`` cells, and the taps stay in place. Decap cells are left out
because their M1 shapes can break spacing to the wires already routed over
them. ``global_connect`` then ties the fillers to the supplies, and
``check_power_grid`` is run again. A net named like a cell gets the suffix
``_net``, because the clock stage names each SRAM tap buffer and its output
net alike (``sram_clock_tap_N``), which Verilog readers reject and SPEF
readers misread as pins of the buffer. The stage then writes ``10_final.odb``,
its DEF and a Verilog netlist without the fillers. Extraction with the
kit's rules follows, and one SPEF is written for each corner
(``10_final_SS.spef``, ``_TT`` and ``_FF``). ASAP7 has a single set of
rules, so the three are the same.

``flow/gds.py`` streams ``10_final.def`` with KLayout, using the kit's layer
table (``asap7.lyt``). The technology file names its LEF relative to the
DEF's folder, and a DEF streamed from anywhere else silently loses its
vias, so the LEF files are passed with absolute paths from
``10_final.views``, which the final stage writes. Every LEF master is
emptied and takes its layout from the kit's LVT and SLVT GDS. The kit has
no layout for the ``fakeram7`` macros, so they stay empty cells, which
sign-off reads as black boxes with their LEF pins. The writer stops if any
other cell is empty or if the stream holds no via on V1 to V5.

The sign-off configuration names ``build/cor_rx/10_final.odb`` and
``build/cor_rx/10_final.gds`` as the partition's files.

14. Partition views
===================

``flow/abstract.tcl`` writes the partition's timing model for one corner a
session (``make abstract-cor_rx``, with ``VIEW_PROCESS`` set to ``SS``,
``TT`` and ``FF`` in turn) and the abstract from the ``SS`` session. Each
session reads ``10_final.odb`` with only that corner's Liberty, the built
tree propagated, and that corner's SPEF. With several corners loaded, the
fast model took the slow clock-to-output, which hides hold misses at the
top. The SDC leaves out ``set_driving_cell`` when ``::timing_model_view``
is set, because ``write_timing_model`` would count the clock port's driver
into every arc (25 ps on ASAP7).

The writer gives the input pins no ``max_transition``, so ``finish_model``
(``flow/finish_model.tcl`` and ``flow/finish_model.py``) completes each
model in the session that wrote it. Every input pin gets the smallest
``max_transition`` of the cell inputs on its net, from that corner's
Liberty (320 ps on every input of the partition but ``test_mode``, which
drives no cell). Each propagated clock's ``min_clock_tree_path`` and
``max_clock_tree_path`` are set to the earliest and the latest arrival at
any register or macro clock pin, as ``report_clock_latency
-include_internal_latency`` gives them with the derates removed. The
writer picks those two sinks with a macro's own tree counted, but writes
only the arrival at the macro's pin, so its paths at the top, whose
partitions are macros, were not those of any register (integration notes,
section 8). The partition's macros are SRAMs without a tree of their own,
and its paths are unchanged. A comment at the head of each model states
both rules. The top's models are completed in the same way by
``flow/abstract_top.tcl``.

``ABSTRACT_SOURCE=5_place`` gives the earlier views from the placed
partition, with ideal clocks and placement estimates, and their clock
tree paths stay as the writer gives them. Such an abstract is fit for
placement and the tree only: its obstructions cover the placed shapes
(2.137 to 104.783 um), not the routed ones (0.175 to 104.963 um), and its
pins keep their placed width, which the M4 width table does not allow
(DRT-0073 at the top). A top routed on it crossed into the partitions
(run R14).

15. Clock tree and routing of the top
=====================================

The top's stages are those of the partition, run by the same targets
(``cts-goshenite_cor``, ``groute-goshenite_cor``, ``droute-goshenite_cor``)
with ``flow/cts_top.tcl`` in place of ``flow/cts.tcl``.

The partitions' flops are clocked some 300 to 500 ps after their clock pin
at SS, so the top's registers, which send to and take from them, are
clocked that much after the partitions' pins. The insertion is the mean
register clock arrival that each corner's view states in its header
(``flow/abstract.tcl``), 463.3, 348.5 and 282.3 ps at SS, TT and FF for
R32's partition. Up to release 1.1 it was the midpoint of the view's
``min_clock_tree_path`` and ``max_clock_tree_path``, which for R32's
partition reads 445.5, 333.7 and 270.3 ps, 12 to 18 ps short. The tree of
``core_clk`` is built in the following steps.

- The partitions' clock pins are taken off the clock net, and so are the
  ungated ``core_clk`` registers of the south strip, which hold all 280
  port registers. The other registers and the clock gates of both clocks
  get their tree with ``BUFx12`` buffers. With the partitions on the net,
  the tree builder put them and the clock gates on a macro tree of their
  own. On the register tree, the strip registers hung at the ends of its
  branches, up to 115 ps after the mean at SS.
- Every load of the clock port moves behind a ``BUFx12`` at the pin. The
  tree builder's repair wire from the port had loaded the port's driving
  cell with about 60 fF.
- The partitions (``partition_clock``) and the strip (``strip_clock``) get
  trees of their own from roots beside the port buffer. The tree builder
  moves each root to the middle of its pins, so it is put back, and every
  clock wire longer than ``clock_wire_reach`` (100 um) then gets repeaters.
- Chains of ``BUFx4`` delay buffers, at the roots only, then even out the
  partition pins (the middle rows came about 70 ps before the outer ones),
  match the gated branch of the register tree to the ungated one, match
  the strip to the other registers, and set the registers' mean the
  partitions' insertion after the partition pins. Each chain is sized for
  the least worst miss over SS, TT and FF, with 28, 21 and 16.5 ps a
  buffer.

The figures of the finished tree in run R16 are given in the following
table, as midpoints of the early and late arrival, before repair.

=================================== ============== ============== ==============
Figure                              SS             TT             FF
=================================== ============== ============== ==============
``core_clk`` registers              748 to 802 ps  564 to 608 ps  447 to 496 ps
Port registers about their mean     -15 to +18 ps  -22 to +9 ps   -27 to +3 ps
``fab_clk`` registers               167 to 184 ps  123 to 136 ps  98 to 109 ps
Partition clock pins                350 to 375 ps  280 to 303 ps  235 to 268 ps
Registers' mean after the pins      404 to 429 ps  284 to 306 ps  206 to 239 ps
Delay buffers in the tree           32
=================================== ============== ============== ==============

The stage writes the port registers' spread about their clock's mean by
corner to ``reports/port_clock_spread.txt`` (before repair) and
``reports/port_clock_spread_repaired.txt``. The previous procedure, which
balanced every subtree at SS alone, placed 1,351 delay buffers on the
routed partition's views and left the port registers up to 35 ps after
their mean at FF.

The SDC is then read again with the tree built, and setup and hold are
repaired at SS and FF with a 15 ps hold margin, as in the partition. Most
hold buffers (4,104 in R16) go on scan links between registers of
different branches, whose 780 ps of latency at SS carries 5% derates on
both sides, and on inputs held from the registers' mean arrival. Hold
repair may therefore add up to ``hold_buffer_percent`` (50%) of the
cells. ``reports/partition_clock.txt`` gives each partition
pin's arrival against the registers' mean, and the spread of both clocks,
at each corner.

The crossing from ``core_clk`` to ``fab_clk`` is bounded by a maximum delay
that ignores clock latency, but an input delay given against a reference
pin keeps that pin's latency. Once the tree exists, the paths from
``scan_en`` to the clock gates of ``fab_clk`` would carry the 700 ps of
``core_clk`` latency, so the flow's own 10,000 ps maximum delay from the
test ports (section 11) takes them over.

The views of the routed partition carry its tree. The stages from the
clock tree on read copies in ``build/goshenite_cor/views/`` made by
``flow/clocked_view.py``, which copies such a view unchanged and, for a
view written with ideal clocks, adds the partition's latency to every arc
from the clock and gives the clock pin 3 fF. Make sets ``CLOCKED_VIEWS``
for these stages only.

Global and detailed routing use M2 to M7 (clock M4 to M7), with M8 and M9
left to the power grid. Detailed routing uses the partition's script;
global routing has one of its own (``flow/route_global_top.tcl``, set by
``goshenite_cor_GROUTE`` in the Makefile). The resizer's hold repair
reroutes the changed nets after each move that it weighs, and each reroute
reads the overflow of the whole grid, so on the top the stage took 58 to
75 minutes (R17, R18), and a trial on R19's views was stopped after 90
minutes in hold repair with 163 endpoints to mend. The top's script keeps
the design and setup repairs and mends hold with delay cells at each
endpoint's own pin, sized from the table of the routed ECO (section 16.2,
``flow/hold_cells.tcl``) for the shortfall against ``hold_margin`` (15 ps),
or against ``hold_margin`` plus ``block_hold_margin`` (40 ps) at a
partition pin, counting a shortfall at SS ``eco_slow_factor`` (1.8) times
less. The changed nets are rerouted once for all the cells of a round. A
second round takes only the endpoints that still miss hold. The top's
full global route is resistance-aware for the worst 10% of nets
(``-resistance_aware -critical_nets_percentage``), so that the scan port
nets, which run up to 450 um between the south pins and the partitions,
go to M6 and M7 (12 ohm/um against 32 on M2 and M3). While the detailed
router runs, M7 is blocked on a 0.6 um strip along each partition's spine
edge (``partition_edge_strip``). Without it, the router ran a scan input
on M7 0.26 um inside ``u_rx3`` and jogged on M6 into the partition's
blockage, and that short stayed through 64 passes and a second route
(R16).

Hold repair at global route once inserted a buffer on the net of a scan
pipeline flop whose ``SI`` and ``D`` shared the net, moved neither load
onto it, and the router stopped on the buffer's output pin (DRT-0222,
R17). The pipeline flops' ``SE`` and ``SI`` are now tied low once they
leave the chains, so no net of theirs carries two of their pins.

Placement and routing depend on the number of threads. The top's stages
are pinned to 4 threads and its detailed route to 8 in the Makefile
(``goshenite_cor_THREADS``, ``goshenite_cor_8_droute_THREADS``), and the
partition's to ``THREADS`` (8).

16. Routed ECO of the top
=========================

The top's ECO (``eco-goshenite_cor``) runs ``flow/eco_top.tcl`` in place
of the partition's ``flow/eco.tcl``, and the top's final stage starts from
its ``9_eco.odb``. The partition's threshold swaps took the top's setup
from -144.2 to -167.3 ps and its hold at FF from -0.9 to -1.7 ps in R16
(196 swaps), so the top adds cells on its routed database instead. The
stage reads the partition views of the tree stages (``CLOCKED_VIEWS``) and
runs at 3 threads (``goshenite_cor_9_eco_THREADS``).

16.1 Routed parasitics
----------------------

The stage first gives the suffix ``_net`` to every net named like a cell,
as the final stage does, and extracts the routed database again. The
tree's delay buffers (``clock_delay_N``) share their names with their
output nets, so the SPEF of the detailed route loses those nets
(STA-1652) and its report reads the partitions' clock pins early. That is
why the detailed route of R18 read -27.4 ps of hold at FF where the final
stage and sign-off read -2.0 ps.

Extraction drops the router's patches from the database. With the routed
database extracted in the ECO's own session, the router met 65,038
violations after a tenth of its first pass, against 14 without. The stage
therefore runs the extraction in a second OpenROAD session on the same
script (``ECO_EXTRACT`` set), which writes ``9_eco_before.spef`` and
exits, and reads that SPEF at both corners. A SPEF line that is not read
stops the stage. Setup at SS, hold at both corners and the slew limit are
taken from this SPEF, which gives the final stage's figures of R18
exactly.

16.2 Hold at the partition inputs
---------------------------------

Flat timing reads the paths into the partitions' inputs worse than the
top's run on the partition views. The flat check lists every partition
input with its worst hold at the partition's own pins
(``flat_inputs_fast.txt``, checks document, section 4). Against the top's
own hold on the same inputs of R18 (the lower of SS and FF, which is FF
on the sample lines), the difference is given in the following table.

====================================================== ==== ================
Partition inputs                                       Pins Flat worse by
====================================================== ==== ================
``smp_i``, ``smp_q``                                   128  -0.5 to 25.7 ps
``cfg_addr``, ``cfg_data``                             352  -7.2 to 24.4 ps
``rst_n``, ``frm_start``, ``smp_valid``, ``cfg_valid`` 32   -2.6 to 24.0 ps
``ro_credit``                                          8    6.3 to 23.3 ps
``scan_in``                                            32   -37.0 to 19.8 ps
====================================================== ==== ================

On the sample lines the difference is largest on ``u_rx0`` and ``u_rx4``
(up to 25.7 and 25.3 ps) and smallest on ``u_rx1``, ``u_rx2``, ``u_rx5``
and ``u_rx6`` (at most 16.1 ps). Every partition input whose hold at FF falls below
``eco_boundary_hold_margin`` (30 ps) is therefore given delay cells
between its net and the pin, placed at the pin. The margin covers the
largest difference, 25.7 ps, with 4.3 ps to spare. It holds for the
partition views and netlists of R13 only, and must be derived again from
the flat check whenever the partition or the top's tree changes.

Each input gets the smallest delay cell that covers its shortfall, or a
chain of them, by the hold that each cell gains at the pin, given in the
following table.

======================= ============== ============== ==========
Cell                    Delay at FF    Hold gained    Area
======================= ============== ============== ==========
``HB1xp67_ASAP7_75t_L`` 12 to 15 ps    8 ps           0.058 um2
``HB2xp67_ASAP7_75t_L`` 18 to 21 ps    15 ps          0.073 um2
``HB3xp67_ASAP7_75t_L`` 25 to 28 ps    23 ps          0.087 um2
``HB4xp67_ASAP7_75t_L`` 32 to 35 ps    30 ps          0.102 um2
======================= ============== ============== ==========

The delays are the kit's FF tables at 10 ps of input slew and 0.7 to
1.4 fF, as the sample lines present them. The hold gained is the least
that each cell gave on the 63 inputs of the first ECO of R18 (HB4 was not
used, and is given its delay less 3 ps). That ECO sized the cells by
their delays at 40 ps of slew (16 to 40 ps) and left 17 inputs short of
the margin (section 16.5). The same cells take
about 1.8 times as long at SS (``eco_slow_factor``), and an input whose
setup at SS is shorter than twice that is left without cells and listed.
The inputs, their slack and their cells are written to
``reports/eco_hold_pins.txt``, and their hold after the route to
``reports/eco_hold_pins_after.txt``. The other endpoints of the top are
not repaired here, since the flat check reads their hold as the top's run
does.

The top's own endpoints are mended too. R25's routed tree clocked spine
registers up to 131 ps after the loader's registers at FF, and on the
extracted parasitics 22 of the top's own endpoints missed hold (worst
-20.7 ps, ``u_spine.cfg_data_line[11]_reg/D``) and 406 had less than the
15 ps margin. Each endpoint under ``eco_skip_hold`` (5 ps) at FF or SS,
67 on R25, gets delay cells from the same table, sized to
``eco_hold_margin`` (15 ps) at FF, or at SS counted ``eco_slow_factor``
times less (``reports/eco_hold_inner.txt``, and the hold after the repair
in ``reports/eco_hold_inner_after.txt``). New cells keep two free sites on
each side, checked before the route (``flow/eco_access.tcl``): with one
site, R25's ECO route stopped on DRT-1231 at a flop's ``D`` pin.

Setup misses behind delay cells come first. R18's sign-off and R25's
global route both missed setup on ``m_axis_tready`` by about 6 ps through
two ``HB4xp67`` cells that the tree stage's hold repair had put on its
input, while its hold at FF kept 33 ps. The delay cells on the worst path
of each setup miss at SS are made one size smaller at a time, largest
first, while every endpoint that the cell drives keeps its hold at FF and
SS at ``eco_hold_margin`` (15 ps), or ``eco_boundary_hold_margin`` (30 ps)
at a partition pin, or at its figure before where that is lower; a step
that breaks this is undone (``relax_hold_cells`` in
``flow/hold_cells.tcl``, log ``reports/eco_relaxed_cells.txt``). A smaller
delay cell fits in the larger one's place. On R25's globally routed top
with 50 ps of setup uncertainty added to make the path miss by 9.0 ps, one
step (``hold3546``, HB4 to HB3) took it to +14.5 ps with 24.9 ps of hold
left at FF.

16.3 Slew
---------

Every net with a pin over its slew limit on the routed parasitics gets a
``BUFx4_ASAP7_75t_L`` halfway between its driver and its far loads (those
at least half the net's reach from the driver), which then drive from
the buffer. The nets are written to ``reports/eco_slew_nets.txt``.

On R18 the 22 pins over the limit at SS lie on 16 nets, each a single
wire of 85 to 230 um along the spine or from the south strip into a
partition, driven by a cell of low drive (``INVx1``, ``INVx2``,
``BUFx2``, ``BUFx3``, ``AO22x1``, ``AO221x1``, ``AOI22x1`` or a scan
flop's ``QN``). Six of them carry the scan pipeline into the partitions'
``scan_in`` pins, two are spine sample lines, and the others carry
configuration, chain and alignment data. The buffers that land over a
partition are moved by the legalizer into the spine or the south strip.

The stage takes no margin under the limit. A run that also took every net
within 5% of it found 46 nets on R18, among them the ``test_mode`` net to
all eight partitions (426 um, eight loads), and its halfway buffers left
6 pins over the limit after the route: 474 ps at one new buffer's input
and 393 ps at the ``test_mode`` pins of ``u_rx1`` and ``u_rx5``. Such
nets need a buffer for each group of loads, which the stage does not
place.

16.4 Placement and route
------------------------

Every cell that was there before is locked while the legalizer places the
new ones, each with one free site on either side. The wiring of every net
whose pins changed is destroyed, the global route is completed
incrementally, and the detailed router runs with the M7 strips along the
partitions' spine edges. The stage then extracts ``9_eco.spef``, writes
its reports and fails on any routing violation.

16.5 Results on R18
-------------------

The stage was run on a copy of R18's routed top (on partition R13),
followed by the final stage and the flat check at both corners. The
results are given in the following table. The top's own figures are
those of the final stage, the partition inputs those of the ECO's
extraction, and the flat figures those of the flat check on the final
netlists and SPEFs.

=================================== ===================== =====================
Figure                              R18                   After the ECO
=================================== ===================== =====================
Setup at SS (TNS)                   -4.9 ps (-9.2 ps)     -4.8 ps (-8.9 ps)
Hold at SS                          +24.2 ps              +23.5 ps
Hold at FF                          -2.0 ps               +0.8 ps
Partition inputs under 30 ps at FF  63                    0 (least 30.7 ps)
Pins over the slew limit at SS      22 (worst 388 ps)     0
Flat setup at SS (TNS)              -19.7 ps (-29.9 ps)   -3.4 ps (-6.0 ps)
Flat hold at SS                     +17.9 ps              +17.9 ps
Flat hold at FF (TNS)               -25.9 ps (-235.1 ps)  -3.2 ps (-23.9 ps)
Flat hold at the partition inputs   -25.9 ps              +5.6 ps
Cells, without fill                 23,921                24,001
Signal wire                         305,408 um            305,501 um
Router violations                   0                     0
=================================== ===================== =====================

The stage added 16 ``BUFx4`` and 64 delay cells (28 ``HB1``, 20 ``HB2``,
14 ``HB3`` and 2 ``HB4``, with one ``HB4`` and one ``HB1`` chained on
``u_rx4`` ``smp_i[1]``), which the legalizer moved by 37.5 um at most,
and 159 nets lost their wiring. It took 28.0 minutes at 3 threads: 5.8 minutes of pin access and 18 minutes of
routing, with violations falling from 902 after the first pass to 2 and
0, at a peak of 7.5 GB. The final stage then took 8.8 minutes at 3
threads.

Sign-off's slack and electrical groups (``--only slack,electrical``) on
the final database read setup -3.4 ps at SS on ``m_axis_tready`` (2 of
12,172 endpoints), hold +23.5 ps at SS and +0.8 ps at FF, and no pin over
a slew or capacitance limit. The worst slew at SS is 319.7 ps, at
``u_spine.g_rx[3].sample_line[60]_reg/D``, which the stage did not touch.
Both groups failed only on their pending rows for hold at FF and slew at
SS, under which nothing fails any longer.

The setup miss at SS is ``m_axis_tready`` into the output slots' read
select, which the stage leaves alone. At FF the flat check now misses only
inside the partitions, on one path in each of the eight copies
(``u_lanes.g_lane[14].u_lane.acc_q[10]_reg`` to ``sum_q[10]_reg``, -3.2 ps),
whose capture clock arrives 95 ps after its launch clock within the
partition. The top's ECO cannot reach it. The flat miss of 19.7 ps at SS
into ``u_rx3``'s chain head is gone (+57.7 ps). The ECO did not touch that
net, but the spine's ``place2340`` (``BUFx2``) now drives 35.4 fF instead
of 46.6 fF after the reroute around it, so the partition's first hold
buffer sees 174 ps of slew instead of 230 ps. That path stays sensitive to
the wiring of one weak driver.

A first run sized the delay cells by their Liberty delays at 40 ps of
slew and left 17 inputs between 23.0 and 29.96 ps of hold. ``u_rx4``
``smp_i[1]`` ended at +23.0 ps, which its flat difference of 23.9 ps
would have taken to about -0.9 ps in the flat check (not run on that
database). That run gave the hold gained in section 16.2. The branch
that passes a database without targets unchanged has not been run.

16.6 Slew rounds after the ECO
------------------------------

``make slew-goshenite_cor`` (``flow/eco_top_slew.tcl``, checkpoint
``9_slew.odb``) runs between the ECO and the final stage, which reads its
database. Each round is a session of its own. It reads the previous
round's routed database and extraction (the ECO's for the first round),
takes every net with a pin over 300 ps at SS or FF (the 320 ps limit less
a 20 ps margin for the change in wiring), splits it with the same halfway
buffer as section 16.3, places the new cells with two free sites on either
side (checked), routes them in sessions of their own
(``flow/eco_route_session.tcl``, restarted on DRT-1231), extracts, and
counts the pins over the limit again. A net whose far half holds more
than 24 loads gets a ``BUFx12_ASAP7_75t_L`` there instead: in R43's first
slew round the output slots' read select (``net3252``, 31.5 um, 82 loads)
gave 66 loads to a ``BUFx4``, which drove 62.3 fF at 214.9 ps of slew in
94.0 ps, and the top's setup at SS fell from +10.75 to -25.3 ps, on the
stream's outputs behind it. The master of each buffer is listed in
``reports/9_slew_rN_nets.txt``.

Each round also mends hold. The ECO gives delay cells only to endpoints
under 5 ps of hold (``eco_skip_hold``), and its detailed route redraws
the whole top: in R35 three endpoints at +5.2 to +5.6 ps at FF before the
ECO read -3.6 to -0.05 ps on its extraction, and the final top kept
-2.8 ps (``u_spine.cfg_data_line[21]_reg``, whose input wire lost 6.6 ps
when it was drawn again). A round gives every endpoint under zero at FF or
SS on its source extraction, other than a port, delay cells to its margin
with the ECO's table (section 16.2): 15 ps for the top's registers, 30 ps
for partition inputs, the SS shortfall counted 1.8 times less. The nets of
every new cell lose their wiring and are routed with the split nets. Its
targets and their hold after the round are listed in
``reports/9_slew_rN_hold.txt``. R36 ran the stage on R35's ECO database:
one round, 4 buffers and 3 delay cells (HB3), the three endpoints at
+35.8 to +64.6 ps, hold at FF from -3.56 to +2.13 ps and setup at SS
+11.9 ps.

The top's registers that capture from a partition output read their hold
about 10 ps worse in flat timing of both netlists (checks document,
section 4) than on the partition views: on R37's final top
``u_spine.chain_data[39]_reg`` read +5.5 ps at SS in the flow and -4.3 ps
flat, ``u_spine.chain_data[236]_reg`` +8.8 ps at FF and -1.1 ps flat, and
``scan_pipe_out[16]_reg`` +8.4 ps at SS and -2.2 ps flat, so the flat
check failed. Each round therefore also gives every top endpoint whose
hold path at FF or SS runs through a partition output, and whose hold is
under 20 ps, delay cells to 20 ps.

Each round also holds the registers' clock slew at TT to the
specification's 60 ps, which the ECO's sessions (SS and FF) do not load.
A session of its own at TT (``flow/eco_clock_slew.tcl``, as in the
partition's ECO, section 12.6) lists the clock nets with a register clock
pin over 55 ps; the partitions' clock pins in that list are left out, as
sign-off leaves them out of the registers' clock slew, since the tree
stage balanced their arrival. Each listed net gets a twin of its buffer on
the same input net, halfway to the centroid of its far loads, which the
twin then drives. On R35's final top one spine register stood 68 um from
its leaf buffer (``u_spine.g_rx[3].sample_line[29]_reg``, 66.5 ps at TT),
and sign-off's clock check failed on it.

Port paths are read as sign-off reads them. The flow's sessions load SS
and FF together, and the SDC then counts each port delay from the
register nearest the clock's mean arrival at both corners; sign-off
chooses that register at each corner alone. On R35's final top sign-off's
reference at SS arrived 12.4 ps later (late arrival) than the flow's, so
``m_axis_tready`` into ``u_out_fifo.slot_valid[0]_reg`` read +11.9 ps of
setup in the flow and -0.6 ps in sign-off. The path passes two delay cells
(HB4 and HB3, 158.6 ps at SS) from the tree stage's hold repair, while its
three endpoints kept 38 to 73 ps of hold at FF. Each round finds sign-off's
reference at SS and at FF (the register whose clock arrival, midway
between early and late, lies nearest the mean at that corner), corrects
the setup at SS of every path from a data input by the difference of the
two references' late arrivals, and lowers the corrected hold at FF by the
difference of their early arrivals where sign-off's is earlier. On the
worst path of each endpoint under 10 ps of corrected setup it makes the
delay cells one size smaller at a time, largest first, while every
endpoint that the cell drives keeps its corrected hold at 15 ps or at its
figure before where that is lower, and the cells' nets are routed again.
The choice and each step are listed in ``reports/9_slew_rN_port_cells.txt``.

R37 ran the stage so, without the partition-launched margin, on R35's
ECO database (8 threads): one round, 4 slew buffers, 3 delay cells for
hold, one twin clock buffer and one delay cell made smaller
(``hold3772``, HB4 to HB3). After it no pin was over 320 ps, no endpoint
under zero hold (worst +2.04 ps at FF), no register clock pin over 60 ps
at TT, and the worst port setup at SS as sign-off reads it was +21.2 ps
(-0.5 ps before); the flow's own setup at SS read +25.3 ps. The sign-off
command's timing and clock groups passed on its final top, and the flat
check failed on the partition-launched hold. R38 ran the stage with that
margin on the same database: one round, 51 delay cells (3 for misses, 48
for partition-launched endpoints under 20 ps), hold at SS +21.3 ps in the
flow; on its final top the sign-off command's timing and clock groups
pass (setup +21.2 ps, hold +2.04 ps) and so do both flat checks (crossing
hold +8.4 ps at FF and +11.9 ps at SS).

The partition inputs keep the ECO's boundary margin (30 ps at FF on the
views, section 16.2) in every round too: each input under it becomes a
hold target. The ECO lists its inputs before its own reroute. On R43's
ECO database ``u_rx7/smp_q[7]``, which the ECO had not listed, read
+29.9 ps, and a round without this margin took it to +18.4 ps on the
views with its own changes and -4.2 ps in flat timing of both netlists,
so the flat check failed; with the margin it took an ``HB1`` and read
+30.6 ps. The margin is tested before the round's changes, so a round can
still take hold from an input that it did not list.

Each round also gives SLVT twins to the cells on the worst path of every
endpoint under 10 ps of setup at SS (``vt_swap::setup``, section 12.1),
undoing a swap where the endpoint does not gain or where the worst hold at
FF falls below both zero and its figure before. A twin has the LVT cell's footprint and pins,
so nothing moves and no net is rerouted; the swaps are written to
``reports/9_slew_rN_vt_swaps.txt``. In R40 the top's ECO left the stream's
data outputs 4.6 ps short, behind the output slots' read select and an
ECO slew buffer driving 43 of its output muxes. The round swapped 24
cells (the muxes and output buffers of 17 endpoints) and ended at +10.7
ps of setup and +4.2 ps of hold at FF.

The rounds stop when no pin is over 320 ps, no endpoint misses hold and no
register clock pin is over 60 ps at TT. The stage fails when any is left
after three rounds, on a routing violation, or when setup or hold at
either corner falls below its figure before the round and below zero. Its first line of figures counts the
pins over the limit before the round and prints FAIL when there are any,
so each run shows the count failing on the unrepaired database.

The ECO's own count (section 16.3) reads the Liberty limits. The
partition's timing views of R29 and earlier gave their input pins none,
so the scan and test inputs of the partitions were not counted there, nor
by sign-off's electrical check, which reads the same views; on R25's ECO
they stood at up to 504 ps (``u_rx1/scan_in[1]``). Each of them drives
the partition's standard cells, so this stage sets the cells' 320 ps as
the limit of every pin with ``set_max_transition`` on the design. The
views now carry that limit on every input that drives a cell (section 14).

The top's ECO, these slew rounds and the partition's skew rounds route
in the same way, with the procedures of ``flow/eco_common.tcl``. The
placed database is saved as ``<stage>_placed``, and
``flow/eco_route_session.tcl`` routes it in a session of its own, started
again on DRT-1231 at most twice as in section 12.4. Each routed SPEF is
read at both corners by ``read_routed``, which stops the stage on any
line that is not read. The route files carry the checkpoint's name, so
the top's ECO writes ``logs/9_eco_detailed_route_N.log``,
``reports/9_eco_drc.rpt`` and ``reports/9_eco_freed_nets.txt``.

16.7 Input register clocks
--------------------------

Port delays count from the mean clock arrival of the top's registers
(section 4). The tree stage puts the registers that capture
``m_axis_tready`` at that mean and repairs their hold there, on placement
estimates, with a 15 ps margin. Routed, the strip clocked them about
20 ps before the mean at both SS and FF (run R30), so the two hold cells
on that input gave 17 to 30 ps more delay at FF than the margin asked,
and setup at SS lost 40 to 75 ps with them. The ECO therefore reads,
on the routed parasitics and before any repair, every register that
captures from a data input (``scan_en`` and ``test_mode`` aside, which
case analysis holds in sign-off) with less than 50 ps of setup at SS.
Each one that arrives before the mean gets the ``BUFx4`` delay buffers
that best meet the mean at every corner (``chain_length``, as in the tree
stage), but only as many as leave ``eco_hold_margin`` (15 ps) of hold at
FF on its data pin. The buffers are placed and routed with the ECO's
other cells. In R34 three registers (``read_slot`` and both
``slot_valid``) got one buffer each, and their inputs' setup at SS went
from -4.3 to +12.0 ps on the routed database before the ECO to +21.5 to
+39.9 ps after it.
