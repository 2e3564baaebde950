# Slice pin placement

# The tiles reach the die edges, where the pin placer finds no free slot, so
# the pins are placed here, spread along each edge on tracks between the
# supply straps. Run after pdngen.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set pin_length 0.2

# List a bus's bits in order
proc bus_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Find the free intervals of one layer along an edge
# A track is free when no supply wire on the layer crosses the edge strip
# within two track pitches of it. One pitch left an M5 pin 48 nm from a
# 120 nm strap, which the wide-wire spacing rule rejects (run top-route-10).
proc strap_intervals {layer_name vertical} {
    global block
    set intervals {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
                    continue
                }
                if {$vertical} {
                    lappend intervals [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
                } else {
                    lappend intervals [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
                }
            }
        }
    }
    return $intervals
}

# Spread pins evenly along one edge, each on the nearest free track
proc spread_pins {names layer_name edge first last {width ""}} {
    global tech die_width die_height pin_length
    global block
    set layer [$tech findLayer $layer_name]
    if {$width eq ""} {
        set width [ord::dbu_to_microns [$layer getWidth]]
    }
    set vertical [expr {$edge in {top bottom}}]
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
    set offset [ord::dbu_to_microns [lindex $tracks 0]]
    set pitch [ord::dbu_to_microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
    set blocked [strap_intervals $layer_name $vertical]
    set step [expr {($last - $first) / [llength $names]}]
    set position [expr {$first + $step / 2.0}]
    set taken {}
    foreach name $names {
        set track [expr {$offset + $pitch * round(($position - $offset) / $pitch)}]
        while {1} {
            set clear 1
            foreach interval $blocked {
                lassign $interval low high
                if {$track + $width / 2 + 2 * $pitch > $low && $track - $width / 2 - 2 * $pitch < $high} {
                    set clear 0
                    break
                }
            }
            if {$clear && ![dict exists $taken [format %.3f $track]]} {
                break
            }
            set track [expr {$track + $pitch}]
        }
        dict set taken [format %.3f $track] 1
        switch $edge {
            top    { set location [list $track [expr {$die_height - $pin_length / 2}]] }
            bottom { set location [list $track [expr {$pin_length / 2}]] }
            left   { set location [list [expr {$pin_length / 2}] $track] }
        }
        set size [expr {$vertical ? [list $width $pin_length] : [list $pin_length $width]}]
        place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
        set position [expr {$position + $step}]
    }
    puts [format "Placed %d pins on the %s edge, %s, from %.1f to %.1f um" \
        [llength $names] $edge $layer_name $first $last]
}

# Fix the clock at the southwest corner
# The cluster clock spine ends there, and the trunk leaves on M6 towards the
# spine. The pin is as wide as the trunk's 96 nm wire, because the wide wire
# joined to a minimum-width pin broke the rect-only rule (run top-route-1).
spread_pins {clk} M6 left 0.5 1.5 0.096

# Split a list of pins between two layers by turns
proc alternate {names} {
    set upper {}
    set lower {}
    foreach name $names {
        if {[llength $upper] <= [llength $lower]} {
            lappend upper $name
        } else {
            lappend lower $name
        }
    }
    return [list $upper $lower]
}

# North edge: every pin over the spine, on M7 and M5 by turns
# Pins over the tiles reach the spine only across its side edges on M6, and
# with the pins spread along the whole edge 493 port nets routed more than
# twice their bounding box there (run top-route-9). Over the spine each net
# drops straight to its register. Key bits 0 to 255 feed the west tiles and
# 256 to 511 the east tiles, and the row data of bits 0 to 255 leaves by the
# south pins west of the middle, so each half carries its own bits.
set data [bus_bits act_rsp_data 512]
set keys [bus_bits key_data 512]
set controls [concat key_valid key_ready act_req_valid [bus_bits act_req_addr 13] act_rsp_valid]
set north [concat [lrange $keys 0 255] [lrange $data 0 255] $controls \
    [lrange $data 256 end] [lrange $keys 256 end]]
set spine_west 81.5
set spine_east [expr {$die_width - 81.5}]
lassign [alternate $north] upper lower
spread_pins $upper M7 top $spine_west $spine_east
spread_pins $lower M5 top $spine_west $spine_east

# South edge: expert writes and kept counts over the spine, the controls in the middle
set data [bus_bits exp_wr_data 512]
set writes [concat [lrange $data 0 255] exp_wr_valid [bus_bits exp_wr_addr 16] \
    count_valid [bus_bits count_expert 6] [bus_bits count_kept 9] [lrange $data 256 end]]
lassign [alternate $writes] upper lower
spread_pins $upper M7 bottom $spine_west $spine_east
spread_pins $lower M5 bottom $spine_west $spine_east

# West edge: ring, resets and test, on M6 over the west tiles around the channel
set west [concat ring_clk ring_rst_n ring_in_valid [bus_bits ring_in_data 32] \
    ring_out_valid [bus_bits ring_out_data 32] rst_n scan_en test_mode \
    [bus_bits scan_in 8] [bus_bits scan_out 8] scan_ring_in scan_ring_out]
set middle [expr {$die_height / 2}]
spread_pins $west M6 left [expr {$middle - 60}] [expr {$middle + 60}]

# Check that every port has a pin
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$bterm getBPins]] == 0} {
        error "port [$bterm getName] has no pin"
    }
}
