# Scan chain stitching

source flow/load.tcl
read_db $build/3_place.odb
set block [ord::get_db_block]
file mkdir $build/reports

# Trace a clock pin back through buffers and clock gates to its port
proc clock_port {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            return [[lindex $bterms 0] getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set iterm [$cell findITerm CLK]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set iterm [$cell findITerm A]
        } else {
            error "clock of [[$iterm getInst] getName] passes through $master [$cell getName]"
        }
    }
}

# Find the output pin that drives a net
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Follow a net back through buffers and inverters to the cell that drives it
proc source_cell {net} {
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} {
            return $cell
        }
        set net [[$cell findITerm A] getNet]
    }
    return ""
}

# Find the flops that a net reaches through buffers and inverters
proc sink_flops {net} {
    set flops {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set cell [$iterm getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            set flops [concat $flops [sink_flops [[$cell findITerm Y] getNet]]]
        } elseif {[[$iterm getMTerm] getName] eq "D"} {
            lappend flops $cell
        }
    }
    return $flops
}

# Find the scan flops and their clock ports
step "Find scan flops"
set domain [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {$port ni {clk ring_clk}} {
        error "scan flop [$inst getName] has no clock from clk or ring_clk"
    }
    dict set domain $inst $port
    dict lappend flops $port $inst
}
foreach port {clk ring_clk} {
    puts "Found [llength [dict get $flops $port]] scan flops on $port"
}

# Find the synchronisers' first stages
# A first stage takes its D, through buffers and inverters only, from a flop
# of the other clock. It leaves the placement order and goes into its chain
# right ahead of its second stage, so that its output feeds that stage alone.
set first_stages [dict create]
dict for {inst port} $domain {
    set source [source_cell [[$inst findITerm D] getNet]]
    if {$source eq "" || ![dict exists $domain $source] || [dict get $domain $source] eq $port} {
        continue
    }
    set next [lsort -unique [sink_flops [[$inst findITerm QN] getNet]]]
    if {[llength $next] != 1 || ![dict exists $domain $next] || [dict get $domain $next] ne $port} {
        error "synchroniser stage [$inst getName] feeds no single second stage"
    }
    dict set first_stages $inst $next
    puts "Synchroniser on $port: [$inst getName] ahead of [$next getName]"
}

# Locate a cell by its centre
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Measure a route through points in microns
proc route_length {points} {
    set length 0
    set last ""
    foreach point $points {
        if {$last ne ""} {
            incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        }
        set last $point
    }
    return [ord::dbu_to_microns $length]
}

# Order flops as a serpentine over stripes of the given height
# Odd stripes run from right to left, so each flop is keyed by its stripe and
# its distance from the stripe's starting edge.
proc serpentine {insts stripe} {
    set width [[[ord::get_db_block] getDieArea] xMax]
    set keyed {}
    foreach inst $insts {
        lassign [centre $inst] x y
        set row [expr {$y / $stripe}]
        set along [expr {$row % 2 ? $width - $x : $x}]
        lappend keyed [list [expr {wide($row) * 2 * $width + $along}] $inst]
    }
    return [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
}

# Order flops by the stripe height that gives the shortest route
# Stripe heights run from 4 to 24 rows of 0.27 um.
proc placement_order {insts} {
    set best ""
    foreach rows {4 6 8 12 16 24} {
        set stripe [expr {$rows * 270}]
        set order [serpentine $insts $stripe]
        set points {}
        foreach inst $order {
            lappend points [centre $inst]
        }
        set length [route_length $points]
        if {$best eq "" || $length < $best} {
            set best $length
            set best_order $order
            set best_rows $rows
        }
    }
    puts [format "Serpentine over stripes of %d rows, %.0f um" $best_rows $best]
    return $best_order
}

# Place each first stage right ahead of its second stage
proc insert_first_stages {order} {
    global first_stages
    set chain {}
    foreach inst $order {
        dict for {first second} $first_stages {
            if {$second eq $inst} {
                lappend chain $first
            }
        }
        lappend chain $inst
    }
    return $chain
}

# Keep a first stage off the start of a chain
# The stage and its second stage move behind the flop after them, so that
# neither end of a chain is a synchroniser's first stage.
proc keep_first_stages_inside {chain} {
    global first_stages
    if {[dict exists $first_stages [lindex $chain 0]]} {
        set chain [concat [lindex $chain 2] [lrange $chain 0 1] [lrange $chain 3 end]]
    }
    return $chain
}

# Locate a port's pin
proc port_point {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Turn a chain round if that shortens the wires to its ports
proc orient_chain {chain in_port out_port} {
    set forward [route_length [list [port_point $in_port] [centre [lindex $chain 0]] \
        [centre [lindex $chain end]] [port_point $out_port]]]
    set reverse [route_length [list [port_point $in_port] [centre [lindex $chain end]] \
        [centre [lindex $chain 0]] [port_point $out_port]]]
    if {$reverse < $forward} {
        return [lreverse $chain]
    }
    return $chain
}

# Order the clk flops and cut the order into four balanced chains
# The pieces go to the chains in the order of their scan_out pins from the
# bottom up, so that each chain ends near its pin.
step "Order the clk chains"
set movable {}
foreach inst [dict get $flops clk] {
    if {![dict exists $first_stages $inst]} {
        lappend movable $inst
    }
}
set clk_order [insert_first_stages [placement_order $movable]]
set total [llength $clk_order]
set start 0
set pieces {}
for {set piece 0} {$piece < 4} {incr piece} {
    set size [expr {$total / 4 + ($piece < $total % 4 ? 1 : 0)}]
    set end [expr {$start + $size - 1}]
    # Keep a synchroniser's stages together across a cut
    while {[dict exists $first_stages [lindex $clk_order $end]]} {
        incr end
    }
    lappend pieces [lrange $clk_order $start $end]
    set start [expr {$end + 1}]
}
set outputs {}
for {set k 0} {$k < 4} {incr k} {
    lappend outputs [list $k [lindex [port_point "scan_out\[$k\]"] 1]]
}
set chains {}
foreach output [lsort -integer -index 1 $outputs] piece $pieces {
    set k [lindex $output 0]
    dict set chains $k [keep_first_stages_inside [orient_chain $piece "scan_in\[$k\]" "scan_out\[$k\]"]]
}

# Order the ring_clk chain
step "Order the ring_clk chain"
set movable {}
foreach inst [dict get $flops ring_clk] {
    if {![dict exists $first_stages $inst]} {
        lappend movable $inst
    }
}
set ring_chain [orient_chain [insert_first_stages [placement_order $movable]] scan_ring_in scan_ring_out]
set ring_chain [keep_first_stages_inside $ring_chain]

# Return a pin's net, creating one if the pin is open
proc pin_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[[$iterm getMTerm] getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# Drive an output port from a net in place of its tie cell
# Port buffering leaves a buffer between the tie cell and the port. The
# buffer stays and takes the chain's end, and the tie cell goes.
proc drive_port {name net} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $name] getNet]
    set driver [driver_of $port_net]
    set cell [$driver getInst]
    if {[regexp {^BUF} [[$cell getMaster] getName]]} {
        set input [$cell findITerm A]
        set tie_net [$input getNet]
        $input disconnect
        $input connect $net
    } else {
        set tie_net $port_net
        $driver disconnect
        [$block findBTerm $name] connect $net
    }
    set tie [driver_of $tie_net]
    if {$tie eq "" || ![regexp {^TIELO} [[[$tie getInst] getMaster] getName]]} {
        error "port $name was not tied low"
    }
    if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbInst_destroy [$tie getInst]
        odb::dbNet_destroy $tie_net
    }
}

# Connect a chain from its input port to its output port
# Each SDFHx1 has only QN, so every flop inverts the shifted bit.
proc stitch {chain in_port out_port} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $in_port] getNet]
    set points [list [port_point $in_port]]
    foreach inst $chain {
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne "NULL"} {
            error "[$inst getName] is stitched twice"
        }
        $scan_input connect $net
        set net [pin_net [$inst findITerm QN]]
        lappend points [centre $inst]
    }
    drive_port $out_port $net
    lappend points [port_point $out_port]
    return [route_length $points]
}

# Stitch the chains and record them
# The chain file lists each chain's ports, length and flops in shift order,
# for the shift simulation.
step "Stitch"
set record [open $build/3_stitch_chains.tsv w]
set report {}
set chain_wire 0
foreach k {0 1 2 3} {
    set chain [dict get $chains $k]
    set wire [stitch $chain "scan_in\[$k\]" "scan_out\[$k\]"]
    puts $record [join [list $k clk "scan_in\[$k\]" "scan_out\[$k\]" [llength $chain] \
        [join [lmap inst $chain {$inst getName}] " "]] "\t"]
    lappend report [list "scan_in\[$k\]" "scan_out\[$k\]" clk [llength $chain] $wire]
    set chain_wire [expr {$chain_wire + $wire}]
}
set wire [stitch $ring_chain scan_ring_in scan_ring_out]
puts $record [join [list ring ring_clk scan_ring_in scan_ring_out [llength $ring_chain] \
    [join [lmap inst $ring_chain {$inst getName}] " "]] "\t"]
close $record
lappend report [list scan_ring_in scan_ring_out ring_clk [llength $ring_chain] $wire]
set chain_wire [expr {$chain_wire + $wire}]

# Check that every scan flop is on a chain
set open 0
foreach inst [dict keys $domain] {
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
        incr open
    }
}
if {$open > 0} {
    error "$open scan flops are on no chain"
}

# Report the chains
set lines [list [format "%-14s %-14s %-9s %6s %10s" Input Output Clock Flops "Wire (um)"]]
foreach line $report {
    lappend lines [format "%-14s %-14s %-9s %6d %10.0f" {*}$line]
}
lappend lines [format "%-14s %-14s %-9s %6d %10.0f" Total "" "" [dict size $domain] $chain_wire]
set file [open $build/reports/3_stitch.rpt w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]

write_db $build/3_stitch.odb
