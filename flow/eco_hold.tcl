# Hold ECO on the timing ECO's database

# Mend the last hold misses by threshold swaps, which leave every wire
# The timing ECO routes the whole die again after its repair, and one port
# path then missed hold by 5.8 ps at FF at sign-off (run top-route-22). A
# hold buffer needs a route among the standing wires, which stopped twice on
# a pin without an access point (DRT-1231). This stage swaps the cells of each
# missing path, the capture flop included, from LVT or SLVT to their RVT
# twins, whose LEF is the same, so that the routing stands. With nothing to
# mend it writes the database unchanged. The stage runs once for each mode,
# named in HOLD_MODE, with the test pins held as sign-off holds them, since
# the port budgets of shift take another reference register.
source flow/load.tcl
set input $::env(HOLD_INPUT)
set output $::env(HOLD_OUTPUT)
set ::env(SIGNOFF_MODE) $::env(HOLD_MODE)
set ::env(TEST_PINS) held
puts "Hold ECO in mode $::env(HOLD_MODE) on $input"
read_db $input
set_wire_models
set_dont_use $dont_use

# Read the timing ECO's extraction, then the constraints
step "Routed timing"
estimate_parasitics -placement
foreach corner $corners {
    read_spef -corner $corner $build/5_eco.spef
}
set ::clock_tree_built 1
read_sdc flow/$design.sdc
set_propagated_clock [all_clocks]
report_corner_timing "Routed"

# Swap the cells of every path under the margin, a round at a time
# The margin is in the SDC's picoseconds. Flat timing takes the port budgets
# of shift from a register clocked 3.8 ps later than this session's at FF,
# and read an input path swapped to 3 ps here at -3.0 ps in shift (run
# top-route-22), so the margin is 8 ps.
step "Threshold swaps"
set margin 8
set swapped {}
for {set round 1} {$round <= 4} {incr round} {
    set paths [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $margin]
    if {[llength $paths] == 0} {
        break
    }
    set count 0
    foreach path $paths {
        foreach point [get_property $path points] {
            set cell [get_cells -quiet -of_objects [get_property $point pin]]
            if {$cell eq ""} {
                continue
            }
            set name [get_full_name $cell]
            if {[dict exists $swapped $name]} {
                continue
            }
            set master [get_property $cell ref_name]
            if {![regsub {_ASAP7_75t_(L|SL)$} $master {_ASAP7_75t_R} twin]} {
                continue
            }
            replace_cell $cell $twin
            dict set swapped $name "$master $twin"
            incr count
        }
    }
    puts "Round $round: [llength $paths] paths under $margin ps, $count cells swapped"
    if {$count == 0} {
        break
    }
}
dict for {name change} $swapped {
    puts "Swapped $name: $change"
}
report_corner_timing "Swapped"

write_db $output
