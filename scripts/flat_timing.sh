#!/usr/bin/env bash
# Flat timing of the slice over both levels
set -uo pipefail
cd "$(dirname "$0")/.."

out=${OUT:-build/flat}
export FLAT_OUT=$out
export TOP_NETLIST=${TOP_NETLIST:-build/edp_slice/6_final.v}
export TOP_SPEF=${TOP_SPEF:-build/edp_slice/6_final.spef}
export TILE_NETLIST=${TILE_NETLIST:-build/edp_tile/6_final.v}
export TILE_SPEF=${TILE_SPEF:-build/edp_tile/6_final.spef}
export FLAT_FAULT=${FAULT:-}
sessions=${SESSIONS:-func:slow func:fast shift:slow shift:fast}
limit=${TIME_LIMIT:-2h}
mkdir -p "$out"

# Run one planted fault, which passes only if the run fails with the expected verdicts
expect_failure() {
    local name=$1 sessions=$2 faults=$3 spef=$4
    shift 4
    local log=$out/faults/$name.out
    mkdir -p "$out/faults/$name"
    echo "flat_timing: fault $name, expecting $*"
    if env OUT="$out/faults/$name" SESSIONS="$sessions" FAULT="$faults" TILE_SPEF="$spef" \
        "$0" > "$log" 2>&1; then
        echo "flat_timing: fault $name PASSED the run, which it must not"
        return 1
    fi
    local text
    for text in "$@"; do
        if ! grep -q -- "$text" "$log"; then
            echo "flat_timing: fault $name did not print '$text', see $log"
            return 1
        fi
    done
    grep -E -- "$(printf '%s|' "$@" | sed 's/|$//')" "$log" | sed 's/^/    /'
    echo "flat_timing: fault $name failed as planned"
}

# Run every planted fault, two at a time, with the argument faults
# Each must fail its own check. A FAULT given by the caller is applied under
# every planted fault as well.
if [ "${1:-}" = faults ]; then
    started=$(date +%s)
    base=${FAULT:-}
    faults=tests/faults
    results=$out/faults/results
    mkdir -p "$results"
    rm -f "$results"/*
    run() {
        local name=$1
        expect_failure "$@" > "$results/$name" 2>&1
        echo $? >> "$results/$name.code"
        cat "$results/$name"
    }
    # A tile SPEF that is not there stops the run before any session
    absent=$out/faults/missing_spef/absent.spef
    rm -f "$absent"
    run missing_spef func:slow "$base" "$absent" "missing input $absent" &
    run unannotated_tile func:fast "$base" "$faults/flat_timing_unannotated_tile.spef" \
        "FAIL func_fast annotation" &
    wait
    run late_tile_clock func:slow "$base $faults/flat_timing_late_tile_clock.tcl" "$TILE_SPEF" \
        "FAIL func_slow taps_clk" "FAIL func_slow skew" "FAIL func_slow insertion" &
    run unclocked_flops func:fast "$base $faults/flat_timing_unclocked_flops.tcl" "$TILE_SPEF" \
        "FAIL func_fast clocked" &
    wait
    run unclassified_start func:slow "$base $faults/flat_timing_unclassified_start.tcl" "$TILE_SPEF" \
        "FAIL func_slow classes_setup" &
    run tight_uncertainty func:slow "$base $faults/flat_timing_tight_uncertainty.tcl" "$TILE_SPEF" \
        "FAIL func_slow setup" "FAIL func_slow hold" &
    wait
    caught=$(cat "$results"/*.code 2> /dev/null | grep -c '^0$')
    failed=$((6 - caught))
    echo "flat_timing: $(( $(date +%s) - started )) s for the faults, $failed of 6 not caught"
    if [ "$failed" -ne 0 ]; then
        echo "FLAT FAULTS FAIL"
        exit 1
    fi
    echo "FLAT FAULTS PASS"
    exit 0
fi

# Stop on a missing input or tool, which is a failure and not a pass
fail() {
    echo "flat_timing: $1"
    echo "FLAT FAIL"
    exit 1
}
command -v sta > /dev/null || fail "no sta on the path"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for file in "$TOP_NETLIST" "$TOP_SPEF" "$TILE_NETLIST" "$TILE_SPEF" \
    "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" $FLAT_FAULT; do
    [ -r "$file" ] || fail "missing input $file"
done
echo "flat_timing: top $TOP_NETLIST with $TOP_SPEF"
echo "flat_timing: tile $TILE_NETLIST with $TILE_SPEF, four copies"
[ -z "$FLAT_FAULT" ] || echo "flat_timing: planted faults $FLAT_FAULT"

# Run one session in sta, at most four threads
# The top alone gives first the port budgets' reference registers, which the
# flat session then takes, so that both levels count from the same phase.
run_session() {
    local mode=${1%:*} corner=${1#*:}
    local name=${mode}_$corner
    rm -f "$out/$name.verdicts" "$out/$name.rpt" "$out/${name}_paths.rpt" "$out/reference_$name".*
    echo "flat_timing: $(date +%H:%M:%S) finding the top's reference registers for $mode at $corner"
    if ! FLAT_MODE=$mode FLAT_CORNER=$corner timeout --foreground "$limit" \
        sta -threads 4 -no_init -exit scripts/port_reference.tcl > "$out/reference_$name.log" 2>&1; then
        echo "flat_timing: no reference registers for $mode at $corner, see $out/reference_$name.log"
        return
    fi
    grep '^port_reference: .* reference ' "$out/reference_$name.log" | sed 's/^/    /'
    echo "flat_timing: $(date +%H:%M:%S) starting $mode at $corner, log in $out/$name.log"
    (
        source "$out/reference_$name.env"
        FLAT_MODE=$mode FLAT_CORNER=$corner timeout --foreground "$limit" \
            sta -threads 4 -no_init -exit scripts/flat_timing.tcl > "$out/$name.log" 2>&1
    )
    echo "flat_timing: $(date +%H:%M:%S) $mode at $corner ended with exit code $?"
}

# Run two sessions at a time
started=$(date +%s)
set -- $sessions
while [ $# -gt 0 ]; do
    run_session "$1" &
    first=$!
    if [ $# -gt 1 ]; then
        run_session "$2" &
        wait $!
        shift
    fi
    wait $first
    shift
done

# Collect the verdicts of every session
summary=$out/flat_timing.rpt
failed=0
{
    echo "Flat timing of edp_slice over both levels"
    echo ""
    echo "Top $TOP_NETLIST with $TOP_SPEF"
    echo "Tile $TILE_NETLIST with $TILE_SPEF, four copies"
    [ -z "$FLAT_FAULT" ] || echo "Planted faults $FLAT_FAULT"
    echo "Sessions $sessions. Setup is timed at slow, hold at slow and fast, and the"
    echo "clock trees in func at slow. Slew, capacitance, fanout and pulse width are"
    echo "left to sign-off, which checks them on each level."
    echo ""
    echo "Port budgets count from the top's reference registers, read from the top"
    echo "alone with the tile's abstract, as sign-off reads it."
    echo ""
    for session in $sessions; do
        cat "$out/reference_${session%:*}_${session#*:}.rpt" 2> /dev/null
    done
    echo ""
} > "$summary"
for session in $sessions; do
    name=${session%:*}_${session#*:}
    verdicts=$out/$name.verdicts
    if [ ! -f "$verdicts" ] || ! grep -q '^END ' "$verdicts"; then
        echo "FAIL $name the session ended without its verdicts, see $out/$name.log" | tee -a "$summary"
        failed=1
        continue
    fi
    echo "Session $name, $(sed -n 's/^END //p' "$verdicts")" >> "$summary"
    grep -v '^END ' "$verdicts" | sed "s/^\([A-Z]*\) /\1 $name /" | tee -a "$summary"
    grep -q '^FAIL ' "$verdicts" && failed=1
    [ -f "$out/$name.rpt" ] && { echo ""; cat "$out/$name.rpt"; } >> "$summary"
    echo "" >> "$summary"
done
echo "flat_timing: $(( $(date +%s) - started )) s in all, report in $summary"
if [ "$failed" -ne 0 ]; then
    echo "FLAT FAIL"
    exit 1
fi
echo "FLAT PASS"
