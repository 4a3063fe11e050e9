#!/usr/bin/python3
# ============================================================================
# conditions.py : sign-off bench runs with the bound condition checks
# ============================================================================

import argparse
import json
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

MODELS = [
    "rtl/sram/fakeram7_128x64.sv",
    "rtl/sram/fakeram7_256x32.sv",
    "tb/cells/ICGx2_ASAP7_75t_L.sv",
]

CHECKS = "checks/conditions.sv"

VERILATOR_FLAGS = [
    "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
    "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
]

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each fault is applied for one cycle, 50 cycles into the first cancellation
# of the partition named here, and must be caught by the check whose message
# is given.
PARTITION = {"cor_rx": "dut", "goshenite_cor": "dut.u_rx3"}
BAD_RUN = {"cor_rx": "+test=frames +case=rx_single", "goshenite_cor": "+test=overrun +case=top_basic"}
FAULTS = {
    "scan_en":   ("scan_en = 1'b1;", "scan_en high in functional operation"),
    "frm_start": ("force {rx}.frm_start = 1'b1;", "frm_start while sts_busy is high"),
    "start":     ("force {rx}.frame_start = 1'b1;", "frame start with the canceller running"),
    "bin":       ("force {rx}.bin_valid = 1'b1;", "bin between the last bin of a frame and the next frame start"),
}
LEVEL_FAULTS = {"cor_rx": ["scan_en", "start", "bin"], "goshenite_cor": ["scan_en", "frm_start", "start", "bin"]}


def fail(level, reason):
    print(f"conditions {level}: {reason} FAIL")
    sys.exit(1)


def broken_bench(level, source, target):
    """Copy of the bench with every fault of the level behind +bad=NAME."""
    rx = PARTITION[level]
    cases = "\n".join(f'        "{name}": {FAULTS[name][0].format(rx=rx)}' for name in LEVEL_FAULTS[level])
    releases = "\n".join(f"      release {rx}.{net};" for net in ("frm_start", "frame_start", "bin_valid")
                         if any(net + " " in FAULTS[name][0] for name in LEVEL_FAULTS[level]))
    block = f"""
  string bad_name = "";

  initial begin
    void'($value$plusargs("bad=%s", bad_name));
    if (bad_name != "") begin
      wait ({rx}.u_back.u_canceller.cancelling === 1'b1);
      repeat (50) @(posedge clk);
      @(negedge clk);
      $display("BAD INPUT %s at %0t", bad_name, $realtime);
      case (bad_name)
{cases}
        default: $display("BENCH FAIL unknown bad input %s", bad_name);
      endcase
      @(negedge clk);
      scan_en = 1'b0;
{releases}
    end
  end

"""
    text = source.read_text()
    end = text.rfind("endmodule")
    target.write_text(text[:end] + block + text[end:])


# ----------------------------------------------------------------------------
# Build and runs
# ----------------------------------------------------------------------------
def build(level, sources, bench_top, out, jobs, timeout):
    command = ["verilator"] + VERILATOR_FLAGS + ["--top-module", bench_top, "--Mdir", str(out / "obj"),
                                                 "-o", "bench", "-j", str(jobs)] + sources
    log = out / "build.log"
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        fail(level, "verilator not found")
    except subprocess.TimeoutExpired:
        fail(level, f"build ran past {timeout} s, see {log}")
    if result.returncode != 0:
        fail(level, f"build exited with {result.returncode}, see {log}")
    return out / "obj" / "bench"


def run(executable, plusargs, log, timeout):
    command = [str(executable), "+verilator+seed+1"] + plusargs
    try:
        with open(log, "w") as handle:
            subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return "time-out"
    text = log.read_text()
    failures = [line for line in text.splitlines() if "BENCH FAIL" in line or line.startswith("%Error")]
    if failures:
        return failures[0]
    if "BENCH PASS" not in text:
        return "no BENCH PASS"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(PARTITION))
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--bad", action="store_true", help="run the level's bad inputs instead")
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    level = args.level
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    description = json.loads((ROOT / "designs" / f"{level}.json").read_text())
    bench = description["bench"]
    period = description["clocks"][0]["period_ns"]
    bench_files = [ROOT / name for name in bench["files"]]
    binds = ROOT / "checks" / f"conditions_{level}.sv"

    if args.bad:
        copies = []
        for source in bench_files:
            copy = out / source.name
            if source.name == f"{bench['top']}.sv":
                broken_bench(level, source, copy)
            else:
                copy.write_text(source.read_text())
            copies.append(copy)
        bench_files = copies
    sources = [str(ROOT / name) for name in description["files"] + MODELS + [CHECKS]]
    sources += [str(path) for path in bench_files] + [str(binds)]
    missing = [name for name in sources if not Path(name).exists()]
    if missing:
        fail(level, f"missing sources {' '.join(missing)}")

    executable = build(level, sources, bench["top"], out, args.jobs, args.timeout)

    if args.bad:
        entries = [(name, BAD_RUN[level].split() + [f"+bad={name}"]) for name in LEVEL_FAULTS[level]]
    else:
        entries = [(entry, entry.split()) for entry in bench["plusargs"]]
    logs = [out / ("run_" + name.replace(" ", "").replace("+", "_").strip("_") + ".log") for name, _ in entries]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda item: run(executable, item[0][1] + [f"+period_ns={period}"], item[1],
                                                 args.timeout), zip(entries, logs)))

    if args.bad:
        caught = 0
        for (name, _), result in zip(entries, results):
            expected = FAULTS[name][1]
            hit = result is not None and expected in result
            caught += hit
            print(f"conditions {level} bad {name}: {result or 'run passed'}")
        # A bad input fails the check only when its own check fired.
        verdict = "FAIL" if caught == len(entries) else "PASS"
        print(f"conditions {level}: {caught} of {len(entries)} bad inputs caught by their own check {verdict}")
        sys.exit(1 if verdict == "FAIL" else 0)

    passed = 0
    for (name, _), result in zip(entries, results):
        if result is None:
            passed += 1
        else:
            print(f"conditions {level} {name}: {result}")
    verdict = "PASS" if passed == len(entries) else "FAIL"
    print(f"conditions {level}: {passed} of {len(entries)} bench runs pass with the bound checks {verdict}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
