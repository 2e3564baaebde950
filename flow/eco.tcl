# Timing ECO on the routed database

# Repair the hold and setup misses that the extracted wires show
# The route stage repairs on global-route estimates. This stage reads the
# routed wires' parasitics, repairs what they still miss at each corner, and
# routes only the nets that the repair touched. With nothing to repair it
# writes the database unchanged.
source flow/load.tcl
read_db $build/5_route.odb
set_wire_models
set_dont_use $dont_use
file mkdir $build/reports
set block [ord::get_db_block]

# Read the routed wires' parasitics, then the constraints
# The route stage extracts the wires after saving its database. Extraction in
# this session would drop the router's patches from the wires, and detailed
# routing over such wires lost pins on 5,431 nets and crashed (run
# top-route-6). The SDC comes after the parasitics, because it takes its
# port budgets' reference register from the clock arrivals at the time it is
# read.
step "Routed timing"
foreach corner $corners {
    read_spef -corner $corner $build/5_route.spef
}
set ::clock_tree_built 1
read_sdc flow/$design.sdc
set_propagated_clock [all_clocks]
report_corner_timing "Routed"
set hold_worst [sta::worst_slack -corner fast -min]
set setup_worst [sta::worst_slack -corner slow -max]
set slew_misses [sta::max_slew_violation_count]
set load_misses [sta::max_capacitance_violation_count]
puts "Routed: $slew_misses slew and $load_misses load misses"

# Stop here when both corners meet with the margins below
# The margins of 2 ps cover the difference between this extraction and the
# sign-off command's own.
set setup_margin 2e-12
set hold_margin 2e-12
if {$hold_worst >= $hold_margin && $setup_worst >= $setup_margin && $slew_misses == 0 && $load_misses == 0} {
    puts "Nothing to repair"
    write_db $build/5_eco.odb
    exit
}

# Note the nets and cells before the repair
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair with the extracted parasitics
# Incremental global routing starts first, so that the nets that the repair
# changes are routed again alone.
step "Repair"
set_routing_layers -signal M2-M7 -clock M4-M7
if {$design eq "edp_tile"} {
    set_routing_layers -signal M2-M5 -clock M4-M5
}
global_route -start_incremental
# Repair slew and load first, since the route stage's repair worked on
# global-route estimates and left 34 pins over the slew limit at SS in the
# spine's intake and gather (run top-signoff-1).
if {$slew_misses > 0 || $load_misses > 0} {
    repair_design -slew_margin 10 -cap_margin 10
}
if {$setup_worst < $setup_margin} {
    repair_timing -setup -skip_last_gasp -setup_margin 2
}
if {$hold_worst < $hold_margin} {
    repair_timing -hold -hold_margin 2 -max_buffer_percent 5
}
report_corner_timing "Repair"
puts "Repair: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] load misses"

# Legalise the new cells, with the old ones held in place
# The port and hold buffers keep the padding of the earlier stages.
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
set padded 0
foreach inst [$block getInsts] {
    if {[regexp {^(.*/)?(hold|input)[0-9]+$} [$inst getName]]} {
        dpl::set_padding_inst $inst 1 1
        incr padded
    }
}
detailed_placement -max_displacement {3000 600}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# Take the wires off every net whose pins changed or moved
set touched 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr touched
        }
    }
}
puts "Unrouted $touched nets of new, resized or moved cells"

# Route the changed nets
# Stop after 20 passes, since the router's first pass here covers the whole
# die and its stubborn last passes took up to half an hour each at the top
# (runs top-route-3 and top-route-4). Any markers left stand in the report.
step "Incremental routing"
global_route -end_incremental
detailed_route -output_drc $build/reports/5_eco_drc.rpt -droute_end_iter 20 -save_guide_updates -verbose 1

write_db $build/5_eco.odb
