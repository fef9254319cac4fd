#!/bin/bash
# Scan shift simulation
set -euo pipefail
cd "$(dirname "$0")/.."

design=${1:-build/flow/final.odb}
chains=${2:-build/flow/scan_chains.txt}
out=${SCAN_SIM_DIR:-build/scan}
libs=build/flow/lib
mkdir -p "$out"

for file in "$design" "$chains"; do
    if [[ ! -s $file ]]; then
        echo "SCAN FAIL missing input $file"
        exit 1
    fi
done
echo "scan: design $design"
echo "scan: chain record $chains"

# Netlist from the database, without physical cells
case $design in
    *.odb)
        netlist=$out/final.v
        echo "scan: writing $netlist"
        ODB=$design NETLIST=$netlist openroad -no_init -no_splash -exit /dev/stdin > "$out/write_verilog.log" 2>&1 <<'TCL' || { cat "$out/write_verilog.log"; exit 1; }
read_db $::env(ODB)
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST)
TCL
        ;;
    *.v)
        netlist=$design
        ;;
    *)
        echo "SCAN FAIL $design is neither a database nor a netlist"
        exit 1
        ;;
esac

# Combinational cell models from the Liberty functions
echo "scan: cell models from $libs"
liberty=()
for vt in LVT RVT SLVT; do
    liberty+=("$libs"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_TT_nldm_2*.lib)
done
yosys -q -p "read_liberty -ignore_miss_func ${liberty[*]}; write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1 \
    || { cat "$out/cells.log"; exit 1; }

# Chain lengths from the stitching record
plusargs=()
while read -r index clock length first last; do
    [[ $index == \#* ]] && continue
    plusargs+=("+length$index=$length")
    echo "scan: chain $index on $clock, $length flops"
done < "$chains"
if [[ ${#plusargs[@]} -ne 8 ]]; then
    echo "SCAN FAIL $chains records ${#plusargs[@]} chains, expected 8"
    exit 1
fi

echo "scan: compiling with Icarus"
iverilog -g2012 -o "$out/scan.vvp" -s scan_shift_tb \
    tests/scan/scan_shift_tb.v tests/scan/sequential_cells.v tests/scan/macro_stubs.v \
    "$out/cells.v" "$netlist"

echo "scan: running"
vvp -n "$out/scan.vvp" "${plusargs[@]}" | tee "$out/scan.log"
grep -q "^SCAN PASS" "$out/scan.log"
