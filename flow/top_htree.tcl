# Slice clock trunk and H-tree

source flow/load.tcl
set input $build/3_stitch.odb
if {[info exists ::env(HTREE_INPUT)]} {
    set input $::env(HTREE_INPUT)
}
read_db $input
set block [ord::get_db_block]
file mkdir $build/reports
step "Clock trunk and H-tree from $input"

# Return the centre of a box in microns
proc box_center {box} {
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Find the clock port
set port [$block findBTerm clk]
if {$port eq "NULL"} {
    error "no clk port"
}
lassign [box_center [[lindex [$port getBPins] 0] getBBox]] port_x port_y
set clock_net [$port getNet]
puts [format "Port clk at (%.3f, %.3f)" $port_x $port_y]

# Find the four tiles and their clock pins
set die [$block getDieArea]
set die_center_x [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "edp_tile"} {
        lappend tiles $inst
    }
}
if {[llength $tiles] != 4} {
    error "expected four tiles, found [llength $tiles]"
}
set spine_left 0.0
set spine_right 1e9
foreach tile $tiles {
    set pin [$tile findITerm clk]
    if {[$pin getNet] ne $clock_net} {
        error "[$tile getName]/clk is not on the clk net"
    }
    lassign [box_center [$pin getBBox]] x y
    dict set pins [$tile getName] [list $x $y]
    set box [$tile getBBox]
    lassign [box_center $box] tile_x tile_y
    if {$tile_x < $die_center_x} {
        set spine_left [expr {max($spine_left, [ord::dbu_to_microns [$box xMax]])}]
    } else {
        set spine_right [expr {min($spine_right, [ord::dbu_to_microns [$box xMin]])}]
    }
    puts [format "Pin %s/clk at (%.3f, %.3f)" [$tile getName] $x $y]
}
puts [format "Spine from x %.3f to %.3f" $spine_left $spine_right]

# Put the root at the centre of the four pins
set root_x 0.0
set root_y 0.0
dict for {name location} $pins {
    lassign $location x y
    set root_x [expr {$root_x + $x / 4.0}]
    set root_y [expr {$root_y + $y / 4.0}]
}
set north_y {}
set south_y {}
dict for {name location} $pins {
    lassign $location x y
    if {$y > $root_y} {
        lappend north_y $y
    } else {
        lappend south_y $y
    }
}
if {[llength $north_y] != 2 || [llength $south_y] != 2} {
    error "the tile clock pins do not form two pairs about the root"
}
set north_y [expr {([lindex $north_y 0] + [lindex $north_y 1]) / 2.0}]
set south_y [expr {([lindex $south_y 0] + [lindex $south_y 1]) / 2.0}]

# Place a buffer with its centre at a point, on a legal site, and fix it
# The buffers are FIRM, so that legalisation moves the spine's cells out of
# their way and no repair moves them later.
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
proc place_buffer {name master_name x y} {
    global block site_width
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    set y_dbu [ord::microns_to_dbu $y]
    set chosen ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y_dbu >= [$box yMin] && $y_dbu < [$box yMax]} {
            set x_low [ord::dbu_to_microns [$box xMin]]
            set x_high [ord::dbu_to_microns [$box xMax]]
            if {$x >= $x_low && $x <= $x_high} {
                set chosen $row
                break
            }
        }
    }
    if {$chosen eq ""} {
        error [format "no row under (%.3f, %.3f) for %s" $x $y $name]
    }
    set box [$chosen getBBox]
    set width [ord::dbu_to_microns [$master getWidth]]
    set x_low [ord::dbu_to_microns [$box xMin]]
    set x_high [ord::dbu_to_microns [$box xMax]]
    set left [expr {$x_low + $site_width * round(($x - $width / 2.0 - $x_low) / $site_width)}]
    set left [expr {max($x_low, min($left, $x_high - $width))}]
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [$chosen getOrient]
    $inst setLocation [ord::microns_to_dbu $left] [$box yMin]
    $inst setPlacementStatus FIRM
    puts [format "Placed %s %s at (%.3f, %.3f)" $name $master_name $left [ord::dbu_to_microns [$box yMin]]]
    return $inst
}

# Connect a buffer's input and output
proc wire_buffer {inst input output} {
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
}

# Create a clock net
proc clock_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
}

# Set the buffers and offsets
# SLVT buffers keep the trunk and H-tree short (DR-12). A tap stands 1.5 um
# inside the spine, clear of the tile's keep-out, in its pin's row.
set tree_buffer BUFx12f_ASAP7_75t_SL
set spine_buffer BUFx12f_ASAP7_75t_L
set tap_offset 1.5
set trunk_step 80.0

# Take the sinks off the port net
set tile_sinks {}
set spine_sinks {}
foreach term [$clock_net getITerms] {
    set inst [$term getInst]
    if {[[$inst getMaster] getName] eq "edp_tile"} {
        dict set tile_sinks [$inst getName] $term
    } else {
        lappend spine_sinks $term
    }
}
foreach term [concat [dict values $tile_sinks] $spine_sinks] {
    $term disconnect
}
puts "Took [dict size $tile_sinks] tile pins and [llength $spine_sinks] spine sinks off clk"

# Place the trunk from the spine's edge to the root
# The first repeater stands where the trunk enters the spine, since no rows
# lie under the southwest tile. The rest share the climb to the root evenly.
set entry_x [expr {$spine_left + $tap_offset + 1.0}]
set rise [expr {$root_y - $port_y}]
set run [expr {abs($root_x - $entry_x)}]
set segments [expr {max(1, int(ceil(($rise + $run) / $trunk_step)))}]
set trunk_x [expr {($entry_x + $root_x) / 2.0}]
set previous $clock_net
for {set index 0} {$index < $segments} {incr index} {
    if {$index == 0} {
        set x $entry_x
        set y $port_y
    } else {
        set x $trunk_x
        set y [expr {$port_y + $rise * $index / double($segments)}]
    }
    set net [clock_net clk_trunk_$index]
    wire_buffer [place_buffer clock_trunk_$index $tree_buffer $x $y] $previous $net
    lappend tree_nets $net
    set previous $net
}

# Place the root and the two branches
set root_net [clock_net clk_root]
wire_buffer [place_buffer clock_root $tree_buffer $root_x $root_y] $previous $root_net
foreach side {north south} {
    set y [set ${side}_y]
    set net [clock_net clk_branch_$side]
    wire_buffer [place_buffer clock_branch_$side $tree_buffer $root_x $y] $root_net $net
    set branch($side) $net
    lappend tree_nets $net
}
lappend tree_nets $root_net

# Place a tap beside each tile pin
dict for {name location} $pins {
    lassign $location x y
    set side [expr {$y > $root_y ? "north" : "south"}]
    if {$x < $root_x} {
        set tap_x [expr {$spine_left + $tap_offset + 1.0}]
    } else {
        set tap_x [expr {$spine_right - $tap_offset - 1.0}]
    }
    regexp {(\d+)$} $name -> number
    set net [clock_net clk_tap_$number]
    wire_buffer [place_buffer clock_tap_$number $tree_buffer $tap_x $y] $branch($side) $net
    [dict get $tile_sinks $name] connect $net
}

# Hang the spine's sinks on a root of their own
# Its tree is built by the tree builder, and its latency is set to the tiles'
# in the clock tree stage.
set spine_net [clock_net clk_spine]
wire_buffer [place_buffer clock_spine_root $spine_buffer [expr {$root_x + 3.0}] $root_y] $root_net $spine_net
foreach term $spine_sinks {
    $term connect $spine_net
}

# Route the trunk and H-tree wide at double spacing on M6 and M7
# The wires are three times the minimum width, because the DRC deck rejects
# every even multiple of it (M6.W.3), which double width broke in run
# top-signoff-2. At 160 nm, the next width of the LEF's width table, the port
# nets overflowed M6 beside the H-tree at global routing (run top-route-8).
# The tap nets to the tile pins are a few microns long and keep the default
# rule.
create_ndr -name clock_wide -spacing {M6:M7 *2} -width {M6:M7 *3}
set rule [$block findNonDefaultRule clock_wide]
foreach net [concat [list $clock_net] $tree_nets] {
    $net setNonDefaultRule $rule
    $net setSigType CLOCK
}
puts "Wide-wire rule on [expr {[llength $tree_nets] + 1}] trunk and H-tree nets"

# Connect the new buffers' supplies
global_connect

# Legalise the spine's cells around the fixed buffers
step "Detailed placement"
detailed_placement
check_placement -verbose

write_db $build/4_1_htree.odb
