# Slice floorplan

source flow/load.tcl
read_views
read_verilog $build/1_synth.v
link_design edp_slice
read_sdc flow/edp_slice.sdc
set_wire_models

# Die and core
# Rows cover the whole die until the tiles are placed. The tiles cut them,
# which leaves rows in the spine and in the channel between the south and
# north tiles. The die is 222 x 372 um rounded up to whole sites and rows,
# and one row more, so that the north tiles stay inside the core once
# place_macro has put their pins on the tracks.
set die_width [expr {4112 * 0.054}]
set die_height [expr {1379 * 0.27}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl

# Find the four tiles by master and number
set tile_width 81.0
set tile_height 182.0
set tiles {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "edp_tile"} {
        regexp {(\d+)} [$inst getName] -> number
        dict set tiles $number $inst
    }
}
if {[lsort [dict keys $tiles]] ne {0 1 2 3}} {
    error "expected tiles 0 to 3, found [dict keys $tiles]"
}

# Place the tiles in mirrored pairs around the spine
# The west column spans x 0 to 81, the spine x 81 to 141 and the east column
# x 141 to 222. The north tiles start 8 um above the south ones, which leaves
# the channel between them. The mirroring turns every tile's pin edge to the
# spine and puts the pins near the die centre.
set spine_left $tile_width
set spine_right [expr {$die_width - $tile_width}]
set north_bottom [expr {$die_height - $tile_height - 0.048}]
set placement {
    0 {west south R0}
    1 {west north MX}
    2 {east north R180}
    3 {east south MY}
}
foreach {number where} $placement {
    lassign $where column row orient
    set x [expr {$column eq "west" ? 0 : $spine_right}]
    set y [expr {$row eq "south" ? 0 : $north_bottom}]
    set inst [dict get $tiles $number]
    place_macro -macro_name [$inst getName] -orientation $orient -location [list $x $y]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "Tile %d %s at (%.3f, %.3f) to (%.3f, %.3f), %s" $number [$inst getName] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] [$inst getOrient]]
}

# Report the channel between the south and north tiles
set south_top [ord::dbu_to_microns [[[dict get $tiles 0] getBBox] yMax]]
set north_bottom [ord::dbu_to_microns [[[dict get $tiles 1] getBBox] yMin]]
puts [format "Channel between tiles: y %.3f to %.3f, %.3f um" \
    $south_top $north_bottom [expr {$north_bottom - $south_top}]]

# Keep the channel's rows to the spine
# Rows in the channel beside the tiles drew the pipeline registers of the
# outer bus bits out of the spine, between a pin at one corner and an input
# buffer in the spine, which left long nets on both sides of them.
set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set spine_sites [expr {int(round(($spine_right - $spine_left) / $site_width))}]
foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set bottom [ord::dbu_to_microns [$box yMin]]
    set top [ord::dbu_to_microns [$box yMax]]
    if {$bottom < $south_top || $top > $north_bottom} {
        continue
    }
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create [ord::get_db_block] $name $site [ord::microns_to_dbu $spine_left] \
        [ord::microns_to_dbu $bottom] $orient HORIZONTAL $spine_sites [$site getWidth]
}

# Drop the rows on the north and south edges and shrink the core to the rest
# A rail on the die edge reaches half its width past the die, and its via
# stacks and the M5 straps that end on them up to 23 nm. pdngen also runs
# the M9 straps half a rail past the core. On the south edge pdngen removes
# every via of the rail (PDN-0195), which left the row's cells without
# ground. The core is shrunk only here, since place_macro keeps the tiles
# inside it.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]} {
        puts [format "Dropped row %s at y %.3f um on the die edge" [$row getName] [ord::dbu_to_microns [$box yMin]]]
        odb::dbRow_destroy $row
    }
}
set row_height [$site getHeight]
$block setCoreArea [odb::new_Rect [$die xMin] [expr {[$die yMin] + $row_height}] \
    [$die xMax] [expr {[$die yMax] - $row_height}]]
set core [$block getCoreArea]
puts [format "Core y %.3f to %.3f um" [ord::dbu_to_microns [$core yMin]] [ord::dbu_to_microns [$core yMax]]]

# Insert taps and end caps
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 1 -halo_width_y 1

# Spread the tie cells
repair_tie_fanout -separation 5 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout -separation 5 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]

write_db $build/2_1_floorplan.odb
