#!/usr/bin/env bash
# Load the hand-off views as an integrator would
# Time each level from its views in fresh sta sessions and compare the worst
# slack with the sign-off reports, then compare each level's LEF and GDS with
# its database. Exits nonzero on any mismatch beyond the tolerances:
# TOLERANCE_PS on slack, 1 nm on outlines, none on pin counts and names.
set -uo pipefail
cd "$(dirname "$0")/.."

export VIEWS=${VIEWS:-build/views}
export TOLERANCE_PS=${TOLERANCE_PS:-0.5}
sessions=${SESSIONS-edp_slice:func:slow edp_slice:func:fast edp_slice:shift:slow edp_slice:shift:fast \
edp_tile:func:slow edp_tile:func:fast edp_tile:shift:slow edp_tile:shift:fast}
out=${OUT:-build/load_views}
mkdir -p "$out"
failed=0

# Time each level, one mode and corner a session
for session in $sessions; do
    IFS=: read -r design mode corner <<< "$session"
    log=$out/${design}_${mode}_$corner.log
    if ! LOAD_DESIGN=$design LOAD_MODE=$mode LOAD_CORNER=$corner \
        sta -no_init -no_splash -threads 2 -exit scripts/load_views.tcl > "$log" 2>&1; then
        failed=$((failed + 1))
    fi
    grep '^load_views:' "$log" || { echo "load_views: FAIL $session printed nothing, see $log"; failed=$((failed + 1)); }
done

# Compare each level's LEF and GDS with its database
if ! openroad -python -exit scripts/load_views.py > "$out/layout.log" 2>&1; then
    failed=$((failed + 1))
fi
grep '^load_views:' "$out/layout.log" || { echo "load_views: FAIL layout printed nothing, see $out/layout.log"; failed=$((failed + 1)); }

if [ "$failed" -ne 0 ]; then
    echo "LOAD VIEWS FAIL, $failed parts failed"
    exit 1
fi
echo "LOAD VIEWS PASS"
