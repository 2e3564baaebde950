#!/usr/bin/env bash
# Four-state reset check in Icarus
set -euo pipefail
cd "$(dirname "$0")/.."

# Read the RTL list from the design description
out=${OUT:-build/checks/reset_xcheck}
mkdir -p "$out"

files=$(/usr/bin/python3 -c 'import json; print(" ".join(json.load(open("designs/edp_slice.json"))["files"]))')
# Write the kit's cell models for Icarus
# The cell models drive the timing checks' delayed inputs from the ports, so
# that the clock gate passes edges once its timing checks are gone.
verilog=$FLOW_HOME/platforms/asap7/verilog
/usr/bin/python3 tests/scan/cell_models.py "$verilog/stdcell" "$out/cells.v"

# Copy the SRAM model without its specify block and with plain writes
# The kit's model ORs each write into the old word, which keeps a word unknown
# for ever once an unknown address has cleared the array before reset.
sed -e '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' \
    -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
    "$verilog/fakeram_256x128.v" > "$out/fakeram_256x128.v"
grep -q "mem\[addr_in\] <= wd_in;" "$out/fakeram_256x128.v" || {
    echo "reset_xcheck: FAIL, the SRAM model's write was not found"
    exit 1
}

echo "reset_xcheck: compiling the RTL with the kit's clock gate and SRAM models"
iverilog -g2012 -o "$out/xcheck.vvp" -s edp_reset_xcheck_tb \
    tests/reset/edp_reset_xcheck_tb.sv $files \
    "$out/cells.v" "$out/fakeram_256x128.v" > "$out/compile.log" 2>&1 || {
    cat "$out/compile.log"
    echo "reset_xcheck: FAIL, the compile failed"
    exit 1
}
echo "reset_xcheck: simulating"
vvp -n "$out/xcheck.vvp" | tee "$out/run.log" | grep XCHECK
grep -q "^XCHECK PASS" "$out/run.log" || {
    echo "reset_xcheck: FAIL"
    exit 1
}
echo "reset_xcheck: pass"
