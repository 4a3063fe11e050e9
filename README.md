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

The routed partition of release 1.4 (run R43, drawn from its hold pass before
filling): 24 SRAMs in two rows along the north and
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

## Release

**Release 1.4 is commit aea37a9, and its release run is R43** (`make -k
-j3 signoff SIGNOFF_FLAGS=--record`, then `make handoff`, in a clean
clone of main that held release 1.3's release build, with the
specification lock beside it; make reran the partition from its skew
rounds on and the top from its floorplan on; run record "R43 Release run
for release 1.4"). It meets the partition's register clock skew budget
of specification 9 again: 37.6 ps at SS and 25.3 ps at FF against 43 and
27 ps (`make check-clock-tree`; release 1.3: 45.3 and 30.0 ps). The skew
rounds now keep the window's top where the tree put it (or, at a corner
whose earliest register lies above the floor, at that register plus the
budget less the margin), measure each
chain of the earlier rounds from its driver's output to the output of the
cell it drives, and replace a chain that passes the top where that lowers
the worse of the two misses (flow document, section 12.7). The top's
slew rounds now split a net whose far half holds over 24 loads with a
`BUFx12` and hold the partition inputs to the ECO's 30 ps boundary margin
of hold (section 16.6). The partition `cor_rx` is signed off: **SIGNOFF PASS**, 28 checks, with the
specification lock compared. The top `goshenite_cor` reads **SIGNOFF OPEN**:
28 checks pass with the lock compared, and its ir check is the only open
item, in a `tool:` row of `signoff/pending`, so the block is not signed
off. The sign-off command's ir check takes each partition's whole load
from one node per supply pin (9.56% on VDD and 7.70% on VSS against 2%),
and the project's own solve of the same grid with the load spread over
the pins stands in (0.97% and 1.42%, `make check-ir-map`). Every own
check and the hand-off's model check pass on R43's final databases and
views.

Release 1.4 changes no RTL and no SDC. Release 1.3's three RTL mends are
these. A code write to the running frame's set
is dropped only until every partition's cancellation has ended
(`TABLE_LOCK`), no longer until the last packet has left. The output
slots' ring pointers take only the synchronized reset, so an `rst_n`
assertion inside a setup window can no longer present a word out of
order. The fabric holds `OVERRUNS` at 0 from a core reset until the link
is back, so a read never returns a count that never was. Each has a test
that fails on release 1.2's RTL (`code_reload` in the sign-off bench,
`reset_slots` and `reset_overruns` in `make check-skewed-sampling`).

Releases are given in the following table.

| Release | Commit | Release run | Change |
|---|---|---|---|
| 1.4 | aea37a9 | R43 | partition register skew 37.6 and 25.3 ps, within its budget again (skew rounds hold the window's top and measure and replace their chains); the top's slew rounds split heavily loaded nets with a `BUFx12` and keep 30 ps of hold at the partition inputs (top setup +29.9 ps) |
| 1.3 | b7062fe | R40 | code writes dropped only while `TABLE_LOCK` holds, output slot pointers on the synchronized reset, `OVERRUNS` held at 0 across a core reset; SRAM hold checked at 55 ps in both modes and in the flat check; SLVT swaps for setup in the top's slew round (top setup +10.8 ps); partition register skew 45.3 and 30.0 ps, over its budget |
| 1.2 | 61bef2a | R39 | every register keeps an RTL name; partition skew rounds with a setup floor (setup +3.9 to +10.4 ps, skew 36.3 and 24.8 ps); the top's tree meets the partitions' stated mean arrival, its ECO clocks input registers towards it and its slew rounds mend hold, clock slew at TT and port paths as sign-off reads them (top setup +0.7 to +21.2 ps); true clock tree paths and input slew limits in the models, a hand-off SDC per mode and corner, and the models' corner order checked |
| 1.1 | 99e7d22 | R29 | partition skew rounds and hold pass (register skew 37.4 and 24.4 ps at SS and FF, SRAM leads in band); the top's core a row below its north edge, so no supply shape stands beyond the die |
| 1.0 | 244f77d | R27 | first release: partition signed off, top open only on ir; partition register skew 76.0 and 45.7 ps, over its budget |

## Targets and results

The targets of the specification are compared with the measured results of
release 1.4's release run, R43, in the following table. Flow figures are
the flow's own timing with extracted parasitics, sign-off figures are the
sign-off command's.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.000 ns, slack not negative | partition +14.5 ps at SS (sign-off, extracted, 5% derates), met in `func` and `shift` | R43 |
| Hold at FF | slack not negative | partition +6.0 ps at FF and +10.1 ps at SS (sign-off), in `func` and `shift` | R43 |
| SRAM setup and hold | 50 ps, 55 ps with the derate | checked at 55 ps in both modes and in the flat check; worst SRAM input +6.5 ps of hold at FF (hand-off SDC session) | R43 |
| Top, setup and hold | not negative | setup +29.9 ps at SS, hold +1.4 ps at FF, every setup and hold item met in `func` and `shift` at SS, TT and FF (sign-off, 30 of 30); the hand-off SDC read alone gives the same figures | R43 |
| Fabric clock | 2.500 ns | met at every corner in sign-off | R43 |
| Throughput | at most 8 cycles per sample | 7.9995 (partition), 7.9999 (top), with each packet at one word per cycle | R43 (sign-off bench) |
| Partition cells, planned | about 25,000 | 56,308 at synthesis, 56,899 placed, 63,662 final (before fill) | R43 |
| Top's own cells, planned | about 12,000 | 17,727 at synthesis, 18,610 placed, 24,618 final (before fill) | R43 |
| Cells in all, as placed | about 212,000 | 473,802 (8 x 56,899 + 18,610) | R43 |
| SRAM macros | 25 per partition, 200 in all | 25 per partition, 200 | R43 |
| `fakeram_256x64` instances | none | none (synthesis asserts it; own check on the final partition and both netlists) | R43 |
| SLVT share | at most 32% of cells | 0.0% (3 of 63,662 cells) in the partition, 0.03% (8 of 24,618) in the top | R43 |
| Partition utilization, routed | 52% | 51.7% (cells, taps and macros over the core) at 347.544 x 105.3 um | R43 |
| Die area | partition at most 36,600 um2, top at most 321,000 um2 | partition 36,596 um2, top 320,921 um2 (707.076 x 453.87 um), both goals met in sign-off | R43 |
| Scan | 4 chains per partition, 1 per top clock | 4 x 2,339 flops per partition, 2,341 at the top with the two pipeline flops; flush SCAN PASS on the final partition (4 chains, 9,356 flops, 4,742 cycles) and on the final top (34 chains, 80,648 flops, 10,140 cycles) | R43 |
| Power | none given | partition 122.5 mW on the workload, most of it the SRAMs' Liberty power (an estimate); top 987.4 mW | R43 (sign-off) |
| IR drop | partition 1%, top 2% | partition 0.33% (2.28 mV, sign-off); top: sign-off's analysis 9.56% on VDD and 7.70% on VSS (a `tool:` row), the project's solve with the load spread 0.97% and 1.42% | R43 |
| DRC, LVS | pass | partition drc pass (0 violations on 77 of 385 windows), LVS pass (traced: the kit has no LVS deck); top drc pass (0 violations on 654 of 3,266 windows, sampled), LVS pass (traced) | R43 |
| Clock skew and SRAM leads (own check) | 43 ps at SS, 27 ps at FF; leads 40 +- 20 ps | 37.6 ps at SS, 25.3 ps at FF; leads 29.5 to 50.4 ps over 25 SRAMs (in band) | R43 |
| Registers' clock slew at TT | 60 ps | partition 48.5 ps, top 55.4 ps (sign-off) | R43 |
| Own checks | pass | all pass on the final databases: four-state reset simulation at both levels, bench conditions, mutant proofs and canceller latency, skewed sampling runs, clock tree, utilization, SLVT share, no 256x64, channels at both levels, flat timing of the top with all eight partitions (SS: setup +14.0 ps, hold +7.6 ps; FF: setup +199.5 ps, hold +1.4 ps, across the partition boundary +6.3 ps), scan flush of both levels, IR map of the top; each fails on its bad input (`make checks-bad-inputs`) | R43 |
| Hand-off views | models in corner order | both levels' timing models pass the corner check (`make handoff`) | R43 |
| Mutants caught, partition | 26 of 30, 14 of 20 | 30 of 30, 19 of 20; the survivor (101) and one of the two set aside (110) are proved to change no valid range token and no enabled macro's write strobe (`make check-mutant-proofs`, testbench document, section 4.1) | R43 (sign-off) |
| Mutants caught, top | 26 of 30, 14 of 20 | 30 of 30, 18 of 20; the two control survivors in the partitions' cancellers change a register only in cycles whose value nothing uses (testbench document, section 4.3) | R43 (sign-off) |
| Coverage, lines and branches | 90% | partition 97.1% and 92.6%, top 96.2% and 91.1% | R43 (sign-off) |

![Final top goshenite_cor](runs/images/goshenite_cor_route.png)

The final top of release 1.4 (run R43, drawn from its slew round before
filling): eight partitions (dark blue), the
spine between the columns, and the south strip with the interface logic
and its port registers at the spine's foot.

**RTL freeze.** The RTL is frozen at commit ed16593 (release 1.3). The freeze was first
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

The RTL was frozen again at 3efa301 after those changes, and release 1.3
changes the top's RTL once more at ed16593, for three faults against the
Goshenite-COR interface specification (sections 1.2, 3.2, 3.4 and 3.6).
They are rebuilt from synthesis on as well, and the partition's RTL is
still unchanged:

| Change | Reason |
|---|---|
| The table loader drops a code write to the running frame's set while `table_lock` holds (`cor_table_loader`), not while any partition is busy | code writes made after `TABLE_LOCK` fell were dropped until the last packet had left, without bound under back-pressure |
| The output slots' ring pointers take only the synchronized reset, and the pin clears the two valid bits alone (`cor_out_fifo`) | a pointer that took an `rst_n` assertion one edge before a valid bit presented the younger slot's word |
| The fabric holds `OVERRUNS` at 0 from `core_down` until the link is back, with one more stage on the Gray bits than on the link request (`cor_status_sync`) | a core reset clears several Gray bits at one edge, and a read could decode a count that was never held |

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
(`checks/conditions.py`, testbench document, section 4.3), runs the top
bench's runs with skewed sampling on the RTL (`make check-skewed-sampling`),
builds `cor_rx` through global placement with its scan chains,
holds it to the floorplan and scan targets with `flow/check_floorplan.tcl`,
and runs `signoff run --early` on the placed partition and on the top's
synthesized netlist. `.ci/run` installs what it uses and calls it. A clean
clone of commit e4cbf3a (release 1.4's documents on aea37a9) passed in
13.5 minutes with an empty `HOME` on an idle machine; aea37a9 itself
passed in 34 minutes, run at the lowest priority beside the top's
sign-off run of R43.

## Sign-off and own checks

`make signoff` builds both levels from the checkout to GDS, runs the
sign-off command on each (partition first, since the top's `levels` check
reads its run) and then the project's own checks (`doc/checks.rst`): the
four-state reset simulation, the canceller's read to write-back latency,
the top bench's runs with skewed sampling,
clock skew and SRAM leads, routed utilization,
SLVT share, the absence of `fakeram_256x64`, channel widths, flat timing of
the top with all eight partitions, the scan flush through every chain
of both final databases, and the IR map of the final top
(`make check-ir-map`, which needs ngspice). It takes hours: in R40,
from an empty build folder, the partition took 2 h to its final database
and views (17:11 to 19:10), its sign-off run 19 minutes at 8 jobs beside
the top's build, the top 1 h 31 min from synthesis to its final database
(19:14 to 20:45, with one rerun of its slew round) and its sign-off 1 h 32 min
at 8 jobs (drc alone 82 minutes). The partition's final stage starts from its hold pass after
the skew rounds (from its ECO stage up to release 1.0), the top's from its
slew rounds. `make -k -j3 signoff` builds the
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
included, until no pin is over 320 ps, and give SLVT twins to the cells
on the worst path of each endpoint under 10 ps of setup at SS. `make -k
signoff` runs the rest after a miss.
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
final netlist, SPEF by corner and an SDC for each mode and corner, from the final
databases or from the folders named by `HANDOFF_FROM_cor_rx` and
`HANDOFF_FROM_goshenite_cor`. Each SDC is then read alone in OpenSTA on
those views at every corner, and `timing.txt` beside them gives each mode's
worst setup and hold slack by corner. Each level's three timing models are
checked for the corner order (`check-models-<design>`). Two documents in
`doc/` go with them, the Goshenite-COR integration notes and the
Goshenite-COR pin order. The pin order is generated by `make pin-order` from the final DEFs, at present
those of R26 and R24.
