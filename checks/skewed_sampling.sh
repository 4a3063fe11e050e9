#!/bin/bash
# ============================================================================
# skewed_sampling.sh : top bench runs with one-edge skews on the RTL
# ============================================================================

set -u
out=$1
shift
verilator=${VERILATOR:-verilator}

rm -rf "$out"
mkdir -p "$out"

if ! "$verilator" --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
     -Wno-TIMESCALEMOD -Wno-ZERODLY -DSKEWED_SAMPLING --top-module goshenite_cor_tb -j 2 --Mdir "$out/obj" -o bench \
     "$@" tb/goshenite_cor_tb.sv > "$out/build.log" 2>&1; then
  echo "skewed_sampling: build failed, see $out/build.log FAIL"
  exit 1
fi

# The code reload run of the sign-off list rides along, so that a bad
# input shows all three faults of this group.
status=0
for run in "+test=reset_slots +case=top_basic" "+test=reset_overruns +case=top_basic" \
           "+test=code_reload +case=top_code_swap"; do
  log="$out/$(echo "$run" | tr -d '+' | tr ' =' '__').log"
  "$out/obj/bench" $run +period_ns=1.0 > "$log" 2>&1
  name="skewed_sampling $run:"
  if grep -q "BENCH FAIL" "$log"; then
    echo "$name $(grep -h -m1 "BENCH FAIL" "$log") FAIL"
    status=1
  elif ! grep -q "^BENCH PASS" "$log"; then
    echo "$name no BENCH PASS in $log FAIL"
    status=1
  else
    echo "$name PASS"
  fi
done
exit $status
