# Slice detailed routing

source flow/load.tcl
read_db $build/5_1_groute.odb
set ::clock_tree_built 1
read_sdc flow/$design.sdc
set_propagated_clock [all_clocks]
set_wire_models
file mkdir $build/reports
set_routing_layers -signal M2-M7 -clock M4-M7

# Repair antennas
# ASAP7's technology LEF has no antenna rules and the kit no diode cell, so
# the repair runs only if the check finds a violation.
step "Antenna check"
if {[check_antennas -report_file $build/reports/5_antenna_groute.rpt] > 0} {
    repair_antennas -iterations 5
}

# Route in detail
# Stop after 22 passes. Run top-route-3 reached 31 markers by then and needed
# 21 more passes, some of half an hour, to reach 25. The marked nets are
# routed again below from their guides instead.
step "Detailed routing"
detailed_route -output_drc $build/reports/5_route_drc.rpt -droute_end_iter 22 -verbose 1
write_db $build/5_route_first.odb

# Reroute the nets at the remaining markers
# Take the wires off each signal net that a marker names and route it again
# from its guides. The clk port net is left to the ECO stage, which also
# takes its rule off.
set block [ord::get_db_block]
set marked {}
set report [open $build/reports/5_route_drc.rpt]
foreach line [split [read $report] \n] {
    if {![string match "*srcs:*" $line]} {
        continue
    }
    foreach source [regexp -all -inline {net:\S+} $line] {
        set name [string range $source 4 end]
        if {$name ne "clk"} {
            dict set marked $name 1
        }
    }
}
close $report
set unrouted 0
foreach name [dict keys $marked] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unrouted
    }
}
puts "Unrouted $unrouted nets at [dict size $marked] marked nets"
if {$unrouted > 0} {
    step "Detailed routing of the marked nets"
    detailed_route -output_drc $build/reports/5_route_drc.rpt -droute_end_iter 20 -verbose 1
}
check_antennas -report_file $build/reports/5_antenna.rpt

write_db $build/5_route.odb
