# Scan chain stitching

source flow/load.tcl

# Name the input and output files
# Each may be set from the environment, so that a copy can be stitched in a
# folder of its own.
set stitch_in $build/3_place.odb
set stitch_out $build/3_stitch.odb
set chain_file $build/3_stitch_chains.tsv
set report_file $build/reports/3_stitch.rpt
foreach {variable name} {stitch_in STITCH_IN stitch_out STITCH_OUT chain_file STITCH_CHAINS \
        report_file STITCH_REPORT} {
    if {[info exists ::env($name)]} {
        set $variable $::env($name)
    }
}
puts "Stitching $design from $stitch_in"
read_db $stitch_in
set block [ord::get_db_block]
file mkdir [file dirname $stitch_out] [file dirname $chain_file] [file dirname $report_file]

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
set flops [dict create clk {} ring_clk {}]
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

# Count the flops left off the chains
# Only the reset synchronisers, whose flops have an asynchronous reset and no
# scan twin, should be here.
set unscanned {}
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
        lappend unscanned [[$inst getMaster] getName]
    }
}
puts "Left off the chains: [llength $unscanned] flops without a scan input [lsort -unique $unscanned]"

# Find the synchronisers' first stages
# A first stage takes its D, through buffers and inverters only, from a flop
# of the other clock. It leaves the placement order and goes into its chain
# right ahead of its second stage, so that its output feeds that stage alone.
# At the top, a flop that takes a held word across a clock gate also takes
# its D straight from the other clock, but feeds logic. It is an ordinary
# chain member, and only the tile, which holds no such flops, stops on it.
set first_stages [dict create]
set word_captures [dict create clk 0 ring_clk 0]
dict for {inst port} $domain {
    set source [source_cell [[$inst findITerm D] getNet]]
    if {$source eq "" || ![dict exists $domain $source] || [dict get $domain $source] eq $port} {
        continue
    }
    set next [lsort -unique [sink_flops [[$inst findITerm QN] getNet]]]
    if {[llength $next] != 1 || ![dict exists $domain $next] || [dict get $domain $next] ne $port} {
        if {$level eq "tile"} {
            error "synchroniser stage [$inst getName] feeds no single second stage"
        }
        dict incr word_captures $port
        continue
    }
    dict set first_stages $inst $next
    puts "Synchroniser on $port: [$inst getName] ahead of [$next getName]"
}
if {$level eq "top"} {
    dict for {port count} $word_captures {
        puts "Held-word captures on $port: $count, chained as ordinary flops"
    }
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

# Reverse a chain, keeping each first stage ahead of its second stage
proc reverse_chain {chain} {
    global first_stages
    set chain [lreverse $chain]
    for {set index 1} {$index < [llength $chain]} {incr index} {
        set inst [lindex $chain $index]
        if {[dict exists $first_stages $inst] && [dict get $first_stages $inst] eq [lindex $chain $index-1]} {
            set chain [lreplace $chain $index-1 $index $inst [lindex $chain $index-1]]
        }
    }
    return $chain
}

# Turn a chain round if that shortens the wires to its ends
proc orient_between {chain start end} {
    set forward [route_length [list $start [centre [lindex $chain 0]] [centre [lindex $chain end]] $end]]
    set reverse [route_length [list $start [centre [lindex $chain end]] [centre [lindex $chain 0]] $end]]
    if {$reverse < $forward} {
        return [reverse_chain $chain]
    }
    return $chain
}

# Turn a chain round if that shortens the wires to its ports
proc orient_chain {chain in_port out_port} {
    return [orient_between $chain [port_point $in_port] [port_point $out_port]]
}

# Collect the movable flops of one clock in placement order
# The first stages are left out of the order and put back ahead of their
# second stages.
proc clock_order {port} {
    global flops first_stages
    set movable {}
    foreach inst [dict get $flops $port] {
        if {![dict exists $first_stages $inst]} {
            lappend movable $inst
        }
    }
    return [insert_first_stages [placement_order $movable]]
}

# Cut an order into pieces of the given sizes
# A cut never falls between a first stage and its second stage, and the last
# piece takes what remains.
proc cut_pieces {order sizes} {
    global first_stages
    set start 0
    set pieces {}
    foreach size [lrange $sizes 0 end-1] {
        set end [expr {$start + $size - 1}]
        # Keep a synchroniser's stages together across a cut
        while {[dict exists $first_stages [lindex $order $end]]} {
            incr end
        }
        lappend pieces [lrange $order $start $end]
        set start [expr {$end + 1}]
    }
    lappend pieces [lrange $order $start end]
    return $pieces
}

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

# Find a tile's pin, failing if it is open
proc tile_pin {tile pin} {
    set inst [[ord::get_db_block] findInst u_tile_$tile]
    if {$inst eq "NULL"} {
        error "no instance u_tile_$tile"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "u_tile_$tile/$pin is not connected"
    }
    return $iterm
}

# Locate a tile pin
proc pin_point {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Give the pieces to the segments at the least cost
# All 40,320 assignments are tried, with a bound that drops a partial
# assignment once it costs more than the best whole one.
proc assign_pieces {piece used spent} {
    global cost best_cost best_assignment assignment
    if {$best_cost ne "" && $spent >= $best_cost} {
        return
    }
    if {$piece == 8} {
        set best_cost $spent
        set best_assignment $assignment
        return
    }
    for {set k 0} {$k < 8} {incr k} {
        if {$k in $used} {
            continue
        }
        lappend assignment $k
        assign_pieces [expr {$piece + 1}] [concat $used $k] [expr {$spent + [dict get $cost $piece $k]}]
        set assignment [lrange $assignment 0 end-1]
    }
}

# Put a segment between an input port and the tile pin that it drives
# The port's net, after its input buffer, moves from the tile pin to the
# segment's first flop, and the segment's last flop drives the tile pin.
proc stitch_segment {chain in_port pin} {
    set net [$pin getNet]
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
        error "net [$net getName] to [[$pin getInst] getName]/[[$pin getMTerm] getName] has other loads"
    }
    $pin disconnect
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
    $pin connect $net
    lappend points [pin_point $pin]
    return [route_length $points]
}

# Name the flops of a chain
proc flop_names {chain} {
    return [join [lmap inst $chain {$inst getName}] " "]
}

# Each record line holds a chain's name, clock, ports and length, and at the
# top also its spine segment's length and the tile chains that it passes,
# and then its own flops in shift order.
set records {}
set report {}

if {$level eq "tile"} {
    # Order the clk flops and cut the order into four balanced chains
    # The pieces go to the chains in the order of their scan_out pins from the
    # bottom up, so that each chain ends near its pin.
    step "Order the clk chains"
    set clk_order [clock_order clk]
    set total [llength $clk_order]
    set sizes {}
    for {set piece 0} {$piece < 4} {incr piece} {
        lappend sizes [expr {$total / 4 + ($piece < $total % 4 ? 1 : 0)}]
    }
    set pieces [cut_pieces $clk_order $sizes]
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
    set ring_chain [orient_chain [clock_order ring_clk] scan_ring_in scan_ring_out]
    set ring_chain [keep_first_stages_inside $ring_chain]

    # Stitch the chains
    step "Stitch"
    foreach k {0 1 2 3} {
        set chain [dict get $chains $k]
        set wire [stitch $chain "scan_in\[$k\]" "scan_out\[$k\]"]
        lappend records [list $k clk "scan_in\[$k\]" "scan_out\[$k\]" [llength $chain] [flop_names $chain]]
        lappend report [list "scan_in\[$k\]" "scan_out\[$k\]" clk [llength $chain] [llength $chain] $wire]
    }
    set wire [stitch $ring_chain scan_ring_in scan_ring_out]
    lappend records [list ring ring_clk scan_ring_in scan_ring_out [llength $ring_chain] [flop_names $ring_chain]]
    lappend report [list scan_ring_in scan_ring_out ring_clk [llength $ring_chain] [llength $ring_chain] $wire]

    # Buffer the scan inputs at their pins
    # buffer_ports ran at placement, while the scan inputs were still open, so
    # each would otherwise meet its chain's first flop with no buffer between
    # (run tile-route-4). The clock tree stage legalises the buffers.
    step "Buffer the scan inputs"
    set units [$block getDbUnitsPerMicron]
    foreach port {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_ring_in} {
        lassign [port_point $port] x y
        set net [sta::find_net [[[$block findBTerm $port] getNet] getName]]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $net -location [list [expr {double($x) / $units}] \
            [expr {double($y) / $units}]] -buffer_name scan_input
    }
} else {
    # Read the tile's chain lengths
    set tile_chain_file build/edp_tile/3_stitch_chains.tsv
    if {[info exists ::env(TILE_CHAINS)]} {
        set tile_chain_file $::env(TILE_CHAINS)
    }
    set tile_length [dict create]
    set file [open $tile_chain_file]
    foreach line [split [string trimright [read $file] "\n"] "\n"] {
        lassign [split $line "\t"] name clock input output length
        if {![string is integer -strict $length] || $length <= 0} {
            error "unreadable line in $tile_chain_file: [string range $line 0 80]"
        }
        dict set tile_length $name $length
    }
    close $file
    foreach name {0 1 2 3 ring} {
        if {![dict exists $tile_length $name]} {
            error "$tile_chain_file has no tile chain $name"
        }
    }
    puts "Tile chains from $tile_chain_file: [dict values $tile_length] flops"

    # Name the tile chains that each top chain passes and add up their lengths
    # Chain k passes tile k mod 4, chain k div 4, and then tile (k + 1) mod 4,
    # chain k div 4 + 2, as in Interface of the slice, section Test. Its spine
    # segment goes between port scan_in[k] and the first tile's pin, and the
    # ring segment between scan_ring_in and tile 0.
    set passes [dict create]
    set passed_length [dict create]
    for {set k 0} {$k < 8} {incr k} {
        set first_tile [expr {$k % 4}]
        set first_chain [expr {$k / 4}]
        set second_tile [expr {($k + 1) % 4}]
        set second_chain [expr {$k / 4 + 2}]
        dict set passes $k [list "u_tile_$first_tile/$first_chain" "u_tile_$second_tile/$second_chain"]
        dict set passed_length $k [expr {[dict get $tile_length $first_chain] + [dict get $tile_length $second_chain]}]
        dict set segment_end $k [tile_pin $first_tile "scan_in\[$first_chain\]"]
    }
    dict set passes ring {u_tile_0/ring u_tile_1/ring u_tile_2/ring u_tile_3/ring}
    dict set passed_length ring [expr {4 * [dict get $tile_length ring]}]
    dict set segment_end ring [tile_pin 0 scan_ring_in]

    # Size the clk segments so that the eight whole chains come out equal
    # Each segment takes the common length less its two tile chains, and any
    # flops left over go one each to the shortest chains.
    step "Order the clk segments"
    set clk_order [clock_order clk]
    set spine_total [llength $clk_order]
    set whole [expr {$spine_total + [tcl::mathop::+ {*}[dict values [dict remove $passed_length ring]]]}]
    set common [expr {$whole / 8}]
    set segment_size [dict create]
    set left $spine_total
    for {set k 0} {$k < 8} {incr k} {
        set size [expr {$common - [dict get $passed_length $k]}]
        if {$size < 0} {
            error "the tile chains of chain $k are longer than the common length $common"
        }
        dict set segment_size $k $size
        incr left -$size
    }
    while {$left > 0} {
        set shortest ""
        for {set k 0} {$k < 8} {incr k} {
            set length [expr {[dict get $segment_size $k] + [dict get $passed_length $k]}]
            if {$shortest eq "" || $length < $shortest} {
                set shortest $length
                set pick $k
            }
        }
        dict incr segment_size $pick
        incr left -1
    }
    puts "Spine segments of [dict values $segment_size] flops for $spine_total clk flops"

    # Price each piece of an even cut for each segment
    # A piece costs the wire from the segment's port to its nearer end and from
    # its other end to the segment's tile pin.
    set even {}
    for {set piece 0} {$piece < 8} {incr piece} {
        lappend even [expr {$spine_total / 8 + ($piece < $spine_total % 8 ? 1 : 0)}]
    }
    set cost [dict create]
    set piece 0
    foreach chain [cut_pieces $clk_order $even] {
        set head [centre [lindex $chain 0]]
        set tail [centre [lindex $chain end]]
        for {set k 0} {$k < 8} {incr k} {
            set start [port_point "scan_in\[$k\]"]
            set end [pin_point [dict get $segment_end $k]]
            dict set cost $piece $k [expr {min([route_length [list $start $head $tail $end]], \
                [route_length [list $start $tail $head $end]])}]
        }
        incr piece
    }

    # Give the pieces to the segments at the least cost
    set best_cost ""
    set assignment {}
    assign_pieces 0 {} 0
    puts [format "Pieces in order go to segments %s, %.0f um to their ends" $best_assignment $best_cost]

    # Cut the order at the segments' own sizes and orient each piece
    set sizes [lmap k $best_assignment {dict get $segment_size $k}]
    set segments [dict create]
    foreach k $best_assignment chain [cut_pieces $clk_order $sizes] {
        set start [port_point "scan_in\[$k\]"]
        set end [pin_point [dict get $segment_end $k]]
        dict set segments $k [keep_first_stages_inside [orient_between $chain $start $end]]
    }

    # Order the ring_clk segment
    step "Order the ring_clk segment"
    set ring_segment [orient_between [clock_order ring_clk] [port_point scan_ring_in] \
        [pin_point [dict get $segment_end ring]]]
    dict set segments ring [keep_first_stages_inside $ring_segment]

    # Stitch the segments
    step "Stitch"
    foreach k {0 1 2 3 4 5 6 7 ring} {
        set chain [dict get $segments $k]
        if {$k eq "ring"} {
            lassign {ring_clk scan_ring_in scan_ring_out} clock input output
        } else {
            lassign [list clk "scan_in\[$k\]" "scan_out\[$k\]"] clock input output
        }
        set wire [stitch_segment $chain $input [dict get $segment_end $k]]
        set length [expr {[llength $chain] + [dict get $passed_length $k]}]
        lappend records [list $k $clock $input $output $length [llength $chain] [dict get $passes $k] \
            [flop_names $chain]]
        lappend report [list $input $output $clock $length [llength $chain] $wire]
        set from_port [route_length [list [port_point $input] [centre [lindex $chain 0]]]]
        set to_tile [route_length [list [centre [lindex $chain end]] [pin_point [dict get $segment_end $k]]]]
        puts [format "Chain %s on %s, %d flops, %d of them in the spine over %.0f um,\
            starting %.0f um from %s and ending %.0f um from its tile pin" \
            $k $clock $length [llength $chain] $wire $from_port $input $to_tile]
    }
}

# Apply a planted fault, for the check's own test
if {[info exists ::env(STITCH_FAULT)]} {
    puts "Applying the planted fault $::env(STITCH_FAULT)"
    source $::env(STITCH_FAULT)
}

# Find the chain pins that a net drives, through buffers
# Tile scan inputs count at the top, and buffers are followed, because port
# buffering and hold repair put them on the chains.
proc chain_sinks {net} {
    set sinks {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend sinks [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SI"} {
            lappend sinks [list flop $inst]
        } elseif {$master eq "edp_tile" && [regexp {^scan_(in\[\d+\]|ring_in)$} $pin]} {
            lappend sinks [list tile $iterm]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set sinks [concat $sinks [chain_sinks [[$inst findITerm Y] getNet]]]
        }
    }
    return $sinks
}

# Follow a chain from its input port through the netlist
# Returns the flops, the tile chains passed and the port reached.
proc trace_chain {in_port} {
    global tile_length
    set block [ord::get_db_block]
    set net [[$block findBTerm $in_port] getNet]
    set chain {}
    set tiles {}
    set length 0
    while {1} {
        set sinks [chain_sinks $net]
        if {[llength $sinks] != 1} {
            error "chain from $in_port has [llength $sinks] scan loads on net [$net getName]"
        }
        lassign [lindex $sinks 0] kind object
        if {$kind eq "port"} {
            return [list $chain $tiles $object $length]
        }
        if {$kind eq "flop"} {
            lappend chain $object
            incr length
            set net [[$object findITerm QN] getNet]
        } else {
            set inst [$object getInst]
            set pin [[$object getMTerm] getName]
            if {$pin eq "scan_ring_in"} {
                set name ring
                set out_pin scan_ring_out
            } else {
                regexp {\[(\d+)\]} $pin -> name
                set out_pin "scan_out\[$name\]"
            }
            lappend tiles "[$inst getName]/$name"
            incr length [dict get $tile_length $name]
            set net [[$inst findITerm $out_pin] getNet]
        }
        if {$net eq "NULL"} {
            error "chain from $in_port stops after $length flops"
        }
        if {$length > 100000} {
            error "chain from $in_port runs in a loop"
        }
    }
}

# Check each chain against its record, and every scan flop on one chain
# Each chain is traced from its input port, so a flop left out, met twice,
# or out of its recorded order fails, as does a wrong end or length.
step "Check the chains"
set visits [dict create]
set errors 0
foreach record $records {
    lassign $record name clock input output length
    lassign [trace_chain $input] chain tiles reached traced
    set expected_tiles {}
    if {$level eq "top"} {
        set expected_tiles [lindex $record 6]
    }
    set problems {}
    if {$reached ne $output} {
        lappend problems "ends at $reached, not $output"
    }
    if {$traced != $length} {
        lappend problems "has $traced flops, not $length"
    }
    if {$tiles ne $expected_tiles} {
        lappend problems "passes tile chains {$tiles}, not {$expected_tiles}"
    }
    if {[flop_names $chain] ne [lindex $record end]} {
        lappend problems "differs from its recorded flop order"
    }
    foreach inst $chain {
        dict incr visits $inst
        if {[dict get $domain $inst] ne $clock} {
            lappend problems "holds [$inst getName] of clock [dict get $domain $inst]"
        }
    }
    # Check that each first stage shifts into its own second stage
    foreach inst $chain next [lrange $chain 1 end] {
        if {[dict exists $first_stages $inst] && [dict get $first_stages $inst] ne $next} {
            lappend problems "has the first stage [$inst getName] ahead of another flop"
        }
    }
    if {[llength $problems] > 0} {
        puts "Chain $name from $input [join $problems {, }]"
        incr errors
    } else {
        puts "Chain $name from $input to $output traced, $traced flops"
    }
}
set open 0
set twice 0
foreach inst [dict keys $domain] {
    if {![dict exists $visits $inst]} {
        incr open
    } elseif {[dict get $visits $inst] > 1} {
        incr twice
    }
}
if {$open > 0 || $twice > 0 || $errors > 0} {
    error "scan check failed, $errors chains differ from their records,\
        $open scan flops are on no chain and $twice on more than one"
}
puts "Every one of [dict size $domain] scan flops is on exactly one chain"

# Record the chains
# The chain file lists each chain's ports, length and flops in shift order,
# for the shift simulation.
set file [open $chain_file w]
foreach record $records {
    puts $file [join $record "\t"]
}
close $file

# Report the chains
# The top's report also counts each chain's flops in the spine. Every SDFH
# shifts its bit inverted and no inverter is added, so a chain of odd length
# returns its input inverted.
set wide_format "%-14s %-14s %-9s %6s %6s %10s  %s"
set short_format "%-14s %-14s %-9s %6s %10s  %s"
if {$level eq "top"} {
    set lines [list [format $wide_format Input Output Clock Flops Spine "Wire (um)" Polarity]]
} else {
    set lines [list [format $short_format Input Output Clock Flops "Wire (um)" Polarity]]
}
set flop_total 0
set chain_wire 0
foreach line $report {
    lassign $line input output clock length own wire
    set polarity [expr {$length % 2 ? "inverted" : "true"}]
    if {$level eq "top"} {
        lappend lines [format $wide_format $input $output $clock $length $own [format %.0f $wire] $polarity]
    } else {
        lappend lines [format $short_format $input $output $clock $length [format %.0f $wire] $polarity]
    }
    incr flop_total $length
    set chain_wire [expr {$chain_wire + $wire}]
}
if {$level eq "top"} {
    lappend lines [string trimright [format $wide_format Total "" "" $flop_total [dict size $domain] \
        [format %.0f $chain_wire] ""]]
} else {
    lappend lines [string trimright [format $short_format Total "" "" [dict size $domain] \
        [format %.0f $chain_wire] ""]]
}
set file [open $report_file w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]

write_db $stitch_out
puts "Wrote $stitch_out and $chain_file"
