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

write_db $build/4_groute.odb
