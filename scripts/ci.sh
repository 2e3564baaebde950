#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

log=build/ci
mkdir -p "$log"
python=${PYTHON:-/usr/bin/python3}
names=()
pids=()

# Start one check in the background, logging to its own file
start() {
    local name=$1
    shift
    echo "ci: starting $name"
    ( "$@" ) > "$log/$name.log" 2>&1 &
    names+=("$name")
    pids+=($!)
}

# Fail unless a command fails and prints the expected text
expect_failure() {
    local text=$1
    shift
    if "$@" > "$log/expected_failure.out" 2>&1; then
        echo "the planted fault passed"
        return 1
    fi
    cat "$log/expected_failure.out"
    grep -q "$text" "$log/expected_failure.out"
}

# Function checks of both levels, with coverage and mutants
start slice_function signoff run signoff/edp_slice.toml --only lock,design,bench,coverage,mutants -j 3 --out "$log/edp_slice"
start tile_function signoff run signoff/edp_tile.toml --only lock,design,bench,coverage,mutants -j 3 --out "$log/edp_tile"

# Reference model and four-state reset check
start model "$python" model/edp_model.py --self-test
start reset_xcheck env OUT="$log/reset_xcheck" scripts/reset_xcheck.sh

# Tile flow through placement, its early sign-off and the floorplan check,
# which must also fail on a tile whose SRAM C is turned round and on each
# kind of shape planted past the die's edge
tile_flow() {
    make --no-print-directory tile-place || return 1
    signoff run signoff/edp_tile.toml --early build/edp_tile/3_place.odb --out "$log/early_tile" || return 1
    LEVEL=tile DATABASE=build/edp_tile/3_place.odb openroad -exit -no_init scripts/check_floorplan.tcl || return 1
    DATABASE=build/edp_tile/3_place.odb FAULTY="$log/tile_fault.odb" openroad -exit -no_init scripts/floorplan_fault.tcl || return 1
    LEVEL=tile DATABASE="$log/tile_fault.odb" expect_failure "check_floorplan: tile FAILED" \
        openroad -exit -no_init scripts/check_floorplan.tcl || return 1
    for fault in rail wire pin fill cell; do
        DATABASE=build/edp_tile/3_place.odb FAULT=$fault FAULTY="$log/tile_outline_$fault.odb" \
            openroad -exit -no_init tests/faults/outline_fault.tcl || return 1
        LEVEL=tile DATABASE="$log/tile_outline_$fault.odb" expect_failure "shapes past the die outline" \
            openroad -exit -no_init scripts/check_floorplan.tcl || return 1
    done
}
start tile_flow tile_flow

# Top synthesis and its early sign-off on the netlist
top_early() {
    make --no-print-directory top-synth || return 1
    signoff run signoff/edp_slice.toml --early build/edp_slice/1_synth.v --out "$log/early_top"
}
start top_early top_early

# Collect the verdicts
passed=0
failed=0
for index in "${!pids[@]}"; do
    name=${names[$index]}
    if wait "${pids[$index]}"; then
        echo "ci: $name passed"
        passed=$((passed + 1))
    else
        echo "ci: $name FAILED, last lines of $log/$name.log:"
        tail -n 20 "$log/$name.log"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
