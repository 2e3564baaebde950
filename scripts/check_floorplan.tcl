# Floorplan, outline and scan check

# Read the placed or final database named by DATABASE for the level named by
# LEVEL.
set level $::env(LEVEL)
set database $::env(DATABASE)
puts "check_floorplan: $level, $database"
read_db $database
set block [ord::get_db_block]
set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

proc pass {message} {
    puts "pass $message"
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc near {value target tolerance} {
    return [expr {abs($value - $target) <= $tolerance}]
}

# Die outline
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set outline(tile) {81.0 182.0}
set outline(top) {222.0 372.0}
lassign $outline($level) width height
if {[near $die_width $width 1.0] && [near $die_height $height 1.0]} {
    pass [format "die %.2f x %.2f um" $die_width $die_height]
} else {
    fail [format "die %.2f x %.2f um, planned %.1f x %.1f" $die_width $die_height $width $height]
}

# Utilization of the tile
# Cells, taps and macros over the core, as the design area counts them,
# without fill.
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    # Leave out the fill, which a final database holds
    if {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / $core_area}]
if {$level eq "tile"} {
    if {$utilization >= 48.0 && $utilization <= 58.0} {
        pass [format "utilization %.1f%% (53%% planned)" $utilization]
    } else {
        fail [format "utilization %.1f%%, planned 53%% within 5 points" $utilization]
    }
} else {
    puts [format "note utilization %.1f%% of the top core, tiles included" $utilization]
}

# Macro places and orientations
# Each entry names the instance, its orientation and the die edges it must touch.
set macros(tile) {
    u_sram_a/u_ram MY {west north}
    u_sram_b/u_ram MY {west south}
    u_sram_c/u_ram R0 {east south}
}
set macros(top) {
    u_tile_0 R0 {west south}
    u_tile_1 MX {west north}
    u_tile_2 R180 {east north}
    u_tile_3 MY {east south}
}
set edge_tolerance 2.5
foreach {name orientation edges} $macros($level) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "macro $name is missing"
        continue
    }
    if {[$inst getOrient] ne $orientation} {
        fail "macro $name is [$inst getOrient], planned $orientation"
    } else {
        pass "macro $name is $orientation"
    }
    set box [$inst getBBox]
    set gap(west) [microns [expr {[$box xMin] - [$die xMin]}]]
    set gap(east) [microns [expr {[$die xMax] - [$box xMax]}]]
    set gap(south) [microns [expr {[$box yMin] - [$die yMin]}]]
    set gap(north) [microns [expr {[$die yMax] - [$box yMax]}]]
    foreach edge $edges {
        if {$gap($edge) > $edge_tolerance} {
            fail [format "macro %s stands %.2f um off the %s edge" $name $gap($edge) $edge]
        }
    }
}

# Channel between the south and north tiles
if {$level eq "top"} {
    set south [$block findInst u_tile_0]
    set north [$block findInst u_tile_1]
    set channel -1.0
    if {$south ne "NULL" && $north ne "NULL"} {
        set channel [microns [expr {[[$north getBBox] yMin] - [[$south getBBox] yMax]}]]
    }
    if {$channel >= 0.0 && $channel <= 10.0} {
        pass [format "channel between tiles %.2f um" $channel]
    } else {
        fail [format "channel between tiles %.2f um, at most 10" $channel]
    }
}

# Keep-outs around the macros
# Standard cells must stay 1 um clear of every macro, so that its pins keep an access channel.
set keepout 1.0
set crowding 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set box [$macro getBBox]
    set margin [ord::microns_to_dbu $keepout]
    set left [expr {[$box xMin] - $margin}]
    set right [expr {[$box xMax] + $margin}]
    set bottom [expr {[$box yMin] - $margin}]
    set top [expr {[$box yMax] + $margin}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set cell [$inst getBBox]
        if {[$cell xMax] > $left && [$cell xMin] < $right && [$cell yMax] > $bottom && [$cell yMin] < $top} {
            incr crowding
            if {$crowding <= 5} {
                puts "  [$inst getName] is inside the keep-out of [$macro getName]"
            }
        }
    }
}
if {$crowding == 0} {
    pass "no cell inside a macro keep-out of $keepout um"
} else {
    fail "$crowding cells inside macro keep-outs"
}

# Pin sides
# Each pattern names the ports and the edge that they must stand on.
set sides(tile) {
    * east
}
set sides(top) {
    key_* north
    act_req_* north
    act_rsp_* north
    exp_wr_* south
    count_* south
    ring_* west
    rst_n west
    scan_* west
    test_mode west
}
proc pin_edge {bterm} {
    global block
    set die [$block getDieArea]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box xMin] <= [$die xMin]} { return west }
            if {[$box xMax] >= [$die xMax]} { return east }
            if {[$box yMin] <= [$die yMin]} { return south }
            if {[$box yMax] >= [$die yMax]} { return north }
        }
    }
    return none
}
set misplaced 0
set checked 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set edge [pin_edge $bterm]
    if {$name eq "clk" && $level eq "top"} {
        set box [$bterm getBBox]
        set distance [microns [expr {[$box xMin] - [$die xMin] + [$box yMin] - [$die yMin]}]]
        if {$distance <= 10.0} {
            pass [format "clk pin %.2f um from the southwest corner" $distance]
        } else {
            fail [format "clk pin %.2f um from the southwest corner, planned at the corner" $distance]
        }
        continue
    }
    foreach {pattern wanted} $sides($level) {
        if {[string match $pattern $name]} {
            incr checked
            if {$edge ne $wanted} {
                incr misplaced
                if {$misplaced <= 5} {
                    puts "  $name is on the $edge edge, planned $wanted"
                }
            }
            break
        }
    }
}
if {$misplaced == 0 && $checked > 0} {
    pass "$checked signal pins on their planned edges"
} else {
    fail "$misplaced of $checked signal pins off their planned edges"
}

# Routing layers
# No signal pin may sit above the level's top routing layer.
set top_layer(tile) M5
set top_layer(top) M7
set highest [[[ord::get_db_tech] findLayer $top_layer($level)] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $highest} {
                incr high_pins
            }
        }
    }
}
if {$high_pins == 0} {
    pass "signal pins on $top_layer($level) or below"
} else {
    fail "$high_pins signal pin shapes above $top_layer($level)"
}

# Trace a net back through buffers to its source net
# Placement repair strings long chains on scan_en, 34 buffers deep to one
# clock gate of run top-route-21, so the trace follows up to 256. A longer
# chain gives no source, which fails the gate.
proc source_net {net} {
    for {set depth 0} {$depth < 256} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return [$net getName]
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Scan flops and clock gates
# Every flop but a reset synchroniser's must be a scan flop, and every clock
# gate's SE must be on scan_en.
set plain 0
set scan 0
set gates 0
set loose_gates 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        incr scan
    } elseif {[string match DFF* $master] || [string match DHL* $master]} {
        if {![string match *reset_sync* [$inst getName]] && ![string match *u_reset/* [$inst getName]]} {
            incr plain
            if {$plain <= 5} {
                puts "  [$inst getName] is a plain $master"
            }
        }
    } elseif {[string match ICG* $master]} {
        incr gates
        if {[source_net [[$inst findITerm SE] getNet]] ne "scan_en"} {
            incr loose_gates
        }
    }
}
if {$plain == 0 && $scan > 0} {
    pass "$scan scan flops and no plain flop outside the reset synchronisers"
} else {
    fail "$plain plain flops outside the reset synchronisers, $scan scan flops"
}
if {$loose_gates == 0} {
    pass "$gates clock gates with SE on scan_en"
} else {
    fail "$loose_gates of $gates clock gates without SE on scan_en"
}

# Shapes inside the die outline
# Neighbours abut the block, so no shape on any layer may reach past its die.
# Each shape's overreach is how far it passes the farthest die edge. The
# counts go by layer and by owner, with the worst overreach and its shape.
set outline_start [clock milliseconds]
set die_left [$die xMin]
set die_bottom [$die yMin]
set die_right [$die xMax]
set die_top [$die yMax]
array set past_count {}
array set past_worst {}
array set past_example {}
array set past_owners {}
set shapes_checked 0

# Record one shape, in database units, against the die
proc check_shape {layer x1 y1 x2 y2 kind owner} {
    global die_left die_bottom die_right die_top past_count past_worst past_example past_owners shapes_checked
    incr shapes_checked
    set reaches [list [expr {$die_left - $x1}] [expr {$die_bottom - $y1}] \
        [expr {$x2 - $die_right}] [expr {$y2 - $die_top}]]
    set reach [tcl::mathfunc::max {*}$reaches]
    if {$reach <= 0} {
        return
    }
    set edge [lindex {west south east north} [lsearch -exact $reaches $reach]]
    if {![info exists past_count($layer)]} {
        set past_count($layer) 0
        set past_worst($layer) 0
        set past_owners($layer) {}
    }
    incr past_count($layer)
    dict incr past_owners($layer) $kind
    if {$reach > $past_worst($layer)} {
        set past_worst($layer) $reach
        set past_example($layer) [format "%s, %s edge at (%.3f, %.3f) to (%.3f, %.3f)" $owner $edge \
            [microns $x1] [microns $y1] [microns $x2] [microns $y2]]
    }
}

# Record a via's shapes, each layer offset to the via's place
proc check_via {via x y kind owner} {
    foreach box [$via getBoxes] {
        check_shape [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
            [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}] $kind $owner
    }
}

# Record a box, which may be a via
# A via's box holds all its layers, so only a via that passes the die is
# split by layer.
proc check_box {box kind owner} {
    global die_left die_bottom die_right die_top shapes_checked
    if {[$box isVia]} {
        if {[$box xMin] >= $die_left && [$box yMin] >= $die_bottom && [$box xMax] <= $die_right
                && [$box yMax] <= $die_top} {
            incr shapes_checked
            return
        }
        set via [$box getTechVia]
        if {$via eq "NULL"} {
            set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        check_via $via $x $y $kind $owner
    } else {
        check_shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $kind $owner
    }
}

# Check special wires and their vias
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            check_box $box "special wires" "special wire [$net getName]"
        }
    }
}

# Check signal wires and their vias
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
set routed_nets 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr routed_nets
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                if {[$shape xMin] >= $die_left && [$shape yMin] >= $die_bottom && [$shape xMax] <= $die_right
                        && [$shape yMax] <= $die_top} {
                    incr shapes_checked
                    continue
                }
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                check_via $via $x $y wires "wire [$net getName]"
            } else {
                check_shape [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] wires "wire [$net getName]"
            }
        }
    }
}

# Check block pins
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            check_box $box pins "pin [$bterm getName]"
        }
    }
}

# Check fill shapes
foreach fill [$block getFills] {
    set rect [$fill getRect]
    check_shape [[$fill getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] fills fill
}

# Turn a master's box by an instance's orientation and move it to its origin
proc place_box {orient origin x1 y1 x2 y2} {
    lassign $origin x y
    switch $orient {
        R0    { return [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]] }
        R90   { return [list [expr {$x - $y2}] [expr {$y + $x1}] [expr {$x - $y1}] [expr {$y + $x2}]] }
        R180  { return [list [expr {$x - $x2}] [expr {$y - $y2}] [expr {$x - $x1}] [expr {$y - $y1}]] }
        R270  { return [list [expr {$x + $y1}] [expr {$y - $x2}] [expr {$x + $y2}] [expr {$y - $x1}]] }
        MY    { return [list [expr {$x - $x2}] [expr {$y + $y1}] [expr {$x - $x1}] [expr {$y + $y2}]] }
        MX    { return [list [expr {$x + $x1}] [expr {$y - $y2}] [expr {$x + $x2}] [expr {$y - $y1}]] }
        MYR90 { return [list [expr {$x - $y2}] [expr {$y - $x2}] [expr {$x - $y1}] [expr {$y - $x1}]] }
        MXR90 { return [list [expr {$x + $y1}] [expr {$y + $x1}] [expr {$x + $y2}] [expr {$y + $x2}]] }
    }
    error "unknown orientation $orient"
}

# List a master's pin and obstruction shapes, vias split by layer
proc master_shapes {master} {
    set shapes {}
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
    }
    foreach box $boxes {
        if {[$box isVia]} {
            set via [$box getTechVia]
            lassign [$box getViaXY] x y
            foreach part [$via getBoxes] {
                lappend shapes [list [[$part getTechLayer] getName] [expr {[$part xMin] + $x}] \
                    [expr {[$part yMin] + $y}] [expr {[$part xMax] + $x}] [expr {[$part yMax] + $y}]]
            }
        } else {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $shapes
}

# Check the shapes of every placed instance's master
# A master's shapes may reach past its outline, as a standard cell's rails do
# by half their width. An instance is checked shape by shape only where its
# outline, grown by its master's widest reach, passes the die.
set placed_instances 0
set edge_instances 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    incr placed_instances
    set master [$inst getMaster]
    set name [$master getName]
    if {![info exists master_reach($name)]} {
        set master_geometry($name) [master_shapes $master]
        set reach 0
        foreach shape $master_geometry($name) {
            lassign $shape layer x1 y1 x2 y2
            set reach [expr {max($reach, -$x1, -$y1, $x2 - [$master getWidth], $y2 - [$master getHeight])}]
        }
        set master_reach($name) $reach
    }
    set box [$inst getBBox]
    set reach $master_reach($name)
    if {[$box xMin] - $reach >= $die_left && [$box yMin] - $reach >= $die_bottom
            && [$box xMax] + $reach <= $die_right && [$box yMax] + $reach <= $die_top} {
        continue
    }
    incr edge_instances
    set orient [$inst getOrient]
    set origin [$inst getOrigin]
    foreach shape $master_geometry($name) {
        lassign $shape layer x1 y1 x2 y2
        check_shape $layer {*}[place_box $orient $origin $x1 $y1 $x2 $y2] instances \
            "instance [$inst getName] of $name"
    }
}
puts [format "note outline: %d shapes checked one by one, with %d routed nets and %d of %d placed instances %s" \
    $shapes_checked $routed_nets $edge_instances $placed_instances \
    [format "near the edge, in %.0f s" [expr {([clock milliseconds] - $outline_start) / 1000.0}]]]

# Report each layer with shapes past the die
set past_total 0
foreach layer [lsort [array names past_count]] {
    set past_total [expr {$past_total + $past_count($layer)}]
    set owners {}
    dict for {kind count} $past_owners($layer) {
        lappend owners "$count $kind"
    }
    puts [format "  %s: %d shapes past the die (%s), worst %.3f um, %s" $layer $past_count($layer) \
        [join $owners ", "] [microns $past_worst($layer)] $past_example($layer)]
}
if {$shapes_checked == 0 || $placed_instances == 0} {
    fail "outline check found no shapes to check"
} elseif {$past_total == 0} {
    pass "no shape past the die outline"
} else {
    fail "$past_total shapes past the die outline on [array size past_count] layers"
}

# Report the verdict
if {$failures > 0} {
    puts "check_floorplan: $level FAILED, $failures failures"
    exit 1
}
puts "check_floorplan: $level passed"
exit 0
