# Slice global routing for congestion

source flow/load.tcl
read_db $build/3_place.odb
read_sdc flow/edp_slice.sdc
set_wire_models

# Route signals on M2 to M7 and keep M8 and M9 for power
# M6 and M7 carry the buses over the tiles from the spread pins, so they keep
# more of their tracks.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.1

# Route and report the congestion
step "Global routing"
global_route -allow_congestion -verbose \
    -congestion_report_file $build/reports/4_groute_congestion.rpt
estimate_parasitics -global_routing
report_corner_timing "Global routing"

# Repair setup with the global route's parasitics
# The port nets over the tiles route much longer than the placement estimate.
# Slew and load are not repaired here, because the buffers that repair_design
# puts on those nets land over the tiles, where no row lies, and legalisation
# pulls them back into the spine (the key paths fell to -58.7 ps in place-2).
set_dont_use $dont_use
step "Repair timing"
repair_timing -setup -skip_last_gasp

# Legalise the repair and route the nets that it changed
step "Incremental global routing"
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
    -congestion_report_file $build/reports/4_groute_repair_congestion.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_corner_timing "Global routing repair"

# Report the worst paths at the slow corner
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $build/reports/4_groute_setup.rpt
report_checks -path_delay max -group_path_count 200 -format end \
    -digits 1 > $build/reports/4_groute_endpoints.rpt

write_db $build/4_groute.odb
