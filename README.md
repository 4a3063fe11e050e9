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

![Placed partition cor_rx](runs/images/cor_rx_place.png)

The placed partition (run R06): 24 SRAMs (dark blue) in two rows along the north and
south edges, the code SRAM and the ports at the east end facing the spine,
the lanes (orange) and the Doppler, plane and canceller logic in the band between the rows. Flip-flops are coloured by unit, other cells are grey.

**Status: not signed off.** The RTL, benches, model, constraints and the
flow through detailed placement of both levels are in place, and the
partition has its clock tree and global route (run R08: hold +7.2 ps at FF,
no overflow) and its detailed route (no violation, setup +58.2 ps at SS and
hold -5.0 ps at FF on extracted parasitics). The hold ECO, the top's tree
and routing, GDS and the full
sign-off run are the next stage; until then
every sign-off check beyond function, mutants, constraints and placement is
open, and no `signoff/pending` list exists yet because no full run has been
made. The project's own checks that the sign-off command does not make are
not written yet: the scan shift simulation through every chain (the chains
are not stitched), the four-state simulation after reset, flat timing of the
top with all eight partitions, and the routed utilization, channel width and
SLVT share checks on a routed database. Scan flops are not in the flow yet.

The cell counts are far above the plan's estimates (partition 56,278 against
about 25,000, top 16,834 against about 12,000): the Doppler multiplier, the
power squares, the canceller and the inverters on the scan-ready flops'
QN outputs cost more than planned. The partition outline was grown from the
plan's 311 x 91 um to 356.562 x 105.3 um, and the block to 725.112 x 453.87
um, keeping 1.6 to 1.

## Targets and results

The targets of the specification are compared with the measured results in
the following table. Each figure names the run that gave it (the run table
under runs/ lists the runs).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.000 ns | setup +184.0 ps placed in `func` (+13.3 ps with `scan_en` paths timed too; +160.3 ps with scan flops swapped in a scratch run), ideal clock, 5% derate | R06 |
| Fabric clock | 2.500 ns | placed with the top, +17.2 ps worst over both clocks (partition views from the placed partition, an estimate) | R07 |
| Throughput | at most 8 cycles per sample | 7.9995 (partition), 7.9999 (top) | bench workload |
| Partition cells, planned | about 25,000 | 56,278 at synthesis, 56,417 placed | R06 |
| Top's own cells, planned | about 12,000 | 16,834 at synthesis | R07 |
| SRAM macros | 25 per partition, 200 in all | 25 per partition, 200 | R06, R07 |
| `fakeram_256x64` instances | none | none (synthesis asserts it) | R06, R07 |
| SLVT share | at most 32% of cells | 0.0% placed | R06 |
| Partition utilization | 52% routed | 46.0% placed | R06 |
| Macro area per partition | rebanked | 9,018.8 um2 (old banking 8,778.0 um2) | memory map, from LEF sizes |
| Mutants caught, partition | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | mut_rx_nokeep |
| Mutants caught, top | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 (output FIFO simulated as written) | mut_top_long |
| Hold at FF | not negative | -5.0 ps routed, partition (extracted, flow's own timing) | R08 |
| Partition utilization, routed | 52% | 48% | R08 |
| IR drop, DRC, LVS | pass | not run yet | |

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, design review, memory map, flow |
| `rtl/` | SystemVerilog: `partition/`, `top/`, `sram/` (wrappers and SRAM models), `common/` |
| `tb/` | the two self-checking testbenches |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated test cases (written by `make cases`) |
| `constraints/` | SDC by design and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and per-design settings |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | design descriptions for the sign-off command |
| `runs/` | run table, run records, layout pictures |

## Tools

The project needs the installed `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD, Verilator, GNU make and Python 3 with
NumPy (`/usr/bin/python3`, which `.ci/run` provides), and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`. `make kit` copies the kit's views
that the flow reads to `build/kit/`, without any `fakeram_256x64` view.

## Test command

```
make ci
```

`make ci` runs the model's self-checks and confirms that the generated cases
are current, runs `signoff run --only lock,design,bench,mutants` on both
levels, builds `cor_rx` through global placement, holds it to the floorplan
targets with `flow/check_floorplan.tcl`, and runs `signoff run --early` on
the placed partition and on the top's synthesized netlist. `.ci/run` installs
what it uses and calls it.

Other targets: `make place-cor_rx`, `make place-goshenite_cor`,
`make cases`, `make lint`.
