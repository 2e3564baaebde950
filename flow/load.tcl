# Libraries, corners and wire models

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set design $::env(DESIGN)
set build build/$design
set level [expr {$design eq "edp_tile" ? "tile" : "top"}]

# Name the cell libraries of one process corner, LVT first as in synthesis
proc cell_libraries {process} {
    global lib_dir
    set files {}
    foreach vt {L R SL} {
        lappend files $lib_dir/asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
        lappend files $lib_dir/asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
    }
    return $files
}

# Name the macro views of one corner
# The SRAM has a typical view only, which serves both corners and is derated
# by 10% in the tile SDC. The tile's views are written per corner.
proc macro_libraries {corner} {
    global lib_dir design
    if {$design eq "edp_tile"} {
        return [list $lib_dir/fakeram_256x128.lib]
    }
    return [list build/edp_tile/edp_tile_$corner.lib]
}

# Read the slow and fast corners, or the one named in CORNER (slow, typical or fast)
set corners {slow fast}
if {[info exists ::env(CORNER)]} {
    set corners $::env(CORNER)
}
set process(slow) SS
set process(fast) FF
set process(typical) TT
define_corners {*}$corners
foreach corner $corners {
    foreach file [concat [cell_libraries $process($corner)] [macro_libraries $corner]] {
        read_liberty -corner $corner $file
    }
}

# Keep the cells the flow must not choose
# DFFHQx4 has no scan twin, and the x1p and xp cells crowd the pins.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Read the technology and cell views for a netlist
proc read_views {} {
    global lef_dir design
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    if {$design eq "edp_tile"} {
        read_lef $lef_dir/fakeram_256x128.lef
    } else {
        read_lef build/edp_tile/edp_tile.lef
    }
}

# Set the wire models
# M8 and M9 have no resistance in the platform, which stops power analysis.
proc set_wire_models {} {
    global platform_dir
    source $platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# Report setup and hold slack at each corner
proc report_corner_timing {title} {
    global corners
    foreach corner $corners {
        set setup_wns [sta::worst_slack -corner $corner -max]
        set setup_tns [sta::total_negative_slack -corner $corner -max]
        set hold_wns [sta::worst_slack -corner $corner -min]
        puts [format "%s at %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
            $title $corner $setup_wns $setup_tns $hold_wns]
    }
}

# Report progress with the time of day
proc step {title} {
    puts "== [clock format [clock seconds] -format %H:%M:%S] $title"
}
