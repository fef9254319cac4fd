#!/bin/bash
# Workload access counts
set -euo pipefail
cd "$(dirname "$0")/.."

out=${ACCESS_DIR:-build/access}
test=${TEST:-workload}
period=${PERIOD_NS:-0.941}
mkdir -p "$out"

fail() {
    echo "ACCESS FAIL $*"
    exit 1
}

# check the design, bench and model sources
sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null) \
    || fail "cannot read design.json"
for file in $sources tb/bfm_tb.sv tb/models/*.v scripts/workload_access.sv; do
    [[ -s $file ]] || fail "missing input $file"
done

# Keep the bench out of the trace. Verilator 5.046 stops with an internal error in
# V3Localize when it traces the bench's tasks.
cat > "$out/trace.vlt" <<'VLT'
`verilator_config
tracing_off -file "tb/bfm_tb.sv"
VLT

echo "access: building the bench with the counters in $out"
verilator --cc --main --exe --build --timing --trace -fno-inline -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
    --timescale 1ns/1ps --x-initial unique --x-assign unique --top-module bfm_tb \
    -Mdir "$out/obj" -j 4 -o bench \
    "$out/trace.vlt" tb/models/*.v $sources tb/bfm_tb.sv scripts/workload_access.sv > "$out/build.log" 2>&1 \
    || { tail -20 "$out/build.log"; fail "build, see $out/build.log"; }

echo "access: running test=$test at $period ns"
dump=()
if [[ -n ${VCD:-} ]]; then
    dump=("+vcd=$VCD")
fi
"$out/obj/bench" +test="$test" +period_ns="$period" "${dump[@]}" > "$out/run.log" 2>&1 \
    || { tail -20 "$out/run.log"; fail "run, see $out/run.log"; }
grep -q "^BENCH PASS" "$out/run.log" || fail "the bench did not pass, see $out/run.log"

grep "^ACCESS " "$out/run.log" | tee "$out/counts.txt"
echo "access: counts in $out/counts.txt"
