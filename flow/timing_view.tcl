# Timing view writer

# Write the timing model of the loaded level at one corner
# write_timing_model keeps only the latest arrival at each output, which at
# the next level up reads hold from this one too well. The fast view serves
# hold, so each of its clock-to-output tables is moved down until it gives
# the earliest arrival at the pin's own load, found without derates or
# external load as the model itself is made. The slow and typical views keep
# the latest arrivals. Take the output load off before the session's first
# timing, since a driver already timed with the SDC's load keeps it, and each
# clock-to-output arc then counts it twice.
proc write_timing_view {design corner file} {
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
    write_timing_model -library_name ${design}_$corner -cell_name $design $file
    puts "Wrote $file"
    if {$corner ne "fast"} {
        return
    }

    # Move each clocked table of the written view
    set channel [open $file r]
    set lines [split [read $channel] "\n"]
    close $channel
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
                error "no earliest $table arrival at $pin"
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
    if {$moved == 0 || $moved != 2 * $arcs} {
        error "moved $moved tables of $arcs clock-to-output arcs in $file"
    }
    set channel [open $file w]
    puts -nonewline $channel [join $output "\n"]
    close $channel
    set shifts [lsort -real $shifts]
    puts [format "Moved %d clock-to-output tables earlier by %.1f to %.1f ps" \
        $moved [lindex $shifts 0] [lindex $shifts end]]
}
