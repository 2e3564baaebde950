#!/usr/bin/env bash
# Full sign-off of both levels and the project's own checks
# The sign-off command judges each level. The project's scripts measure what
# it does not (the targets listed in doc/specification.rst). Every check runs
# even when an earlier one fails, and the summary names each verdict.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff
mkdir -p "$out/project"
cores=${CORES:-14}
names=()
verdicts=()

# Run one check, logging to its own file
check() {
    local name=$1
    shift
    echo "signoff: $name"
    local started=$(date +%s)
    if "$@" > "$out/project/$name.log" 2>&1; then
        verdicts+=("pass")
    else
        verdicts+=("FAIL")
    fi
    names+=("$name")
    echo "signoff: $name ${verdicts[-1]} after $(( $(date +%s) - started )) s, see $out/project/$name.log"
}

# Sign-off command, one level at a time
# Its record check compares the main figures with the committed
# runs/signoff.csv, so nothing is recorded here. After a change that moves
# the figures, run make record and commit the file. The verdict is the last
# line.
check edp_tile signoff run signoff/edp_tile.toml -j "$cores" --out "$out/edp_tile"
check edp_slice signoff run signoff/edp_slice.toml -j "$cores" --out "$out/edp_slice"

# Floorplan at each level, and every shape of its final database and its GDS
# inside the die, the top's GDS with the tiles' layouts merged
python=${PYTHON_EXE:-python3}
for level in tile top; do
    design=$([ $level = tile ] && echo edp_tile || echo edp_slice)
    check floorplan_$level env LEVEL=$level DATABASE=build/$design/6_final.odb \
        openroad -exit -no_init scripts/check_floorplan.tcl
    check outline_$level "$python" scripts/check_outline.py build/$design/6_final.gds
done

# Plant a shape past the tile's edge, which the GDS outline check must fail
outline_fault() {
    "$python" tests/faults/outline_fault.py build/edp_tile/6_final.gds "$out/project/tile_outline_fault.gds" || return 1
    if "$python" scripts/check_outline.py "$out/project/tile_outline_fault.gds"; then
        echo "outline_fault: the planted shape passed"
        return 1
    fi
    echo "outline_fault: the planted shape failed as it must"
}
check outline_fault outline_fault

# Cell mix, hold buffers and flat static IR drop, with their planted faults
check targets scripts/check_targets.sh

# Flat timing of both levels, with the clock targets
check flat_timing scripts/flat_timing.sh

# Scan shift through every chain on the routed netlists
check scan_shift_tile env LEVEL=tile scripts/scan_shift.sh
check scan_shift_top env LEVEL=top scripts/scan_shift.sh

# Four-state reset simulation
check reset_xcheck env OUT="$out/project/reset_xcheck" scripts/reset_xcheck.sh

# Report the verdicts
failed=0
echo
echo "Sign-off summary"
for index in "${!names[@]}"; do
    printf "  %-18s %s\n" "${names[$index]}" "${verdicts[$index]}"
    [ "${verdicts[$index]}" = pass ] || failed=$((failed + 1))
done
echo "$(( ${#names[@]} - failed )) passed, $failed failed"
[ "$failed" -eq 0 ]
