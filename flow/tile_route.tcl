# Tile routing

source flow/load.tcl
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc flow/$design.sdc
set_propagated_clock [all_clocks]
set_wire_models
set_dont_use $dont_use
file mkdir $build/reports

# Route the tile on M1 to M5
# M6 and above belong to the top, and M1 is reached only by pin access.
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25

# Route globally
step "Global routing"
global_route -congestion_iterations 30 -congestion_report_file $build/reports/5_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_timing "Global routing"

# Repair slew, load and timing on the global routes
# Slew is repaired with 30% of the limit to spare. With 10%, a fetch select net of 70
# loads, driven from 35 um away, read 0.342 ns at sign-off against 0.32
# (run tile-route-4), as the eco stage found at the top.
step "Repair at global routing"
global_route -start_incremental
repair_design -slew_margin 30 -cap_margin 10
# The margins match the clock tree stage's.
repair_timing -setup -skip_last_gasp -setup_margin 25
repair_timing -hold -hold_margin 14 -max_buffer_percent 20
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_congestion_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_corner_timing "Repair at global routing"

# Repair antennas
# ASAP7's technology LEF has no antenna rules and the kit no diode cell, so
# the repair runs only if the check finds a violation.
step "Antenna check"
if {[check_antennas -report_file $build/reports/5_antenna_groute.rpt] > 0} {
    repair_antennas -iterations 5
}

# Route in detail
step "Detailed routing"
detailed_route -output_drc $build/reports/5_route_drc.rpt -verbose 1
check_antennas -report_file $build/reports/5_antenna.rpt

write_db $build/5_route.odb
