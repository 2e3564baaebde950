# Slice global routing

source flow/load.tcl
read_db $build/4_cts.odb
set_wire_models
set_dont_use $dont_use
file mkdir $build/reports

# Route signals on M2 to M7 and keep M8 and M9 for power
# M6 and M7 carry the buses over the tiles from the spread pins, and the
# first pass of global routing overflowed 9,000 times on M6 in the band above
# the north tiles, so M6 and M7 keep all their tracks.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M5 0.2
set_global_routing_layer_adjustment M6-M7 0.0

# Hold the trunk and the H-tree alone to M6 and M7
# The router gives the clock layers to every non-leaf net typed as a clock,
# and retypes the timer's clock nets as clocks when it starts. With the
# spine's 1,400 short tree nets on M6 and M7, global routing had not
# converged after 35 minutes, and with clock layers of M4 to M7 it took the
# trunk onto M4 and M5 (run top-route-1). The first global route therefore
# runs before the SDC is read, with only the trunk and H-tree nets typed as
# clocks, and the other tree nets get their type back before repair. The
# wide-wire rule stays on the trunk and H-tree only.
set block [ord::get_db_block]
set tree_nets {}
foreach inst [$block getInsts] {
    if {[regexp {^clock_(trunk|root|branch)} [$inst getName]]} {
        foreach term [$inst getITerms] {
            if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
                dict set tree_nets [[$term getNet] getName] 1
            }
        }
    }
}
set rule [$block findNonDefaultRule clock_wide]
set cleared 0
set retyped {}
foreach net [$block getNets] {
    if {[dict exists $tree_nets [$net getName]]} {
        $net setNonDefaultRule $rule
        continue
    }
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr cleared
    }
    if {[$net getSigType] eq "CLOCK"} {
        $net setSigType SIGNAL
        lappend retyped $net
    }
}
puts "Wide-wire rule on [dict size $tree_nets] trunk and H-tree nets, rule taken off $cleared tree nets,\
    [llength $retyped] other clock nets routed as signals"

# Route globally
step "Global routing"
global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $build/reports/5_congestion.rpt

# Give the other tree nets their clock type back and read the constraints
# The wires are estimated first, because the SDC takes its port budgets'
# reference register from the clock arrivals at the time it is read. Read
# without wires, it took a register whose arrival later read 18 ps early, and
# the input paths then read 18 ps better than in sign-off (run top-signoff-2).
foreach net $retyped {
    $net setSigType CLOCK
}
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc flow/$design.sdc
set_propagated_clock [all_clocks]
report_corner_timing "Global routing"
report_check_types -max_slew -max_capacitance -violators > $build/reports/5_groute_electrical.rpt

# Repair slew, load and timing on the global routes
# The hold margin is 5 ps here. Hold at FF read 14 ps worse on the detailed
# routes at input ports (run top-route-10), but a 20 ps margin put 11,094
# endpoints under repair, which had not finished its first pass after 10
# minutes (run top-route-11). The ECO stage repairs the rest on the routed
# wires. Buffers on the west port nets start over the tiles, where no rows
# lie, so legalisation may move them far.
step "Repair at global routing"
# Nets that repair and legalisation change are routed again with the clock
# layers of M4 to M7, as in the ECO stage.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
# Repair setup with 60 ps to spare, and keep the hold repair from spending it.
# The kept queue's read select tree lost 20.6 ps from global to detailed
# routes and 20.7 ps more in the ECO's slew repair, so with 5 ps to spare here
# the slice missed setup by 40.4 ps (run top-route-18). With 30 ps to spare
# the repair stopped after one threshold swap at +34.1 ps, and rerouting the
# repaired nets took that to +17.9 ps (run top-route-19).
repair_timing -setup -skip_last_gasp -setup_margin 60
repair_timing -hold -hold_margin 5 -setup_margin 60 -max_buffer_percent 20
# Pad the port and hold buffers, as in the clock tree stage.
set padded 0
foreach inst [$block getInsts] {
    if {[regexp {^(.*/)?(hold|input)[0-9]+$} [$inst getName]]} {
        dpl::set_padding_inst $inst 1 1
        incr padded
    }
}
detailed_placement -max_displacement {3000 600}
global_route -end_incremental -congestion_report_file $build/reports/5_congestion_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_corner_timing "Repair at global routing"
report_check_types -max_slew -max_capacitance -violators > $build/reports/5_repair_electrical.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $build/reports/5_groute_setup.rpt
write_db $build/5_1_groute.odb
