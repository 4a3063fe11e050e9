<!-- ======================================================================= -->
<!-- README.md : Goshenite-COR implementation repository                     -->
<!-- ======================================================================= -->

# Goshenite-COR

Goshenite-COR is the correlator of a phase-coded MIMO radar with 4
transmitters and 8 receivers, implemented in ASAP7 at 1.0 GHz. Each
receiver's partition, `cor_rx`, correlates one complex 8-bit sample every
eighth cycle against the four transmitters' 1,024-chip codes on 48 lanes
(96 range bins per transmitter), sums each code period into four Doppler
hypotheses, removes the strongest targets' sidelobes between frames and
sends the frame out. The top, `goshenite_cor`, holds eight copies of the
partition, an AHB-Lite register and table interface on a 400 MHz fabric
clock, the frame sequencer, sample alignment and a 128-bit AXI4-Stream
output. Every partition holds 25 SRAM macros of the new release (24
`fakeram7_128x64` and one `fakeram7_256x32`), 200 in all, and no
`fakeram_256x64`.

![Routed partition cor_rx](runs/images/cor_rx_route.png)

The routed partition (run R24, the same database as release 1.0's R27): 24 SRAMs in two rows along the north and
south edges, the code SRAM and the ports at the east end facing the spine,
and the logic in the band between the rows. Flip-flops are coloured by unit
as in the following table, and every other cell is grey.

| Colour | Unit |
|---|---|
| dark blue | SRAM macros |
| amber | correlation lanes (`u_lanes`) |
| magenta | lane unload (`u_unload`) |
| green | code generator (`u_code_gen`) |
| brown | sample buffer (`u_sample_buf`) |
| light blue | Doppler (`u_back.u_doppler`) |
| teal | Doppler planes (`u_back.u_planes`) |
| purple | power and peak (`u_back.u_power`) |
| crimson | canceller (`u_back.u_canceller`) |
| coral | the rest of the back end (`u_back`) |

**Release 1.1 is commit 99e7d22. Its release run, R29 (`make -k -j3
signoff SIGNOFF_FLAGS=--record` in a clean clone with no build folder, run
record "R29 Release run for release 1.1"), built both levels with the
partition's skew rounds and the top's lowered core: the partition reads
SIGNOFF PASS (29 checks, the lock compared; setup +3.9 ps at SS, hold
+5.8 ps at FF); the top reads SIGNOFF OPEN with its ir check the only
open item, in a `tool:` row (setup +0.7 ps at SS, hold +5.6 ps at FF,
drc 0 violations on 654 of 3,266 windows, 320,921 um2); every own check
passes, the clock tree check included (register skew 37.4 ps at SS and
24.4 ps at FF, every SRAM lead in its band), with both scan flushes and
the IR map (0.97% and 1.42% with the load spread). The top's setup margin
is small and its cause unread (run record). The targets table below
still gives release 1.0's figures (R27) where R29 does not replace them
in this paragraph.**

**Release 1.0 is commit 244f77d. Its figures come from its release run,
R27: the partition `cor_rx` is signed off; the top `goshenite_cor` reads
SIGNOFF OPEN, with its ir check the only open item, in a `tool:` row.**
R27 is `make -k -j3 signoff SIGNOFF_FLAGS=--record` in a clean clone with
no build folder, begun on commit 62d9e98 and brought to 244f77d, whose
one change (to the scan flush's build) changes no stage's inputs. It
rebuilt both levels to the same final databases as runs R24 and R26 (equal
SHA-256 sums), and both levels' sign-off runs and own checks were made at
244f77d. The partition's sign-off run reads **SIGNOFF PASS** (28 checks,
the lock compared; setup +23.0 ps at SS, hold +2.5 ps at FF). The top's
reads **SIGNOFF OPEN** (28 checks pass, drc on 654 of 3,266 windows, 0 violations, LVS traced, setup
+11.9 ps at SS, hold +3.9 ps at FF, 320,921 um2 within the die goal), with
only the ir check open. The sign-off command's ir check takes each
partition's whole load from one node per supply pin (9.56% on VDD and
7.72% on VSS against 2%), and the project's own solve of the same grid with
each partition's load spread over its pins stands in: 0.97% on VDD and 1.43% on VSS
(`make ir-map-goshenite_cor`). Of the own checks, every one passes on R27's
databases except the partition's clock tree check: register skew 76.0 ps
at SS and 45.7 ps at FF against the specification's budget of 43 and
27 ps, and 3 of 25 SRAM clock leads outside 40 +- 20 ps, which three
different attempts (R13, R19, R22) have not closed (`signoff/pending`).
Both scan flushes pass. `make handoff` in R27 wrote the hand-off views,
the same as R26's but for the time stamps in the GDS and SPEF headers.

After the release commit, main adds skew rounds on the routed partition
and a hold pass after them (run R28, flow document, section 12.7), which
bring the partition's register skew to 37.4 ps at SS and 24.4 ps at FF
with every SRAM lead in its band: the clock tree check passes on R28's
final partition, and so does the partition's sign-off (SIGNOFF PASS,
setup +3.9 ps, hold +5.8 ps). Main also ends the top's core a row below
its north edge, so that no supply shape of the top reaches beyond the die
(integration notes, open item 5). Both change the views, and both come with
release 1.1 (R29), whose final top has no supply shape or pin outside the die.

## Targets and results

The targets of the specification are compared with the measured results in
the following table. Each figure names the run that gave it (the run table
under runs/ lists the runs). The figures are those of release 1.0's
release run, R27, whose final databases are those of R24 (partition) and
R26 (top) bit for bit, where they were first measured; a row that names
another source says so. Flow figures are the flow's own timing with
extracted parasitics, sign-off figures are the sign-off command's.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.000 ns, slack not negative | +23.0 ps at SS (sign-off, extracted, 5% derates), met in `func` and `shift` | R27 |
| Hold at FF | slack not negative | +2.5 ps at FF (sign-off), +20.9 ps at SS (flow, extracted), in `func` and `shift` | R27 |
| Top, setup and hold | not negative | setup +11.9 ps at SS, hold +3.9 ps at FF in the full sign-off run, every setup and hold item met in `func` and `shift` at SS, TT and FF | R27 |
| Fabric clock | 2.500 ns | met at every corner in sign-off | R27 |
| Throughput | at most 8 cycles per sample | 7.9995 (partition), 7.9999 (top), the same on the synthesized and final netlists, with each packet at one word per cycle | R27 (bench and gate-level runs of its sign-off) |
| Partition cells, planned | about 25,000 | 56,308 at synthesis, 56,899 placed, 63,385 routed | R27 |
| Top's own cells, planned | about 12,000 | 17,783 at synthesis, 18,666 placed, 24,288 final (before fill; ceiling 24,000 judged on the synthesized netlist) | R27 |
| Cells in all, as placed | about 212,000 | 473,858 (8 x 56,899 + 18,666) | R27 |
| SRAM macros | 25 per partition, 200 in all | 25 per partition, 200 | R27 |
| `fakeram_256x64` instances | none | none (synthesis asserts it; own check on the routed partition) | R27 |
| SLVT share | at most 32% of cells | 0.01% (7 of 63,385 cells) in the partition, 0.05% (12 of 24,288) in the final top | R27 |
| Partition utilization, routed | 52% | 51.7% (cells, taps and macros over the core) at 347.544 x 105.3 um, 36,596 um2 against the goal of 36,600 | R27 |
| Die area | partition at most 36,600 um2, top at most 321,000 um2 | partition 36,596 um2 (347.544 x 105.3 um), top 320,921 um2 (707.076 x 453.87 um), both goals met in sign-off | R27 |
| Scan | 4 chains per partition, 1 per top clock | 4 x 2,339 flops per partition, 2,341 at the top with the two pipeline flops; top chains 32 (core_clk, 5,039) and 33 (fab_clk, 690); flush SCAN PASS on the final partition (4 chains, 9,356 flops, 4,742 cycles) and on the final top (34 chains, 80,641 flops, 10,142 cycles) | R11, R27 |
| Power | none given | partition 122.5 mW on the workload, most of it the SRAMs' Liberty power (an estimate); top 987.1 mW, each partition at its own run's figure | R27 |
| IR drop | partition 1%, top 2% | partition 0.33% (2.28 mV, sign-off); top: sign-off's analysis, with each partition's 122.5 mW taken from one node per M6 pin, 9.56% on VDD and 7.72% on VSS (a `tool:` row), the project's solve of the same grid with the load spread over the pins 0.97% and 1.43% (`make ir-map-goshenite_cor`) | R27 |
| DRC, LVS | pass | partition drc pass (0 violations, 258 rules), LVS pass (traced: the kit has no LVS deck); top drc pass (0 violations in 654 of 3,266 windows, sampled), LVS pass (traced), detailed router 0 violations | R27 |
| Own checks | pass | all pass on the final databases except the partition's clock tree: four-state reset simulation at both levels, bench conditions, mutant proofs and canceller latency, utilization (51.7%), SLVT share, no 256x64, channels at both levels, flat timing of the top with all eight partitions at both corners (SS: setup +11.9 ps, hold +11.6 ps; FF: setup +187.4 ps, hold +2.5 ps), scan flush of both levels, the IR map of the top (0.97% and 1.43% with the load spread); clock tree fails: register skew 76.0 ps at SS and 45.7 ps at FF against 43 and 27 ps, 3 SRAM leads outside 40 +- 20 ps (R19: 46.9 and 39.8 ps; R13: 149.5 ps, 10 outside) | R27 |
| Mutants caught, partition | 26 of 30, 14 of 20 | 30 of 30, 19 of 20; the survivor (101) and one of the two set aside (110) are proved to change no valid range token and no enabled macro's write strobe (`make check-mutant-proofs`, testbench document, section 4.1) | R27 (sign-off), make ci |
| Mutants caught, top | 26 of 30, 14 of 20 | 30 of 30, 18 of 20; the two control survivors in the partitions' cancellers change a register only in cycles whose value nothing uses, so no run at the top's ports shows them; the three conditions their reasons rest on are checked in every top bench run (testbench document, section 4.3) | R27 (sign-off), make ci |
| Coverage, lines and branches | 90% | partition 97.1% and 92.6%, top 96.1% and 90.9% | R27 (sign-off), make ci |
| Macro area per partition | rebanked | 9,018.8 um2 (old banking 8,778.0 um2) | memory map, from LEF sizes |

![Final top goshenite_cor](runs/images/goshenite_cor_route.png)

The final top of R26 (the same database as release 1.0's R27) before filling: eight partitions (dark blue), the
spine between the columns, and the south strip with the interface logic
and its port registers at the spine's foot.

**RTL freeze.** The RTL is frozen at commit 3efa301. The freeze was first
declared at the commit that records run R11, after the last changes that
answered the second design review (sidelobe read-modify-write, sidelobe
writes kept until the cancellation, `CFG_VALID` cleared by either reset, no
frame sync in the first 63 cycles after a core reset) and reset
`m_axis_tlast`. Run R16 then showed three faults of the top that no flow
setting could mend, and the RTL was changed after the freeze at the top
only (the partition's RTL is unchanged). Each change is in the RTL and is
rebuilt by make from synthesis on, so none of them is an ECO in this
project's sense (a script on the frozen database with its RTL patch under
`eco/`):

| Change | Reason (run R16) |
|---|---|
| `TABLE_LOCK` registered in the core domain (`table_lock_q`) ahead of its synchronizer | the crossing check found the synchronizer sampling logic of two core flops (`u_sequencer.start_unseen_reg` among them) |
| The output register made two slots in a ring (`cor_out_fifo`), a slot loaded only when it is empty, which registered state decides | `m_axis_tready` reached the 128 data enables of the output register, and 121 of the 142 setup misses at SS were those registers (worst -30.2 ps) |
| A pipeline flop at the top at each end of every partition scan chain (`scan_pipe_in`, `scan_pipe_out`), so the partition chains at the top are two flops longer (2,341) | the scan ports' wires of up to 450 um between the south pins and the upper partition rows missed setup by up to 190.4 ps at SS (`scan_in[31]` to `u_rx7/scan_in[3]`) and output setup by 84 ps |

The cell counts are far above the plan's estimates (partition 56,308 at
synthesis and 63,385 routed, against about 25,000; top 17,783 at
synthesis and 24,043 after global route in R25, against about 12,000):
the Doppler multiplier, the power squares, the canceller, the scan flops
and the hold buffers of the scan links cost more than planned. The
partition is 347.544 x 105.3 um (runs R19 to R24, 51.7% routed), the
outline that 52% gives, and the block at that width is 707.076 x
453.87 um (run R25).

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, design review, memory map, flow, own checks |
| `rtl/` | SystemVerilog: `partition/`, `top/`, `sram/` (wrappers and SRAM models), `common/` |
| `tb/` | the two self-checking testbenches, the scan flush (`tb/scan/`) and cell models |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated test cases (written by `make cases`) |
| `constraints/` | SDC by design and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and per-design settings |
| `checks/` | the project's own checks beside sign-off |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | design descriptions for the sign-off command |
| `runs/` | run table, run records, layout pictures |

## Tools

The project needs the installed `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD and OpenSTA (`sta`), Verilator, Icarus
Verilog, KLayout's Python module (`$PYTHON_EXE`, for the GDS), ngspice
(the top's IR map), GNU make and
Python 3 with NumPy (`/usr/bin/python3`, which `.ci/run` provides), and the
ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`. `make kit` copies
the kit's views that the flow reads to `build/kit/`, without any
`fakeram_256x64` view.

## Test command

```
make ci
```

`make ci` runs the model's self-checks and confirms that the generated cases
are current, runs `signoff run --only lock,design,bench,coverage,mutants` on
both levels, each followed by the bench runs with the bound condition checks
(`checks/conditions.py`, testbench document, section 4.3), builds `cor_rx` through global placement with its scan chains,
holds it to the floorplan and scan targets with `flow/check_floorplan.tcl`,
and runs `signoff run --early` on the placed partition and on the top's
synthesized netlist. `.ci/run` installs what it uses and calls it. A clean
clone took 24.8 minutes with an empty `HOME` (commit 0e7bcf5, with the
top's sign-off drc of R27 running beside it).

## Sign-off and own checks

`make signoff` builds both levels from the checkout to GDS, runs the
sign-off command on each (partition first, since the top's `levels` check
reads its run) and then the project's own checks (`doc/checks.rst`): the
four-state reset simulation, the canceller's read to write-back latency,
clock skew and SRAM leads, routed utilization,
SLVT share, the absence of `fakeram_256x64`, channel widths, flat timing of
the top with all eight partitions, the scan flush through every chain
of both final databases, and the IR map of the final top
(`make check-ir-map`, which needs ngspice). It takes hours: the top's sign-off run of R26
took 2 h 20 min at 10 jobs, most of it drc, and the partition's 28 min;
in R27, at 8 jobs beside another build, the top's took 2 h 48 min (drc
alone 2 h 46 min). The IR map of the top took about 55 minutes in R27
and 7.5 minutes in R29 (on another machine), and was run apart from
`make signoff` up to R29. The partition's final stage starts
from its hold pass after the skew rounds (from its ECO stage up to release
1.0), the top's from its slew rounds. `make -k -j3 signoff` builds the
partition with the checks that read only sources beside it, runs the
partition's sign-off beside the top's build, and the layout and flat
checks and the scan flushes once both final databases stand (R27, from an
empty build folder: both levels in 3 h 46 min).
`SIGNOFF_THREADS` sets the sign-off command's jobs, and
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. The
partition's mends only the endpoints under 6 ps of hold and the nets over
the slew limit, with a few cells and an incremental route in sessions of
its own (`ECO_ROUTE=0` keeps the threshold swaps alone), and passes the
routed database unchanged when nothing fails. The top's
(`flow/eco_top.tcl`) keeps 30 ps of hold at FF at every partition input
and buffers the nets over the slew limit, and the top's slew rounds
(`flow/eco_top_slew.tcl`, `make slew-goshenite_cor`) then split again, on
the routed database, every net with a pin over 300 ps, partition inputs
included, until no pin is over 320 ps. `make -k signoff` runs the rest after a miss.
The sign-off command is the
project's sign-off, and only its SIGNOFF PASS counts: no own check repeats
one of its checks. Its ir check cannot serve the top and stands open in
a `tool:` row of `signoff/pending`, and `make check-ir-map`
(`make ir-map-goshenite_cor` on the final top) stands in, solving the top's grid with each
partition's load spread over its M6 pins.

Other targets: `make place-D`, `make droute-D`, `make final-D`, `make gds-D`
(D is `cor_rx` or `goshenite_cor`), `make abstract-cor_rx`, `make checks`,
`make scan-check-D`, `make cases`, `make lint`, and `make latency-throughput`,
which runs both benches on the RTL and on the synthesized and final
netlists of each level (run record "Latency and throughput on the rebanked
RTL and netlists").

`make handoff` writes the views of both levels for chip integration into
`build/handoff/<design>/`: GDS, LEF abstract, Liberty at SS, TT and FF, the
final netlist, SPEF by corner and the SDC of each mode, from the final
databases or from the folders named by `HANDOFF_FROM_cor_rx` and
`HANDOFF_FROM_goshenite_cor`. Each SDC is then read alone in OpenSTA on
those views at every corner, and `timing.txt` beside them gives each mode's
worst setup and hold slack by corner. Each level's three timing models are
checked for the corner order (`check-models-<design>`). Two documents in
`doc/` go with them, the Goshenite-COR integration notes and the
Goshenite-COR pin order. The pin order is generated by `make pin-order` from the final DEFs, at present
those of R26 and R24.
