#!/usr/bin/env bash
# ============================================================================
# scan_flush.sh : trace, build and run the scan flush of a netlist
# ============================================================================
# Usage: scan_flush.sh TOP OUT CELL_MODELS NETLIST [NETLIST...] [-- SIMULATION_MODELS...]
set -euo pipefail

top=$1
out=$2
cells=$3
shift 3
netlists=()
while [[ $# -gt 0 && $1 != -- ]]; do
  netlists+=("$1")
  shift
done
[[ $# -gt 0 ]] && shift
models=("$@")

here=$(dirname "$0")
verilator=${VERILATOR:-verilator}
python=${PYTHON:-python3}
threads=${THREADS:-4}

# Verilator's own make builds with --build-jobs alone. Run from make -k -j,
# it took the caller's flags: the hierarchical block's library was archived
# before all of its objects were built, and the top's link failed on
# Vcor_rx's missing symbols (the top's flush in a make -k -j3 signoff).
unset MAKEFLAGS MFLAGS MAKELEVEL

for file in "$cells" "${netlists[@]}" "${models[@]}"; do
  [[ -f $file ]] || { echo "scan_flush: $file does not exist"; exit 1; }
done
mkdir -p "$out"

# Chain table and design instance
"$python" "$here/scan_chains.py" --top "$top" --netlist "${netlists[@]}" \
  --chains "$out/scan_chains.svh" --dut "$out/scan_dut.svh" | tee "$out/trace.log"

# Hardened blocks
# Each further netlist is a block, built once as a hierarchical block. Built
# flat, the top with eight partitions did not finish in 17 minutes.
hierarchy=()
if [[ ${#netlists[@]} -gt 1 ]]; then
  printf '`verilator_config\n' > "$out/blocks.vlt"
  for netlist in "${netlists[@]:1}"; do
    printf 'hier_block -module "%s"\n' "$(basename "$netlist" .v)" >> "$out/blocks.vlt"
  done
  hierarchy=(--hierarchical "$out/blocks.vlt")
fi

# Build
# Gated clocks and the kit's models raise lint warnings that do not bear on
# the shift, so none of them stops the build.
"$verilator" --binary --timing -O1 --build-jobs "$threads" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Wno-fatal -Wno-lint -Wno-style \
  "${hierarchy[@]}" --top-module scan_flush_tb --Mdir "$out/obj" -I"$out" \
  "$here/scan_flush_tb.sv" "${netlists[@]}" "$cells" "${models[@]}" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "scan_flush: build failed"; exit 1; }

# Run
timeout 1800 "$out/obj/Vscan_flush_tb" | tee "$out/flush.log"
grep -q "^SCAN PASS" "$out/flush.log"
