# Tile clock tree check

# Read the routed tile named by DATABASE with its extraction named by SPEF,
# and time it at SS with the flow's SDC. The targets are the specification's,
# in its clocking section.
set database $::env(DATABASE)
set spef $::env(SPEF)
puts "tile_clock: $database with $spef"
set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}
proc pass {message} {
    puts "pass $message"
}
foreach file [list $database $spef] {
    if {![file readable $file]} {
        puts "FAIL $file cannot be read"
        puts "tile_clock: FAILED, missing input"
        exit 1
    }
}

# Load the tile at SS
set ::env(DESIGN) edp_tile
set ::env(CORNER) slow
source flow/load.tcl
read_db $database
set ::clock_tree_built 1
read_sdc flow/edp_tile.sdc
set_propagated_clock [all_clocks]
set_wire_models
read_spef $spef
sta::worst_slack -max
sta::worst_slack -min
set block [ord::get_db_block]

# Targets
set spread_limit 60.0
set insertion_limit 250.0

# Find a pin's rising clock arrival, in ps
# The arrival is taken midway between the early and the late one, as flat
# timing and the sign-off command take it, so that the 5% derates do not
# count into the tree's own spread and insertion.
proc arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
    set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
    if {$late eq "NULL" || $early eq "NULL"} {
        return ""
    }
    return [expr {([$late arrival] + [$early arrival]) * 0.5e12}]
}

# Gather the register arrivals of each clock
# The SRAM clock pins are kept apart, since they are clocked ahead of the
# flops on purpose.
foreach clock {clk ring_clk} {
    set times($clock) {}
    set unclocked 0
    foreach pin [get_pins -quiet [all_registers -clock [get_clocks $clock] -clock_pins]] {
        set time [arrival $pin]
        if {$time eq ""} {
            incr unclocked
            continue
        }
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[[$inst getMaster] isBlock]} {
            set sram_time([$inst getName]) $time
            continue
        }
        lappend times($clock) [list $time [sta::get_full_name $pin]]
    }
    if {[llength $times($clock)] == 0} {
        fail "no register arrival on $clock"
        continue
    }
    if {$unclocked} {
        fail "$unclocked register clock pins of $clock have no arrival"
    }
    set sorted [lsort -real -index 0 $times($clock)]
    lassign [lindex $sorted 0] early early_pin
    lassign [lindex $sorted end] late late_pin
    set total 0.0
    foreach entry $sorted {
        set total [expr {$total + [lindex $entry 0]}]
    }
    set mean($clock) [expr {$total / [llength $sorted]}]
    puts [format "%s: %d registers, arrival %.1f to %.1f ps, mean %.1f ps" $clock [llength $sorted] \
        $early $late $mean($clock)]
    puts "  earliest $early_pin"
    puts "  latest $late_pin"
    set spread($clock) [expr {$late - $early}]
}

# Judge the spread and insertion of clk
if {[info exists spread(clk)]} {
    if {$spread(clk) <= $spread_limit} {
        pass [format "clk register arrival spread %.1f ps at SS, at most %.0f" $spread(clk) $spread_limit]
    } else {
        fail [format "clk register arrival spread %.1f ps at SS, at most %.0f" $spread(clk) $spread_limit]
    }
    if {$mean(clk) <= $insertion_limit} {
        pass [format "clk insertion %.1f ps from the clk pin, mean over the registers, at most %.0f" \
            $mean(clk) $insertion_limit]
    } else {
        fail [format "clk insertion %.1f ps from the clk pin, mean over the registers, at most %.0f" \
            $mean(clk) $insertion_limit]
    }
}

# Report the spread of ring_clk, which has no target
if {[info exists spread(ring_clk)]} {
    puts [format "note ring_clk register arrival spread %.1f ps at SS, mean %.1f ps, no target" \
        $spread(ring_clk) $mean(ring_clk)]
}

# Report the lead of each SRAM clock pin
# The SRAMs are clocked ahead of the flops for their input hold. The lead is
# reported only, since their setup paths keep about 200 ps either way.
set sram_count 0
foreach name [lsort [array names sram_time]] {
    incr sram_count
    if {[info exists mean(clk)]} {
        puts [format "note SRAM %s clocked at %.1f ps, %.1f ps ahead of the register mean" \
            $name $sram_time($name) [expr {$mean(clk) - $sram_time($name)}]]
    }
}
if {$sram_count != 3} {
    fail "$sram_count SRAM clock pins timed on clk, 3 expected"
}

# Report the verdict
if {$failures} {
    puts "tile_clock: FAILED, $failures failures"
    exit 1
}
puts "tile_clock: passed"
