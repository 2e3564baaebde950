# Tile floorplan

source flow/load.tcl
read_views
read_verilog $build/1_synth.v
link_design edp_tile
read_sdc flow/edp_tile.sdc
set_wire_models

# Die and core
# The die is the tile's slot in the top. A margin of four rows leaves room
# for the tile's power pins and keeps cells off the abutting edge.
set die_width 81.0
set die_height 182.0
set row_height 0.27
set site_width 0.054
set margin [expr {4 * $row_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set core [[ord::get_db_block] getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Find SRAM A, B and C by master and instance name
foreach role {a b c} {
    set sram($role) {}
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
        continue
    }
    foreach role {a b c} {
        if {[string match *u_sram_$role/* [$inst getName]]} {
            lappend sram($role) $inst
        }
    }
}
foreach role {a b c} {
    if {[llength $sram($role)] != 1} {
        error "expected one SRAM named u_sram_$role in the tile, found [llength $sram($role)]"
    }
}
set sram_a $sram(a)
set sram_b $sram(b)
set sram_c $sram(c)
set srams [list $sram_a $sram_b $sram_c]
set sram_width 16.72
set sram_height 84.0

# Place SRAM A and SRAM B on the west edge, pins facing east
# FN (MY in OpenDB) mirrors the macro about its vertical axis, which turns
# its pin edge east.
place_macro -macro_name [$sram_a getName] -orientation MY \
    -location [list $core_left [expr {$core_top - $sram_height - 0.048}]]
place_macro -macro_name [$sram_b getName] -orientation MY \
    -location [list $core_left $core_bottom]

# Place SRAM C on the east edge of the lower band, pins facing west
place_macro -macro_name [$sram_c getName] -orientation R0 \
    -location [list [expr {$core_right - $sram_width}] $core_bottom]
foreach inst $srams {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "SRAM %s at (%.3f, %.3f) to (%.3f, %.3f), %s" [$inst getName] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] [$inst getOrient]]
}

# Insert taps and end caps
# Rows stop 2 um short of each SRAM, which leaves its pins an access channel.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 -halo_width_y 2

source flow/tile_pins.tcl

# Spread the tie cells
repair_tie_fanout -separation 5 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout -separation 5 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]

# Report the area
set cell_area 0
set macro_area 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
puts [format "Tile core %.1f um2, cells %.1f um2, SRAMs %.1f um2, utilization %.1f%%" \
    $core_area $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

write_db $build/2_1_floorplan.odb
