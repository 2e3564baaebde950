#!/usr/bin/env bash
# Hand-off views, copies and README
# Copy the final views of both levels into build/views, beside those that
# flow/views.tcl writes there, and describe every file in build/views/README.rst.
set -euo pipefail
cd "$(dirname "$0")/.."

views=build/views
corners=(slow typical fast)
declare -A process=([slow]=SS [typical]=TT [fast]=FF)
# Name the checkout's commit, from where this script lies
repository=$(dirname "$(readlink -f "$0")")/..
commit=$(git -C "$repository" rev-parse --short HEAD 2> /dev/null || echo unknown)
if [ -n "$(git -C "$repository" status --porcelain -- Makefile flow scripts signoff 2> /dev/null)" ]; then
    commit="$commit with local changes to the flow"
fi
rows=()

# Date a file
stamp() {
    date -r "$1" '+%Y-%m-%d %H:%M'
}

# Add one row to the README's table
row() {
    rows+=("$1|$2|$3")
}

# Copy one file, failing on a missing source
copy() {
    local source=$1 target=$2
    if [ ! -s "$source" ]; then
        echo "views: $source is missing"
        exit 1
    fi
    cp "$source" "$views/$design/$target"
    echo "views: copied $source to $views/$design/$target"
}

# Name the reference register of a clock in a written SDC
reference() {
    sed -n "s/^#   $2: //p" "$1"
}

for design in edp_tile edp_slice; do
    build=build/$design
    signoff=build/signoff/$design
    level=$([ $design = edp_tile ] && echo tile || echo top)
    mkdir -p "$views/$design"
    echo "views: $design"

    # Check that sign-off judged this database
    # Sign-off records the hash of each input it read. Its extraction is taken as
    # it stands, so it must be of the same layout.
    database=$(sha256sum "$build/6_final.odb" | cut -d' ' -f1)
    if ! grep -q "\"$build/6_final.odb\": \"$database\"" "$signoff/report.json"; then
        echo "views: sign-off in $signoff did not judge this $build/6_final.odb, run it again"
        exit 1
    fi
    verdict=$(grep -o '"verdict": "[A-Z]*"' "$signoff/report.json" | head -1 | cut -d'"' -f4)
    judged="sign-off run of $(stamp "$signoff/report.json"), verdict $verdict"

    # Copy the layout and the netlist
    copy "$build/6_final.gds" "$design.gds"
    row "$design.gds" "Layout$([ $design = edp_slice ] && echo ', with the tile layout merged in')" \
        "make $level-final, $build/6_final.gds of $(stamp "$build/6_final.gds")"
    copy "$build/6_final.v" "$design.v"
    row "$design.v" "Verilog netlist without fill, tap and end cells" \
        "make $level-netlist, $build/6_final.v of $(stamp "$build/6_final.v")"

    # Copy the tile's abstract and timing models
    if [ $design = edp_tile ]; then
        copy "$build/edp_tile.lef" edp_tile.lef
        row edp_tile.lef "Abstract with pins, obstructions and supply pins" \
            "make tile-views, flow/tile_views.tcl at slow, of $(stamp "$build/edp_tile.lef")"
        for corner in "${corners[@]}"; do
            copy "$build/edp_tile_$corner.lib" "edp_tile_$corner.lib"
            row "edp_tile_$corner.lib" "Timing model at ${process[$corner]}" \
                "make tile-views, flow/tile_views.tcl at $corner, of $(stamp "$build/edp_tile_$corner.lib")"
        done
    else
        row edp_slice.lef "Abstract with pins, obstructions and supply pins" \
            "make views, flow/views.tcl at slow, of $(stamp "$views/edp_slice/edp_slice.lef"), log logs/edp_slice_slow.log"
        for corner in "${corners[@]}"; do
            row "edp_slice_$corner.lib" "Timing model at ${process[$corner]}" \
                "make views, flow/views.tcl at $corner, of $(stamp "$views/edp_slice/edp_slice_$corner.lib"), log logs/edp_slice_$corner.log"
        done
    fi

    # Copy the sign-off extraction of each corner
    # The kit has one set of extraction rules, so the three files may be alike.
    for corner in "${corners[@]}"; do
        copy "$signoff/parasitics/${process[$corner]}.spef" "${design}_$corner.spef"
        note=""
        if cmp -s "$signoff/parasitics/${process[$corner]}.spef" "$signoff/parasitics/SS.spef" && [ $corner != slow ]; then
            note=", the same extraction as at SS"
        fi
        row "${design}_$corner.spef" "Sign-off extraction for ${process[$corner]}$note" \
            "$judged, $signoff/parasitics/${process[$corner]}.spef"
    done

    # List the resolved constraints
    for mode in func shift; do
        for corner in "${corners[@]}"; do
            sdc=$views/$design/${design}_${mode}_$corner.sdc
            if [ ! -s "$sdc" ]; then
                echo "views: $sdc is missing"
                exit 1
            fi
            budgets="port budgets from clk at \`\`$(reference "$sdc" clk)\`\`"
            budgets="$budgets and ring_clk at \`\`$(reference "$sdc" ring_clk)\`\`"
            row "${design}_${mode}_$corner.sdc" "Constraints of $mode at ${process[$corner]}, $budgets" \
                "make views, flow/views.tcl at $corner, of $(stamp "$sdc"), log logs/${design}_${mode}_$corner.log"
        done
    done
done

# Copy the flat timing reports
# scripts/signoff.sh runs flat timing on the same netlists and extraction. Its
# summary names every session, and each session's reports give the path
# classes and the worst path of each.
flat=build/flat
mkdir -p "$views/flat_timing"
flat_files=()
for session in func_slow func_fast shift_slow shift_fast; do
    for name in $session.rpt ${session}_paths.rpt reference_$session.rpt; do
        flat_files+=("$name")
    done
done
for name in flat_timing.rpt "${flat_files[@]}"; do
    if [ ! -s "$flat/$name" ]; then
        echo "views: $flat/$name is missing, run make signoff first"
        exit 1
    fi
    cp "$flat/$name" "$views/flat_timing/$name"
done
echo "views: copied $(( ${#flat_files[@]} + 1 )) flat timing reports to $views/flat_timing"

# Write the README
readme=$views/README.rst
{
    echo "Hand-off views of ILFRACOMBE-EDP"
    echo "================================"
    echo
    echo "This folder holds the views of the slice (\`\`edp_slice/\`\`) and of its sorting"
    echo "tile (\`\`edp_tile/\`\`) for chip integration. They come from the final databases"
    echo "and the sign-off extraction, and were written on $(date '+%Y-%m-%d %H:%M') with the flow"
    echo "at commit $commit."
    echo
    echo "You time the slice with its netlist, the tile's timing model of the corner, the"
    echo "slice's extraction of that corner and its constraints of the mode and corner,"
    echo "one corner a session. Times are in ps and capacitances in fF. Each SDC is"
    echo "resolved for its own corner, since its port budgets count from the register"
    echo "nearest the mean clock arrival at that corner, and that register differs by"
    echo "corner. The timing models come from each level's routed database and the"
    echo "flow's own extraction in func, without the input driver. The kit has one set"
    echo "of extraction rules, so the sign-off extraction can be the same at every corner."
    echo
    echo "The tile's SDC carries the port budgets that the tile was built to, 60% of"
    echo "the period to the spine and 40% to the tile, in both directions. Both levels'"
    echo "SDCs hold scan enable and test mode by case analysis, 0 in func and 1 in shift."
    echo "In shift you read the kit's sequential cells with the ICG's falling CLK to"
    echo "GCLK arc left unconditional, as sign-off does. Its condition on ENA and SE"
    echo "otherwise disables the rising arc while scan enable is held at 1, and the"
    echo "registers behind each clock gate go unclocked."
    echo
    echo "The logs of the sessions that wrote the views are in \`\`logs/\`\`."
    echo
    echo "Flat timing reports"
    echo "-------------------"
    echo
    echo "\`\`flat_timing/\`\` holds the flat timing of both levels by \`\`scripts/flat_timing.sh\`\`,"
    echo "of $(stamp "$flat/flat_timing.rpt"). \`\`flat_timing.rpt\`\` gives every verdict. For each"
    echo "mode and corner, \`\`MODE_CORNER.rpt\`\` gives the setup and hold table by path class"
    echo "and the clock figures, \`\`MODE_CORNER_paths.rpt\`\` the worst path of each class,"
    echo "and \`\`reference_MODE_CORNER.rpt\`\` the port reference taken from the top alone."
    for design in edp_tile edp_slice; do
        echo
        title="Files in $design/"
        echo "$title"
        printf '%*s\n' ${#title} '' | tr ' ' -
        echo
        echo ".. list-table::"
        echo "   :header-rows: 1"
        echo
        echo "   * - File"
        echo "     - Contents"
        echo "     - Made by"
        for entry in "${rows[@]}"; do
            IFS='|' read -r file what made <<< "$entry"
            case $file in
                $design*) ;;
                *) continue ;;
            esac
            echo "   * - \`\`$file\`\`"
            echo "     - $what"
            echo "     - $made"
        done
    done
} > "$readme"
echo "views: wrote $readme with ${#rows[@]} files"
