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

# Give the fast view the earliest clock-to-output arrivals
# write_timing_model keeps only the latest arrival at each output, which at
# the top reads hold from the tile up to 11 ps too well. The fast view serves
# hold, so each of its clock-to-output tables is moved down until it gives the
# earliest arrival at the pin's own load, found without derates as the model
# itself is made. The slow and typical views keep the latest arrivals.
if {$corner eq "fast"} {
    foreach mode {-early -late} {
        foreach kind {-cell_delay -net_delay} {
            set_timing_derate $mode $kind 1.0
        }
    }

    # Find the earliest arrival at each output, rising and falling
    foreach port [get_ports -filter "direction == output" *] {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            set ends [find_timing_paths -${edge}_to $port -path_delay min]
            if {[llength $ends] == 1} {
                set earliest($name,$edge) [expr {[[lindex $ends 0] data_arrival_time] * 1e12}]
            }
        }
    }
}

write_timing_model -library_name edp_tile_$corner -cell_name edp_tile \
    $build/edp_tile_$corner.lib
puts "Wrote $build/edp_tile_$corner.lib"

# Move the fast view's clocked tables to the earliest arrivals
if {$corner eq "fast"} {
    set file [open $build/edp_tile_$corner.lib r]
    set lines [split [read $file] "\n"]
    close $file
    set pin ""
    set clocked 0
    set table ""
    set moved 0
    set arcs 0
    set shifts {}
    set output {}
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set load 0.0
        } elseif {[regexp {^\s*capacitance : ([0-9.eE+-]+);} $line -> load]} {
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set clocked 0
        } elseif {[regexp {timing_type : rising_edge;} $line]} {
            set clocked 1
            incr arcs
        } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> table]} {
        } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
            set table ""
        } elseif {[regexp {^\s*index_1\("([^"]+)"\)} $line -> axis]} {
            set axis [split [string map {" " ""} $axis] ,]
        } elseif {$clocked && $table ne "" && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head values tail]} {
            if {![info exists earliest($pin,$table)]} {
                puts "Error: no earliest $table arrival at $pin"
                exit 1
            }
            set values [split [string map {" " ""} $values] ,]
            # Read the table at the pin's own load
            set index 0
            while {$index < [llength $axis] - 2 && [lindex $axis [expr {$index + 1}]] < $load} {
                incr index
            }
            set x0 [lindex $axis $index]
            set x1 [lindex $axis [expr {$index + 1}]]
            set y0 [lindex $values $index]
            set y1 [lindex $values [expr {$index + 1}]]
            set latest [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
            set shift [expr {max(0.0, $latest - $earliest($pin,$table))}]
            lappend shifts $shift
            set new {}
            foreach value $values {
                lappend new [format %.5f [expr {$value - $shift}]]
            }
            set line "$head[join $new ,]$tail"
            set table ""
            incr moved
        }
        lappend output $line
    }
    set file [open $build/edp_tile_$corner.lib w]
    puts -nonewline $file [join $output "\n"]
    close $file
    set shifts [lsort -real $shifts]
    puts [format "Moved %d clock-to-output tables earlier by %.1f to %.1f ps" \
        $moved [lindex $shifts 0] [lindex $shifts end]]
    if {$moved == 0 || $moved != 2 * $arcs} {
        puts "Error: moved $moved tables of $arcs clock-to-output arcs"
        exit 1
    }
}

# Write the physical view once, with the slow corner
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/edp_tile.lef
    puts "Wrote $build/edp_tile.lef"
}
