#!/usr/bin/env bash
# Four-state reset check in Icarus
set -euo pipefail
cd "$(dirname "$0")/.."

# Read the RTL list from the design description
out=${OUT:-build/checks/reset_xcheck}
mkdir -p "$out"
files=$(/usr/bin/python3 -c 'import json; print(" ".join(json.load(open("designs/edp_slice.json"))["files"]))')
# Copy the kit's models without their specify blocks, which Icarus cannot parse
verilog=$FLOW_HOME/platforms/asap7/verilog
for model in stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v fakeram_256x128.v; do
    sed '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' "$verilog/$model" > "$out/$(basename "$model")"
done

echo "reset_xcheck: compiling the RTL with the kit's clock gate and SRAM models"
iverilog -g2012 -o "$out/xcheck.vvp" -s edp_reset_xcheck_tb \
    tests/reset/edp_reset_xcheck_tb.sv $files \
    "$out/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$out/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    "$out/fakeram_256x128.v" > "$out/compile.log" 2>&1 || {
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
