#!/bin/bash
# ============================================================================
# cancel_latency.sh : canceller latency monitor on the partition bench
# ============================================================================

set -u
out=$1
shift
verilator=${VERILATOR:-verilator}

rm -rf "$out"
mkdir -p "$out"

if ! "$verilator" --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
     --top-module cor_rx_tb -j 2 --Mdir "$out/obj" -o bench "$@" tb/cor_rx_tb.sv checks/cancel_latency.sv \
     > "$out/build.log" 2>&1; then
  echo "cancel_latency: build failed, see $out/build.log FAIL"
  exit 1
fi

# Workload for many steps, rx_last_bin for a peak at the last bin written
status=0
for run in "+test=workload" "+test=frames +case=rx_last_bin"; do
  log="$out/$(echo "$run" | tr -d '+' | tr ' =' '__').log"
  "$out/obj/bench" $run +period_ns=1.0 > "$log" 2>&1
  name="cancel_latency $run:"
  if grep -q "^cancel_latency: .*FAIL$" "$log"; then
    grep -h "^cancel_latency: .*FAIL$" "$log" | head -1 | sed "s|^cancel_latency:|$name|"
    status=1
  elif ! grep -q "^BENCH PASS" "$log"; then
    echo "$name the bench did not pass, see $log FAIL"
    status=1
  elif ! grep -q "^cancel_latency: .* PASS$" "$log"; then
    echo "$name no result line in $log FAIL"
    status=1
  else
    grep -h "^cancel_latency: .* PASS$" "$log" | sed "s|^cancel_latency:|$name|"
  fi
done
exit $status
