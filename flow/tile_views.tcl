# Tile abstract views

# Write the timing view of one corner from the routed tile
# Each corner is written in a session of its own, since with several corners
# loaded the fast view takes the slow corner's clock-to-output. The SDC is
# read without the input driver (EDP_VIEWS), which write_timing_model would
# otherwise count into every arc.
source flow/load.tcl
read_db $build/6_final.odb
set ::env(EDP_VIEWS) 1
set ::clock_tree_built 1
read_sdc flow/edp_tile.sdc
set_propagated_clock [all_clocks]
set_wire_models
set corner [lindex $corners 0]
read_spef -corner $corner $build/6_final.spef

# Take the external load off the outputs before any timing
# write_timing_model sets the SDC's load aside, but a driver already timed
# with it keeps it, and each clock-to-output arc then counts the load twice.
set_load 0 [all_outputs]
report_corner_timing "Views"

# Record the mean register arrival of each clock
# The top sets its spine tree's latency from the clk figure (DR-12).
set record [open $build/edp_tile_clock_$corner.tcl w]
foreach clock {clk ring_clk} {
    set arrival [mean_clock_arrival $clock]
    puts $record [format "set tile_clock_arrival(%s,%s) %.1f" $clock $corner $arrival]
    puts [format "Mean register arrival of %s at %s: %.1f ps" $clock $corner $arrival]
}
close $record

# Write the timing view
# The fast view takes the earliest clock-to-output arrivals, for hold.
source flow/timing_view.tcl
write_timing_view edp_tile $corner $build/edp_tile_$corner.lib

# Write the physical view once, with the slow corner
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/edp_tile.lef
    puts "Wrote $build/edp_tile.lef"
}
