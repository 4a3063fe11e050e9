.. ============================================================================
.. r19_partition_outline.rst : partition at the 52% outline, new trees
.. ============================================================================

=========================================================
R19 Partition at the 52% outline with planned trees
=========================================================

The partition was rebuilt from its unchanged synthesis at the outline that
the specified 52% utilization gives on R10's routed cells, 347.544 x
105.3 um (36,596 um2, against 356.562 um and 37,546 um2 before). Two trees
were planned anew for this run. The scan enable, which placement's repair
had left as chains of up to 20 buffers with one leaf of 30 ``SE`` pins
over 320 ps at FF (R13), is now built before the clock tree from where its
sinks are (``flow/scan_en_tree.tcl``). The clock tree keeps the tree
builder's trunk and then balances the register arrivals with delay chains
at the highest tree cell whose whole subtree is early, and each SRAM gets
a branch of its own tuned to its lead (``flow/cts.tcl``). The partition's
stages ran through make at 8 threads.

.. code-block:: text

   cor_rx floorplan  util 49.0%  56,308 cells
   cor_rx gplace     wns +127.3 ps  util 49.6%  20.1 min
   cor_rx place      wns +129.1 ps  util 49.6%  56,899 cells
   cor_rx cts        wns +17.2 ps  hold ss +16.5  ff +7.6 ps  util 51.6%  63,145 cells
                     latency 469.0 ps  spread 27.5 ps  9.8 min
   cor_rx groute     wns +8.2 ps  hold ss +24.6  ff +6.1 ps  overflow 0  721,182 um
                     before repair -17.0 ps, hold ff -1.3 ps  util 51.7%  4.6 min

Scan enable
-----------

The 9,433 scan enable sinks (the flops' and clock gates' ``SE`` pins) are
cut into clusters of at most 20 within 30 um by halving along the longer
side, each driven by a ``BUFx6f`` at its centroid. Two levels of
``BUFx12f`` branches of at most 8 loads within 60 um follow, and the
branches hang on a trunk of six buffers running west from the port, one
for every 50 um of width. On the placed database the worst scan enable
slew was 103 ps (trunk input) against the 320 ps limit. The first version
of the trunk moved each buffer's output onto the next buffer's input net,
which left every earlier window's branches undriven, and the constraint
check after the tree stopped the stage on 8,235 unconstrained ``SE``
endpoints. A second stop came from the script's root buffer taking the
name of the flow's repository root (STA-0340 on the constraints' path).
Both were mended before this run's tree stage.

Clock tree
----------

The tree builder left the gated subtrees from 383 to 496 ps against 441
to 482 ps for the ungated registers in R13, while each subtree spread
less than 40 ps in itself. The balancing rounds after the tree read, on
placement estimates:

.. code-block:: text

   register arrivals: spread 130.8 ps at SS and 75.0 ps at FF
   round 0: 153 delay cells added, spread 39.5 ps at SS and 28.1 ps at FF
   round 2:  80 delay cells added, spread 28.7 ps at SS and 30.1 ps at FF
   with the SRAM branches: spread 32.2 ps at SS and 30.2 ps at FF
   SRAM leads, round 3: within -8.6 to +9.8 ps of the 40 ps target

The register skew budget of the specification (section 9) is now 43 ps at
SS and 27 ps at FF, and the clock tree check holds the routed partition to
it.

Routing and ECO
---------------

.. code-block:: text

   cor_rx droute     0 violations  611,724 um  46.8 min
                     one extraction for both corners: wns +23.3 ps  hold ss +18.9  ff -0.1 ps
   cor_rx eco        21 endpoints under 6 ps of hold: 21 delay cells, each at its pin
                     1 buffer for the far half of net4570 (54 loads, 340 ps at SS)
                     25 cells added, 50 nets rerouted, 0 violations, 31.7 min
                     extracted: wns +23.3 ps  hold ss +20.9  ff +5.2 ps
   cor_rx final      extraction by corner: wns +23.3 ps  hold ss +20.9  ff +5.2 ps
                     63,367 cells  util 51.7%  0 antenna nets

The routed database missed hold at FF by 0.1 ps and had 15 pins over the
slew limit, 14 of them on one net of a placement buffer (``place4570``,
``BUFx10``) to 54 loads. The ECO stage now mends only the endpoints under
6 ps of hold at FF or SS, the margin by which flat timing at the top reads
hold inside the partition worse, each with a delay cell at its own pin,
and runs the detailed route in sessions of its own with a check that
every new cell keeps two free sites on each side. A first ECO left the 14
slew pins, since ``repair_design`` did not buffer that net on the routed
parasitics. Each net still over the limit now gets a buffer for its far
half (``flow/eco_slew.tcl``, shared with the top's ECO), and the second ECO
left none. DRT-1231, which had stopped the routed ECO of R11 and R13 on a
scan flop's ``SE`` pin of a ``scan_en`` repair net, did not occur: that
net no longer exists.

Checks
------

.. code-block:: text

   utilization: 51.7% of the core (cells, taps and macros), limit 52.0% PASS
   withdrawn_macro: 0 instances of the 256x64 SRAM PASS
   channels: 25 macros, 0 misses of row SRAMs flush with the core edge PASS
   SCAN PASS 4 chains, 4742 cycles (9,356 flops, final database)
   clock_tree: core_clk insertion 480.3 to 527.2 ps, skew SS 46.9 ps (budget 43),
               skew FF 39.8 ps (budget 27), SRAM lead 19.7 to 73.2 ps,
               3 SRAMs outside the lead band FAIL

The routed tree reads 10 to 15 ps more skew than its estimate (32.2 and
30.2 ps) and misses the budget at both corners, against 149.5 and 89.5 ps
in R13. Three SRAM leads lie outside the band (up to 73.2 ps). The clock
tree row stays in the pending list with these figures.

Sign-off runs
-------------

The full sign-off run (``signoff run signoff/cor_rx.toml -j 10 --record``,
09:59 to 10:29) passed every check but one:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed (77 of 385 windows)
   PASS  lvs, gatesim, equiv, rtl, crossings, routing, grid, ir, power, mutants ...
   FAIL  clocks       8 of 10 items passed
         fail slew/func/TT: 64.579 ps (at most 60), u_unload.bin_i[5]_reg/CLK; 11 of 9356 pins over
   SIGNOFF FAIL cor_rx (not signed off): 27 passed; failed: clocks
   figures: setup_slack_ns=0.023303 hold_slack_ns=0.005244 power_mw=122.46
   ir_drop_pct=0.33 clock_latency_ns=0.470 clock_skew_ns=0.044 clock_slew_ps=64.58
   die_area_um2=36596 utilisation_pct=51.66

The 11 pins hang on one leaf of the gated bin clock of ``u_unload``
(``clknet_2_1__leaf_u_unload.bin_clk``, a ``BUFx12`` to 14 registers).
The flow loads only SS and FF, so neither the tree nor any repair saw the
typical corner's 60 ps limit. The row is now in the pending list, and
mending it needs the tree or the ECO to time TT as well. The clocks group
alone on the same database with the row in place (``--only clocks``, its
own ``--out``, 10:29 to 10:43) reads it as open:

.. code-block:: text

   OPEN  clocks       8 of 10 items passed
   SIGNOFF PARTIAL cor_rx (not signed off): 0 passed; open: clocks

============================ ================= =================
Figure                       R13               R19
============================ ================= =================
Die                          356.562 x 105.3   347.544 x 105.3
Utilization, routed          50.7%             51.7%
Setup at SS (sign-off)       +16.0 ps          +23.3 ps
Hold at FF (sign-off)        -3.2 ps           +5.2 ps
SE slew at FF                329 ps (7 pins)   under 320 ps
Register skew SS / FF        149.5 / 89.5 ps   46.9 / 39.8 ps
SRAMs outside 40 +- 20 ps    10                3
Clock slew at TT             under 60 ps       64.6 ps (11 pins)
Cells, routed                63,626            63,367
Sign-off                     OPEN, 27 pass     FAIL, 27 pass (clocks)
============================ ================= =================
