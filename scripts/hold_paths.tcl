# Hold buffer paths of the tile

# Read the settings
# DATABASE and SPEF may name another run's files. The report reads the fast
# corner only, where hold is at its worst.
set database build/edp_tile/6_final.odb
if {[info exists ::env(DATABASE)]} {
    set database $::env(DATABASE)
}
set spef build/edp_tile/6_final.spef
if {[info exists ::env(SPEF)]} {
    set spef $::env(SPEF)
}
# A flop's capture clock counts as late this many ps after the mean register arrival.
set late_margin 20.0
puts "hold_paths: $database"
if {![file readable $database]} {
    puts "hold_paths: FAIL database $database cannot be read"
    exit 1
}

# Read the cells at the fast corner and the database
set ::env(DESIGN) edp_tile
set ::env(CORNER) fast
source flow/load.tcl
step "Reading $database"
read_db $database
set block [ord::get_db_block]

# Count the standard cell area as the cell check does
# Fill, decap and tap cells are left out, and so are the SRAMs.
step "Finding hold buffers"
set cell_area 0.0
set hold_buffers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master isPad]} {
        continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}
        || [string match FILLER* $name] || [string match DECAP* $name] || [string match TAPCELL* $name]} {
        continue
    }
    set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $size}]
    set instance_name [$inst getName]
    if {[regexp {^hold[0-9]+$} [lindex [split $instance_name /] end]]} {
        set hold_area($instance_name) $size
        lappend hold_buffers $inst
    }
}
set hold_count [llength $hold_buffers]
if {$hold_count == 0} {
    puts "hold_paths: FAIL no cell named hold<number> in $database, so there is nothing to trace"
    exit 1
}
puts [format "Found %d hold buffers in %.1f um2 of standard cells" $hold_count $cell_area]

# Constrain and time the tile as the views are written
# The SDC keeps its input driver here, as in the flow's hold repair.
step "Reading constraints and parasitics"
set ::clock_tree_built 1
read_sdc flow/edp_tile.sdc
set_propagated_clock [all_clocks]
set_wire_models
read_spef -corner fast $spef
report_corner_timing "Extracted"

# Take the mean register arrival of each clock
step "Measuring clock arrival"
foreach clock {clk ring_clk} {
    set mean_arrival($clock) [mean_clock_arrival $clock]
    puts [format "Mean register arrival of %s at fast: %.1f ps" $clock $mean_arrival($clock)]
}

# Follow a hold buffer's output to the pins that are not hold buffers
# Each result is a list of {kind instance pin}, where kind is port or pin.
# Results are kept per buffer, since a chain is walked from each of its buffers.
proc chain_ends {inst} {
    global chain_end
    set key [$inst getName]
    if {[info exists chain_end($key)]} {
        return $chain_end($key)
    }
    set ends {}
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    if {$output ne "" && [$output getNet] ne "NULL"} {
        set net [$output getNet]
        foreach bterm [$net getBTerms] {
            lappend ends [list port "" [$bterm getName]]
        }
        foreach iterm [$net getITerms] {
            if {$iterm eq $output || ![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[regexp {^hold[0-9]+$} [lindex [split [$load getName] /] end]]} {
                lappend ends {*}[chain_ends $load]
            } else {
                lappend ends [list pin [$load getName] [[$iterm getMTerm] getName]]
            }
        }
    }
    set chain_end($key) $ends
    return $ends
}

# Read the mid arrival of a register's clock and the clock's name
proc capture_clock {instance} {
    set pin [get_pins -quiet $instance/CLK]
    if {$pin eq ""} {
        return {}
    }
    return [clock_pin_arrival $pin]
}
proc clock_pin_arrival {pin} {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        return {}
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    return [list [get_property [lindex $clocks 0] full_name] [expr {($early + $late) / 2.0}]]
}

# Sort one end into its path class
proc end_class {end} {
    global mean_arrival late_margin block
    lassign $end kind instance pin
    if {$kind eq "port"} {
        return output
    }
    set master [[$block findInst $instance] getMaster]
    set cell [$master getName]
    if {$cell eq "fakeram_256x128"} {
        return sram
    }
    if {![regexp {^S?DFF|^SDF} $cell]} {
        return other
    }
    if {$pin eq "SI"} {
        return scan
    }
    if {$pin ne "D"} {
        return other
    }
    set clock [capture_clock $instance]
    if {$clock eq ""} {
        return flop
    }
    lassign $clock name arrival
    if {$arrival - $mean_arrival($name) > $late_margin} {
        return late
    }
    return flop
}

# Measure each flop's clock arrival from the mean
# The SRAM clocks are left out, as in the mean.
foreach pin [all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] eq "fakeram_256x128"} {
        continue
    }
    set clock [clock_pin_arrival $pin]
    if {$clock ne ""} {
        lassign $clock name arrival
        lappend offsets(registers,$name) [expr {$arrival - $mean_arrival($name)}]
    }
}

# Trace every hold buffer
# A buffer that serves ends of several classes goes to the first of them
# in the order of the table, and is counted as mixed.
step "Tracing $hold_count hold buffers"
set classes {sram scan late flop output other}
set title(sram) "SRAM input pins"
set title(scan) "Scan hops (flop SI)"
set title(late) "Flop D, late capture clock"
set title(flop) "Flop D, other"
set title(output) "Output ports"
set title(other) "Other pins"
foreach class $classes {
    set buffers($class) 0
    set area($class) 0.0
}
set mixed 0
set done 0
foreach inst $hold_buffers {
    set found {}
    foreach end [lsort -unique [chain_ends $inst]] {
        if {![info exists class_of($end)]} {
            set class_of($end) [end_class $end]
        }
        lappend found $class_of($end)
        dict set served $class_of($end) $end 1
    }
    set found [lsort -unique $found]
    if {[llength $found] == 0} {
        set found other
    }
    if {[llength $found] > 1} {
        incr mixed
    }
    foreach class $classes {
        if {$class in $found} {
            break
        }
    }
    set class_of_buffer([$inst getName]) $class
    incr buffers($class)
    set area($class) [expr {$area($class) + $hold_area([$inst getName])}]
    incr done
    if {$done % 1000 == 0} {
        puts "  traced $done of $hold_count"
    }
}
puts "  traced $done of $hold_count, $mixed serve ends of more than one class"

# Measure the capture clock of the flop ends served
foreach {class group} {late flop flop flop scan scan} {
    if {![dict exists $served $class]} {
        continue
    }
    foreach end [dict keys [dict get $served $class]] {
        set clock [capture_clock [lindex $end 1]]
        if {$clock ne ""} {
            lassign $clock name arrival
            lappend offsets($group,$name) [expr {$arrival - $mean_arrival($name)}]
        }
    }
}

# Read the hold slack at each end that a hold buffer serves
step "Reading hold slack"
proc end_slack {end} {
    lassign $end kind instance pin
    if {$kind eq "port"} {
        return [get_property [get_ports $pin] slack_min]
    }
    return [get_property [get_pins $instance/$pin] slack_min]
}
foreach class $classes {
    set slacks($class) {}
    if {[dict exists $served $class]} {
        foreach end [dict keys [dict get $served $class]] {
            set slack [end_slack $end]
            if {[string is double -strict $slack] && abs($slack) < 1e6} {
                lappend slacks($class) $slack
            }
        }
    }
}

# Follow each other end to the endpoint of its worst hold path
# Most of these ends are gates and buffers in front of a register or a port,
# so the endpoint beyond them shows which path the buffers serve.
# Silence the warning of no common period between clk and ring_clk, which
# every path search repeats.
suppress_message STA 1010
step "Tracing past [expr {[dict exists $served other] ? [dict size [dict get $served other]] : 0}] other ends"
proc path_end {end} {
    lassign $end kind instance pin
    set paths [find_timing_paths -path_delay min -through [get_pins $instance/$pin] -group_path_count 1]
    if {[llength $paths] == 0} {
        return ""
    }
    set endpoint [get_property [lindex $paths 0] endpoint]
    if {[$endpoint is_top_level_port]} {
        return [list port "" [get_full_name $endpoint]]
    }
    set iterm [lindex [sta::sta_to_db_pin $endpoint] 0]
    return [list pin [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}
set beyond_classes {sram scan late flop output other none}
set title(none) "No timed path"
foreach class $beyond_classes {
    set beyond_buffers($class) 0
    set beyond_area($class) 0.0
    set beyond_slacks($class) {}
}
set done 0
if {[dict exists $served other]} {
    foreach end [dict keys [dict get $served other]] {
        incr done
        if {$done % 200 == 0} {
            puts "  traced $done"
        }
        set endpoint [path_end $end]
        if {$endpoint eq ""} {
            set beyond($end) none
            continue
        }
        if {![info exists class_of($endpoint)]} {
            set class_of($endpoint) [end_class $endpoint]
        }
        set beyond($end) $class_of($endpoint)
        set beyond_end($end) $endpoint
        lappend beyond_slacks($beyond($end)) [end_slack $end]
    }
}
foreach inst $hold_buffers {
    if {$class_of_buffer([$inst getName]) ne "other"} {
        continue
    }
    set found {}
    foreach end [chain_ends $inst] {
        if {[info exists beyond($end)]} {
            lappend found $beyond($end)
        }
    }
    set chosen none
    foreach class $beyond_classes {
        if {$class in $found} {
            set chosen $class
            break
        }
    }
    incr beyond_buffers($chosen)
    set beyond_area($chosen) [expr {$beyond_area($chosen) + $hold_area([$inst getName])}]
}

# Report the classes
# Worst and median are over the ends that each class's buffers serve.
proc median {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    if {$count == 0} {
        return ""
    }
    if {$count % 2} {
        return [lindex $sorted [expr {$count / 2}]]
    }
    return [expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}
proc slack_text {value} {
    if {$value eq ""} {
        return [format "%8s" -]
    }
    return [format "%8.1f" $value]
}
puts [format "Late capture clock: more than %.0f ps after the mean register arrival, which is %.1f ps on clk and %.1f ps on ring_clk" \
    $late_margin $mean_arrival(clk) $mean_arrival(ring_clk)]
foreach {what group} {registers registers "flop D ends" flop "scan hop ends" scan} {
    foreach clock {clk ring_clk} {
        if {![info exists offsets($group,$clock)]} {
            continue
        }
        set sorted [lsort -real $offsets($group,$clock)]
        set late 0
        foreach offset $sorted {
            if {$offset > $late_margin} {
                incr late
            }
        }
        puts [format "  clock at the %d %s on %s: %+.1f to %+.1f ps from the mean, %d late" \
            [llength $sorted] $what $clock [lindex $sorted 0] [lindex $sorted end] $late]
    }
}
puts [format "%-28s %8s %10s %7s %6s %8s %8s" Class Buffers Area(um2) Share Ends Worst Median]
set total_area 0.0
foreach class $classes {
    set worst [expr {[llength $slacks($class)] ? [tcl::mathfunc::min {*}$slacks($class)] : ""}]
    set ends_served [expr {[dict exists $served $class] ? [dict size [dict get $served $class]] : 0}]
    puts [format "%-28s %8d %10.1f %6.2f%% %6d %s %s" $title($class) $buffers($class) $area($class) \
        [expr {100.0 * $area($class) / $cell_area}] $ends_served [slack_text $worst] [slack_text [median $slacks($class)]]]
    set total_area [expr {$total_area + $area($class)}]
}
puts [format "%-28s %8d %10.1f %6.2f%%" "All hold buffers" $hold_count $total_area [expr {100.0 * $total_area / $cell_area}]]
puts "Other pins by the endpoint of their worst hold path"
foreach class $beyond_classes {
    if {$beyond_buffers($class) == 0 && [llength $beyond_slacks($class)] == 0} {
        continue
    }
    set worst [expr {[llength $beyond_slacks($class)] ? [tcl::mathfunc::min {*}$beyond_slacks($class)] : ""}]
    puts [format "  %-26s %8d %10.1f %6.2f%% %6d %s %s" $title($class) $beyond_buffers($class) $beyond_area($class) \
        [expr {100.0 * $beyond_area($class) / $cell_area}] [llength $beyond_slacks($class)] [slack_text $worst] \
        [slack_text [median $beyond_slacks($class)]]]
}
puts "Slack is hold slack at FF in ps, the worst over each end's paths."

# Name the pins in the other class
if {[dict exists $served other]} {
    puts "Other ends by cell and pin"
    foreach end [dict keys [dict get $served other]] {
        lassign $end kind instance pin
        set cell [[[$block findInst $instance] getMaster] getName]
        incr other_pins($cell/$pin)
    }
    foreach key [lsort [array names other_pins]] {
        puts [format "  %-28s %6d" $key $other_pins($key)]
    }
}
foreach end [lsort [array names beyond]] {
    if {$beyond($end) eq "none"} {
        puts "  [lindex $end 1]/[lindex $end 2] is on no timed path"
    } elseif {$beyond($end) eq "other"} {
        puts "  [lindex $end 1]/[lindex $end 2] leads to [join [lrange $beyond_end($end) 1 2] /]"
    }
}
puts "hold_paths: done"
exit 0
