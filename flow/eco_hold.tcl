# Hold ECO on the timing ECO's database

# Repair the hold misses that the final extraction still shows
# The timing ECO routes the whole die again after its repair, and a port path
# that it left alone at +12 ps then read -15.5 ps at FF (run top-route-22).
# This stage times the timing ECO's routed database, adds hold buffers where
# it still misses, and routes only the nets that the buffers change. With nothing to repair it writes the database
# unchanged.
source flow/load.tcl
read_db $build/5_eco.odb
set_wire_models
set_dont_use $dont_use
file mkdir $build/reports
set block [ord::get_db_block]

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
set hold_margin 12e-12
set trigger 3e-12
if {[sta::worst_slack -min] >= $trigger} {
    puts "Nothing to repair"
    write_db $build/5_hold.odb
    exit
}

# Note the cells before the repair
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair hold with the changed nets timed without wire
# As in the timing ECO, the repair counts on no wire delay that routing may
# not give.
step "Repair"
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
set_wire_rc -signal -resistance 1e-6 -capacitance 1e-6
repair_timing -hold -hold_margin 12 -max_buffer_percent 2
set_wire_models
report_corner_timing "Repair"

# Legalise the new cells, with the others held in place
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

# Take the wires off the nets of the new buffers
set touched 0
set added 0
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
        continue
    }
    incr added
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr touched
        }
    }
}
puts "Unrouted $touched nets of $added new cells"
global_route -end_incremental

# Route the changed nets in detail
step "Detailed routing"
detailed_route -output_drc $build/reports/5_hold_drc.rpt -droute_end_iter 22 -verbose 1

write_db $build/5_hold.odb
