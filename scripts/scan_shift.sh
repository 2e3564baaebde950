#!/usr/bin/env bash
# Scan shift simulation of a routed netlist
set -euo pipefail
cd "$(dirname "$0")/.."

# Stop on anything missing or unread, which is a failure and not a pass
fail() {
    echo "scan_shift: $1"
    echo "SCAN FAIL"
    exit 1
}

# Select the level and its inputs
# LEVEL is tile or top, and any input may be named in the environment. With
# DATABASE set, the netlist is first written from that database, as for a
# planted fault. The top reads the tile's netlist for its four instances.
# The top runs in Verilator by default, because Icarus gave no verdict on it
# within 12 minutes, while the tile runs in Icarus, which keeps unknowns.
level=${LEVEL:-tile}
case $level in
tile)
    design=edp_tile
    clk_chains=4
    simulator=${SIMULATOR:-icarus}
    ;;
top)
    design=edp_slice
    clk_chains=8
    simulator=${SIMULATOR:-verilator}
    ;;
*)
    fail "LEVEL is $level, not tile or top"
    ;;
esac
netlist=${NETLIST:-build/$design/6_final.v}
# The chains are put in order by clock leaf in the clock tree stage.
default_chains=build/$design/4_cts_chains.tsv
chains=${CHAINS:-$default_chains}
tile_netlist=${TILE_NETLIST:-build/edp_tile/6_final.v}
database=${DATABASE:-}
out=${OUT:-build/checks/scan_shift/$level}
mkdir -p "$out"
[ "$simulator" = icarus ] || [ "$simulator" = verilator ] || fail "SIMULATOR is $simulator, not icarus or verilator"

# Check the tools
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
tools=(/usr/bin/python3 stdbuf timeout)
if [ "$simulator" = icarus ]; then
    tools+=(iverilog vvp)
else
    tools+=(verilator)
fi
if [ -n "${DATABASE:-}" ]; then
    tools+=(openroad)
fi
for tool in "${tools[@]}"; do
    command -v "$tool" > /dev/null || fail "no $tool on this machine"
done
started=$(date +%s)
stage_started=$started

# Report the time of a stage
lap() {
    local now
    now=$(date +%s)
    echo "scan_shift: $1 in $((now - stage_started)) s"
    stage_started=$now
}

# Write the netlist of a database without its physical-only cells
if [ -n "$database" ]; then
    [ -f "$database" ] || fail "no database $database"
    netlist=$out/$design.v
    echo "scan_shift: writing the netlist of $database"
    cat > "$out/write_netlist.tcl" <<EOF
read_db $database
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[\$inst getMaster] getName]
    if {[string match FILLER* \$master] || [string match TAPCELL* \$master] || [string match DECAP* \$master]} {
        lappend physical \$master
    }
}
write_verilog -remove_cells [lsort -unique \$physical] $netlist
EOF
    openroad -exit -no_init -threads 4 "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 ||
        fail "write_verilog failed, see $out/write_netlist.log"
    lap "netlist written"
fi
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$chains" ] || fail "no chain record $chains"
netlists=("$netlist")
if [ "$level" = top ]; then
    [ -f "$tile_netlist" ] || fail "no tile netlist $tile_netlist"
    netlists+=("$tile_netlist")
fi
echo "scan_shift: $level on ${netlists[*]} with $chains, in $simulator"

# Read the chain record, which must list the clk chains in order and then the ring
plusargs=()
total=0
index=0
while IFS=$'\t' read -r name clock input output length rest; do
    if [ "$index" -lt "$clk_chains" ]; then
        expected="$index clk scan_in[$index] scan_out[$index]"
    else
        expected="ring ring_clk scan_ring_in scan_ring_out"
    fi
    [ "$name $clock $input $output" = "$expected" ] || fail "record line $((index + 1)) is not chain $expected"
    [[ "$length" =~ ^[1-9][0-9]*$ ]] || fail "record line $((index + 1)) has no length"
    echo "scan_shift: chain $name from $input to $output on $clock, $length flops"
    plusargs+=("+length$index=$length")
    total=$((total + length))
    index=$((index + 1))
done < "$chains"
[ "$index" -eq $((clk_chains + 1)) ] || fail "$chains lists $index chains, not $((clk_chains + 1))"

# Check that the chains hold every scan flop of the netlists
flops=$(grep -c '^ *SDFH' "$netlist" || true)
if [ "$level" = top ]; then
    tiles=$(grep -c '^ *edp_tile ' "$netlist" || true)
    [ "$tiles" -eq 4 ] || fail "the top netlist has $tiles tiles, not 4"
    tile_flops=$(grep -c '^ *SDFH' "$tile_netlist" || true)
    flops=$((flops + tiles * tile_flops))
fi
[ "$flops" -eq "$total" ] || fail "the netlists hold $flops scan flops, the chains $total"
echo "scan_shift: $total scan flops, all on the recorded chains"

# Copy the kit's cell and SRAM models into the output folder, without their timing checks
echo "scan_shift: preparing the cell models"
verilog=$FLOW_HOME/platforms/asap7/verilog
model_option=()
if [ "$simulator" = verilator ]; then
    model_option=(--verilator)
fi
/usr/bin/python3 tests/scan/cell_models.py "${model_option[@]}" "$verilog/stdcell" "$out/cells_$simulator.v" ||
    fail "the cell models could not be written"
sed '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' "$verilog/fakeram_256x128.v" > "$out/fakeram_256x128.v"
sources=(tests/scan/${design}_scan_tb.sv tests/scan/scan_flush.sv "${netlists[@]}"
    "$out/cells_$simulator.v" "$out/fakeram_256x128.v")

# Compile the bench and the netlists
# Verilator builds the tile apart at the top, once for its four instances,
# and leaves out its DFG pass, which takes most of its time on a netlist.
echo "scan_shift: compiling"
if [ "$simulator" = icarus ]; then
    timeout 900 iverilog -g2012 -o "$out/scan.vvp" -s ${design}_scan_tb "${sources[@]}" \
        > "$out/compile.log" 2>&1 || {
        tail -n 20 "$out/compile.log"
        fail "the compile failed or ran over 900 s"
    }
    run=(vvp -n "$out/scan.vvp")
else
    hierarchy=()
    if [ "$level" = top ]; then
        printf '`verilator_config\nhier_block -module "edp_tile"\n' > "$out/hierarchy.vlt"
        hierarchy=(--hierarchical "$out/hierarchy.vlt")
    fi
    timeout 900 verilator --binary --timing -fno-dfg -Wno-fatal -Wno-lint -Wno-style -j 4 \
        --Mdir "$out/verilator" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        "${hierarchy[@]}" "${sources[@]}" --top-module ${design}_scan_tb -o scan_sim \
        > "$out/compile.log" 2>&1 || {
        tail -n 20 "$out/compile.log"
        fail "the compile failed or ran over 900 s"
    }
    run=("$out/verilator/scan_sim")
fi
lap "compiled"

# Simulate, showing the bench's progress as it runs
# The SRAM model's warnings about unknown addresses stay in the log.
echo "scan_shift: simulating"
set +e
timeout 600 stdbuf -oL "${run[@]}" "${plusargs[@]}" 2>&1 | tee "$out/run.log" | grep --line-buffered '^scan'
status=${PIPESTATUS[0]}
set -e
lap "simulated"
echo "scan_shift: $(($(date +%s) - started)) s in all, log in $out/run.log"
[ "$status" -ne 124 ] || fail "the simulation ran over 600 s"
[ "$status" -eq 0 ] || fail "the simulator stopped with status $status"
verdict=$(grep -E '^SCAN (PASS|FAIL)$' "$out/run.log" | tail -n 1 || true)
[ "$verdict" = "SCAN PASS" ] || fail "no pass from the simulation"
echo "SCAN PASS"
