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
# 21 more passes, some of half an hour, to reach 25. Any markers left stand
# in the route report. Routing the marked nets again from their guides began
# with a full pass over the die that raised the count to 273 (run
# top-route-4), so it is not done.
step "Detailed routing"
# The router's own guide updates are saved with the wires, so that the ECO
# stage's routing finds every wire inside its net's guides.
detailed_route -output_drc $build/reports/5_route_drc.rpt -droute_end_iter 22 -save_guide_updates -verbose 1
check_antennas -report_file $build/reports/5_antenna.rpt

write_db $build/5_route.odb

# Extract the routed wires for the ECO stage
# The database is saved first, because extraction drops the router's patches.
step "Extraction"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/5_route.spef
