# Scan chain order by clock leaf

# Put each chain or spine segment in order leaf by leaf, once the trees are built
# A hop between two flops of one leaf net sees almost no skew, and a hop
# between leaves sees the difference of their arrivals. In run top-cts-1 the
# chains were ordered by location before the tree, 5,600 of the 9,359 spine
# hops crossed leaves, and they took 7,755 hold buffers, while hops inside
# one leaf took none. The chains and segments keep their flops and their
# ends, and only the order inside each one changes. Sourced by
# flow/tile_cts.tcl and flow/top_cts.tcl, with the database loaded.

set reorder_in $build/3_stitch_chains.tsv
set reorder_out $build/4_cts_chains.tsv

# Locate a flop by its centre, in microns
proc flop_point {inst} {
    set box [$inst getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Measure the Manhattan distance between two points
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Name the clock leaf net of a flop
proc leaf_net {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName] has no clock net"
    }
    return [$net getName]
}

# Tell whether a flop's output feeds only the next flop
# A synchroniser's first stage feeds its second stage alone, and the two stay
# together, the first ahead of the second.
proc feeds_only {inst next} {
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
        set sink [$iterm getInst]
        if {$sink ne $inst && $sink ne $next} {
            return 0
        }
    }
    return 1
}

# Order units by nearest neighbour from a point
# A unit is a list of flops, entered at its first and left at its last.
proc nearest_order {units point} {
    set order {}
    while {[llength $units] > 0} {
        set best 0
        set best_distance ""
        set index 0
        foreach unit $units {
            set gap [distance $point [flop_point [lindex $unit 0]]]
            if {$best_distance eq "" || $gap < $best_distance} {
                set best $index
                set best_distance $gap
            }
            incr index
        }
        set unit [lindex $units $best]
        lappend order $unit
        set point [flop_point [lindex $unit end]]
        set units [lreplace $units $best $best]
    }
    return $order
}

# Count the hops that cross leaves and add up their length
proc hop_figures {flops} {
    set crossings 0
    set length 0.0
    foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
        if {[leaf_net $from] ne [leaf_net $to]} {
            incr crossings
        }
        set length [expr {$length + [distance [flop_point $from] [flop_point $to]]}]
    }
    return [list $crossings $length]
}

# Check that a recorded segment is stitched as recorded
proc check_segment {name flops tile_pin} {
    set net [[[lindex $flops 0] findITerm SI] getNet]
    foreach inst [lrange $flops 1 end] previous [lrange $flops 0 end-1] {
        if {[[$inst findITerm SI] getNet] ne [[$previous findITerm QN] getNet]} {
            error "chain $name: [$inst getName] does not follow [$previous getName]"
        }
    }
    if {[$tile_pin getNet] ne [[[lindex $flops end] findITerm QN] getNet]} {
        error "chain $name: the tile pin is not driven by [[lindex $flops end] getName]"
    }
    return $net
}

# Read the stitch record
set file [open $reorder_in]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file
set records {}
set before_crossings 0
set after_crossings 0
set before_length 0.0
set after_length 0.0
foreach line $lines {
    # A tile's record has no spine segment, and its chain runs from port to port
    if {$level eq "tile"} {
        lassign [split $line "\t"] name clock input output chain_length names
        set spine_length $chain_length
        set passes ""
    } else {
        lassign [split $line "\t"] name clock input output chain_length spine_length passes names
    }
    # Split the names at spaces, since they hold backslashes that a list would read.
    set flops {}
    foreach flop_name [split $names " "] {
        set inst [$block findInst $flop_name]
        if {$inst eq "NULL"} {
            error "chain $name: no flop $flop_name"
        }
        lappend flops $inst
    }
    if {[llength $flops] != $spine_length} {
        error "chain $name: $spine_length flops recorded, [llength $flops] named"
    }

    # Find the pin at the segment's end
    # At the top it is the scan input of the first tile that the chain passes.
    # In the tile it is the output port, or the input of the port's buffer.
    if {$level eq "tile"} {
        set tile_pin [$block findBTerm $output]
        set port_driver ""
        foreach iterm [[$tile_pin getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set port_driver [$iterm getInst]
            }
        }
        if {$port_driver ne "" && [string match BUF* [[$port_driver getMaster] getName]]} {
            set tile_pin [$port_driver findITerm A]
        }
    } else {
        lassign [split [lindex [split $passes " "] 0] /] tile tile_chain
        set pin_name [expr {$tile_chain eq "ring" ? "scan_ring_in" : "scan_in\[$tile_chain\]"}]
        set tile_pin [[$block findInst $tile] findITerm $pin_name]
        if {$tile_pin eq "NULL"} {
            error "chain $name: no pin $tile/$pin_name"
        }
    }

    # Split the segment into units, each first stage with its second stage
    set input_net [check_segment $name $flops $tile_pin]
    set units {}
    for {set index 0} {$index < [llength $flops]} {incr index} {
        set inst [lindex $flops $index]
        set next [lindex $flops [expr {$index + 1}]]
        if {$next ne "" && [feeds_only $inst $next]} {
            lappend units [list $inst $next]
            incr index
        } else {
            lappend units [list $inst]
        }
    }

    # Group the units by leaf and order the groups from the input port
    set groups [dict create]
    foreach unit $units {
        dict lappend groups [leaf_net [lindex $unit 0]] $unit
    }
    set bterm [$block findBTerm $input]
    set box [$bterm getBBox]
    set point [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set order {}
    while {[dict size $groups] > 0} {
        set best ""
        set best_distance ""
        dict for {leaf members} $groups {
            foreach unit $members {
                set gap [distance $point [flop_point [lindex $unit 0]]]
                if {$best_distance eq "" || $gap < $best_distance} {
                    set best $leaf
                    set best_distance $gap
                }
            }
        }
        set ordered [nearest_order [dict get $groups $best] $point]
        set order [concat $order $ordered]
        set point [flop_point [lindex [lindex $ordered end] end]]
        set groups [dict remove $groups $best]
    }

    # Keep a first stage off the start of the chain
    if {[llength [lindex $order 0]] > 1} {
        for {set index 1} {$index < [llength $order]} {incr index} {
            if {[llength [lindex $order $index]] == 1} {
                set single [lindex $order $index]
                set order [linsert [lreplace $order $index $index] 0 $single]
                break
            }
        }
    }
    set new_flops [concat {*}$order]
    if {[llength $new_flops] != [llength $flops]} {
        error "chain $name: the new order holds [llength $new_flops] flops, not [llength $flops]"
    }

    # Stitch the segment again in the new order
    $tile_pin disconnect
    foreach inst $flops {
        [$inst findITerm SI] disconnect
    }
    set net $input_net
    foreach inst $new_flops {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
    }
    $tile_pin connect $net
    check_segment $name $new_flops $tile_pin

    # Report the hops across leaves before and after
    lassign [hop_figures $flops] crossings length
    lassign [hop_figures $new_flops] new_crossings new_length
    puts [format "Chain %s: %d flops on %d leaves, hops across leaves %d to %d, hop wire %.0f to %.0f um" \
        $name [llength $new_flops] [llength [lsort -unique [lmap inst $new_flops {leaf_net $inst}]]] \
        $crossings $new_crossings $length $new_length]
    incr before_crossings $crossings
    incr after_crossings $new_crossings
    set before_length [expr {$before_length + $length}]
    set after_length [expr {$after_length + $new_length}]
    set new_names [join [lmap inst $new_flops {$inst getName}] " "]
    if {$level eq "tile"} {
        lappend records [join [list $name $clock $input $output $chain_length $new_names] "\t"]
    } else {
        lappend records [join [list $name $clock $input $output $chain_length $spine_length $passes $new_names] "\t"]
    }
}
puts [format "Scan order by leaf: hops across leaves %d to %d, hop wire %.0f to %.0f um" \
    $before_crossings $after_crossings $before_length $after_length]

# Write the new chain record
set file [open $reorder_out w]
puts $file [join $records "\n"]
close $file
