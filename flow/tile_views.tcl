# Tile abstract views

# Write the timing view of one corner
# Each corner is written in a session of its own, since with several corners
# loaded the fast view takes the slow corner's clock-to-output. The SDC is
# read without the input driver (EDP_VIEWS), which write_timing_model would
# otherwise count into every arc.
source flow/load.tcl
read_db $build/3_place.odb
set ::env(EDP_VIEWS) 1
read_sdc flow/edp_tile.sdc
set_wire_models
estimate_parasitics -placement
set corner [lindex $corners 0]
write_timing_model -library_name edp_tile_$corner -cell_name edp_tile \
    $build/edp_tile_$corner.lib
puts "Wrote $build/edp_tile_$corner.lib"

# Write the physical view once, with the slow corner
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/edp_tile.lef
    puts "Wrote $build/edp_tile.lef"
}
