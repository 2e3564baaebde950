# Timing ECO on the routed database

# Repair the hold and setup misses that the extracted wires show
# The route stage repairs on global-route estimates. This stage extracts the
# routed wires, repairs what they still miss at each corner, and routes only
# the nets that the repair touched. With nothing to repair it writes the
# database unchanged.
source flow/load.tcl
read_db $build/5_route.odb
set ::clock_tree_built 1
read_sdc flow/$design.sdc
set_propagated_clock [all_clocks]
set_wire_models
set_dont_use $dont_use
file mkdir $build/reports
set block [ord::get_db_block]

# Extract the routed wires and time both corners
step "Extraction"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/5_eco_before.spef
foreach corner $corners {
    read_spef -corner $corner $build/5_eco_before.spef
}
report_corner_timing "Routed"
set hold_worst [sta::worst_slack -corner fast -min]
set setup_worst [sta::worst_slack -corner slow -max]
set slew_misses [sta::max_slew_violation_count]
set load_misses [sta::max_capacitance_violation_count]
puts "Routed: $slew_misses slew and $load_misses load misses"

# Find the router's markers on the port net of clk
# At the clk pin on M6 the double-width wire meets the single-width pin, and
# the joined shape breaks the rect-only rule (three markers in run
# top-route-1). The net loses the rule and is routed again.
set port_net [$block findNet clk]
set reroute_clock [expr {$port_net ne "NULL" && [$port_net getNonDefaultRule] ne "NULL"}]

# Stop here when both corners meet and nothing is to be routed again
if {$hold_worst >= 0 && $setup_worst >= 0 && $slew_misses == 0 && $load_misses == 0 && !$reroute_clock} {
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
# The margin of 2 ps covers the difference between this extraction and the
# sign-off command's own. Incremental global routing starts first, so that
# the nets that the repair changes are routed again alone.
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
if {$setup_worst < 0} {
    repair_timing -setup -skip_last_gasp
}
if {$hold_worst < 0} {
    repair_timing -hold -hold_margin 2 -max_buffer_percent 5
}
report_corner_timing "Repair"
puts "Repair: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] load misses"

# Legalise the new cells, with the old ones held in place
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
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
if {$reroute_clock} {
    $port_net setNonDefaultRule NULL
    if {[$port_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$port_net getWire]
        incr touched
    }
}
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
detailed_route -output_drc $build/reports/5_eco_drc.rpt -droute_end_iter 20 -verbose 1

write_db $build/5_eco.odb
