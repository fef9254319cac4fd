#!/bin/bash
# Four-state reset check in Icarus
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/xcheck
mkdir -p "$out"

echo "xcheck: compiling the RTL with Icarus"
iverilog -g2012 -o "$out/xcheck.vvp" -s bfm_xcheck_tb \
    tests/xcheck/bfm_xcheck_tb.v tb/models/*.v \
    $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

echo "xcheck: running"
vvp -n "$out/xcheck.vvp" | tee "$out/xcheck.log"
grep -q "^XCHECK PASS" "$out/xcheck.log"
