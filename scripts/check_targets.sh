#!/bin/sh
# Cell mix, hold buffer, tile clock and flat IR drop checks

# Run each check on both levels, then on its planted faults, which must fail.
# Every result and log goes to build/targets. A missing database fails.
cd "$(dirname "$0")/.."
OUT=build/targets
LOGS=$OUT/logs
OPENROAD="openroad -exit -no_init -threads 4"
TILE_DATABASE=${TILE_DATABASE:-build/edp_tile/6_final.odb}
TOP_DATABASE=${TOP_DATABASE:-build/edp_slice/6_final.odb}
mkdir -p "$LOGS"
failures=0

# Run one step, show its report lines and check its exit status
# The last argument says whether the step must pass or must fail.
run() {
    name=$1
    want=$2
    shift 2
    start=$(date +%s)
    echo "== $(date +%H:%M:%S) $name"
    env "$@" > "$LOGS/$name.log" 2>&1
    status=$?
    grep -E '^(pass|FAIL|note|check_cells|tile_clock|clock_late_leaf|clk:|ring_clk:|flat_ir|cell_mix_fault|Tile|Top|Rail|VDD|VSS|Feed|Power|Read|Flavour|SLVT|LVT|RVT|Standard|Logic|Clocks|Parasitics)' \
        "$LOGS/$name.log" | sed 's/^/   /'
    seconds=$(( $(date +%s) - start ))
    if [ "$want" = pass ] && [ $status -eq 0 ]; then
        echo "   $name passed in ${seconds} s"
    elif [ "$want" = fail ] && [ $status -ne 0 ]; then
        echo "   $name failed as it must, in ${seconds} s"
    elif [ "$want" = pass ]; then
        echo "   $name FAILED with exit status $status, in ${seconds} s (log $LOGS/$name.log)"
        failures=$((failures + 1))
    else
        echo "   $name passed, but this fault must fail, in ${seconds} s (log $LOGS/$name.log)"
        failures=$((failures + 1))
    fi
}

# Cell mix and hold buffers of both levels
run cells_tile pass LEVEL=tile DATABASE="$TILE_DATABASE" $OPENROAD scripts/check_cells.tcl
run cells_top pass LEVEL=top DATABASE="$TOP_DATABASE" $OPENROAD scripts/check_cells.tcl

# Planted cell mix faults
for fault in slvt hold empty; do
    run fault_${fault}_write pass FAULT=$fault DATABASE="$TILE_DATABASE" FAULTY=$OUT/tile_fault_$fault.odb \
        $OPENROAD tests/faults/cell_mix_fault.tcl
    run cells_fault_$fault fail LEVEL=tile DATABASE=$OUT/tile_fault_$fault.odb $OPENROAD scripts/check_cells.tcl
done
run cells_fault_missing fail LEVEL=tile DATABASE=$OUT/no_such.odb $OPENROAD scripts/check_cells.tcl

# Tile clock tree, and a planted late leaf
TILE_SPEF=${TILE_SPEF:-build/edp_tile/6_final.spef}
run clock_tile pass DATABASE="$TILE_DATABASE" SPEF="$TILE_SPEF" $OPENROAD scripts/tile_clock.tcl
run fault_late_leaf_write pass DATABASE="$TILE_DATABASE" FAULTY=$OUT/tile_fault_late_leaf.odb \
    $OPENROAD tests/faults/clock_late_leaf.tcl
run clock_fault_missing fail DATABASE=$OUT/no_such.odb SPEF="$TILE_SPEF" $OPENROAD scripts/tile_clock.tcl
run clock_fault_late_leaf fail DATABASE=$OUT/tile_fault_late_leaf.odb SPEF="$TILE_SPEF" \
    $OPENROAD scripts/tile_clock.tcl

# Flat IR drop, the tile first, since the top reads its record
rm -f $OUT/flat_ir/tile.tcl
run flat_ir_tile pass LEVEL=tile TILE_DATABASE="$TILE_DATABASE" $OPENROAD scripts/flat_ir.tcl
run flat_ir_top pass LEVEL=top TOP_DATABASE="$TOP_DATABASE" $OPENROAD scripts/flat_ir.tcl

# Planted flat IR faults, an open tile and a missing tile record
run fault_open_write pass DATABASE="$TOP_DATABASE" FAULTY=$OUT/top_fault_open.odb \
    $OPENROAD tests/faults/flat_ir_fault.tcl
run flat_ir_fault_open fail LEVEL=top TOP_DATABASE=$OUT/top_fault_open.odb RESULTS=$OUT/flat_ir_fault \
    TILE_RECORD=$OUT/flat_ir/tile.tcl $OPENROAD scripts/flat_ir.tcl
run flat_ir_fault_record fail LEVEL=top TOP_DATABASE="$TOP_DATABASE" RESULTS=$OUT/flat_ir_fault \
    TILE_RECORD=$OUT/flat_ir_fault/no_such.tcl $OPENROAD scripts/flat_ir.tcl

# Report the verdict
if [ $failures -gt 0 ]; then
    echo "check_targets: FAILED, $failures steps not as wanted"
    exit 1
fi
echo "check_targets: passed"
