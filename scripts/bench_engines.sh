#!/bin/bash
# Testbench runs at another engine count
set -euo pipefail
cd "$(dirname "$0")/.."

engines=${1:-3}
out=${BENCH_OUT:-build/bench-engines$engines}
jobs=${JOBS:-4}
runs=${BENCH_RUNS:-workload mixed same_station fill_truncate malformed precoder sequencer registers reset_core reset_reg lifetime random}
cases=${REUSE_CASES:-slot_reuse}
invalidate_cases=${INVALIDATE_CASES:-wait_start header_pause round_start}
mkdir -p "$out"

# Sign-off benches cannot override a parameter, so the top's default is changed in a copy.
echo "bench-engines: top level with ENGINES = $engines in $out/bfm.v"
sed "s/^\(    parameter ENGINES = \)2$/\1$engines/" rtl/bfm.v > "$out/bfm.v"
grep -q "^    parameter ENGINES = $engines$" "$out/bfm.v"
rtl=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if f != "rtl/bfm.v"))')

# build the benches with the clock gate checker bound in
for top in bfm_tb bfm_reuse_tb bfm_invalidate_tb; do
    echo "bench-engines: building $top"
    verilator --binary --timing -Wno-fatal --build-jobs "$jobs" --top-module "$top" -Mdir "$out/$top" \
        "tb/$top.sv" tb/bfm_gate_check.sv $rtl "$out/bfm.v" tb/models/*.v > "$out/$top.build.log" 2>&1
done

# run each one and judge it the way the sign-off tool does
failed=0
judge() {
    local name=$1 log=$2
    if grep -q "out of reset, $engines engines" "$log" && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log" \
        && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ]; then
        echo "bench-engines: $name PASS"
    else
        echo "bench-engines: $name FAIL, see $log"
        failed=1
    fi
}

for run in $runs; do
    "$out/bfm_tb/Vbfm_tb" "+test=$run" +period_ns=0.941 > "$out/$run.log" 2>&1 || true
    judge "test=$run" "$out/$run.log"
done

for case in $cases; do
    "$out/bfm_reuse_tb/Vbfm_reuse_tb" "+case=$case" +period_ns=0.941 > "$out/reuse_$case.log" 2>&1 || true
    judge "case=$case" "$out/reuse_$case.log"
done

for case in $invalidate_cases; do
    "$out/bfm_invalidate_tb/Vbfm_invalidate_tb" "+case=$case" +period_ns=0.941 > "$out/invalidate_$case.log" 2>&1 || true
    judge "invalidate case=$case" "$out/invalidate_$case.log"
done

grep -h "^FIGURE" "$out/workload.log" 2>/dev/null || true
if [ "$failed" -ne 0 ]; then
    echo "bench-engines: FAIL at $engines engines"
    exit 1
fi
echo "bench-engines: PASS at $engines engines"
