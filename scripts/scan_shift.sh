#!/usr/bin/env bash
# Scan shift simulation of the stitched tile in Icarus
set -euo pipefail
cd "$(dirname "$0")/.."

database=${DATABASE:-build/edp_tile/3_stitch.odb}
chains=${CHAINS:-build/edp_tile/3_stitch_chains.tsv}
out=${OUT:-build/checks/scan_shift}
mkdir -p "$out"

# Stop on a missing input, which is a failure and not a pass
fail() {
    echo "scan_shift: $1"
    echo "SCAN FAIL"
    exit 1
}
[ -f "$database" ] || fail "no stitched database $database"
[ -f "$chains" ] || fail "no chain record $chains"
started=$(date +%s)

# Write the stitched netlist without the tap cells, which have no model
echo "scan_shift: writing the netlist of $database"
cat > "$out/write_netlist.tcl" <<EOF
read_db $database
write_verilog -remove_cells {TAPCELL*} $out/edp_tile.v
EOF
openroad -exit -no_init "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 ||
    fail "write_verilog failed, see $out/write_netlist.log"

# Read the chain lengths, and check that every scan flop is on a chain
plusargs=()
total=0
chain=0
while IFS=$'\t' read -r name clock input output length flops; do
    echo "scan_shift: chain $chain from $input to $output on $clock, $length flops"
    plusargs+=("+length$chain=$length")
    total=$((total + length))
    chain=$((chain + 1))
done < "$chains"
[ "$chain" -eq 5 ] || fail "$chains lists $chain chains, not 5"
flops=$(grep -c '^ *SDFH' "$out/edp_tile.v" || true)
[ "$flops" -eq "$total" ] || fail "the netlist has $flops scan flops, the chains $total"

# Copy the kit's cell and SRAM models into build, without their timing checks
echo "scan_shift: preparing the cell models"
verilog=$FLOW_HOME/platforms/asap7/verilog
/usr/bin/python3 tests/scan/cell_models.py "$verilog/stdcell" "$out/cells.v"
sed '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' "$verilog/fakeram_256x128.v" > "$out/fakeram_256x128.v"

# Compile and simulate
echo "scan_shift: compiling"
iverilog -g2012 -o "$out/scan.vvp" -s edp_tile_scan_tb \
    tests/scan/edp_tile_scan_tb.sv "$out/edp_tile.v" "$out/cells.v" "$out/fakeram_256x128.v" \
    > "$out/compile.log" 2>&1 || {
    tail -n 20 "$out/compile.log"
    fail "the compile failed"
}
echo "scan_shift: simulating"
# Keep the SRAM model's warnings about unknown addresses out of the progress.
vvp -n "$out/scan.vvp" "${plusargs[@]}" > "$out/run.log" 2>&1 || true
grep '^scan' "$out/run.log" || true
echo "scan_shift: $(( $(date +%s) - started )) s in all, log in $out/run.log"
verdict=$(grep -E '^SCAN (PASS|FAIL)$' "$out/run.log" | tail -n 1 || true)
[ "$verdict" = "SCAN PASS" ] || fail "no pass from the simulation"
echo "$verdict"
