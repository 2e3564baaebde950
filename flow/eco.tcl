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

# Legalise the new and resized cells, with the others held in place
# A resized cell moves too, since two cells held in place after upsizing
# overlapped their neighbours and stopped the final stage (run top-route-9).
# The port and hold buffers keep the padding of the earlier stages.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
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
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    lappend changed $inst
}

# Take the wires off the nets of one instance's pins
proc unroute_pins {inst} {
    set count 0
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    return $count
}
set touched 0
foreach inst $changed {
    incr touched [unroute_pins $inst]
}
puts "Unrouted $touched nets of [llength $changed] new, resized or moved cells"

# Route the changed nets
global_route -end_incremental

# Take the wires off the nets of the changed cells' neighbours
# With the old wires standing, the router can find a pin of an old cell
# without an access point and stop (DRT-1231). The guides of these nets
# stay, so they are routed again in place. In run top-route-9 this did not
# prevent the stop, which came at a flop elsewhere, and the 1,200 nets
# routed again among the standing wires stuck at 1,116 violations, so the
# stage does not yet serve the top.
set margin [ord::microns_to_dbu 1.0]
set boxes {}
foreach inst $changed {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set neighbours 0
set unrouted 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach area $boxes {
        lassign $area left bottom right top
        if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
            incr neighbours
            incr unrouted [unroute_pins $inst]
            break
        }
    }
}
puts "Unrouted $unrouted more nets of $neighbours cells within 1 um of them"

# Route in detail, clearing any pin that still has no access point
# Stop after 20 passes, since the router's stubborn last passes took up to
# half an hour each at the top (runs top-route-3 and top-route-4). Any
# markers left stand in the report. On DRT-1231 the pin's cell and its
# neighbours lose their wires, and the route starts again, three times at most.
step "Incremental routing"
set attempt 1
while {[catch {tee -variable route_log [list detailed_route -output_drc $build/reports/5_eco_drc.rpt \
    -droute_end_iter 20 -save_guide_updates -verbose 1]} message]} {
    if {$attempt >= 3 || ![regexp {Pin (\S+) does not have access point} $route_log -> pin_name]} {
        error "detailed routing stopped: $message"
    }
    set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "detailed routing stopped at $pin_name, whose cell is not found"
    }
    puts "No access point at $pin_name, routing its cell's nets again"
    incr attempt
    set unrouted [unroute_pins $inst]
    set box [$inst getBBox]
    foreach other [$block getInsts] {
        set near [$other getBBox]
        if {![[$other getMaster] isBlock] && [$near xMax] > [$box xMin] - $margin && [$near xMin] < [$box xMax] + $margin
            && [$near yMax] > [$box yMin] - $margin && [$near yMin] < [$box yMax] + $margin} {
            incr unrouted [unroute_pins $other]
        }
    }
    puts "Unrouted $unrouted nets, attempt $attempt"
}

write_db $build/5_eco.odb
