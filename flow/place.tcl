# Placement and repair

source flow/load.tcl
read_db $build/2_3_scan.odb
read_sdc flow/$design.sdc
set_wire_models
set_dont_use $dont_use
file mkdir $build/reports

# Route the tile on M1 to M5, which leaves M6 and M7 over it to the top
set top_layer [expr {$level eq "tile" ? "M5" : "M7"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# Buffer the ports
step "Buffer ports"
buffer_ports

set density 0.65
if {[info exists ::env(PLACE_DENSITY)]} {
    set density $::env(PLACE_DENSITY)
}

# Place the tile without its pins, then its pins by the cells they serve
# The top's pins are fixed at the power grid stage.
if {$level eq "tile"} {
    step "Global placement without pins"
    global_placement -skip_io -density $density
    source flow/tile_pins.tcl
}

# Place the cells
step "Global placement"
global_placement -density $density -timing_driven -routability_driven
estimate_parasitics -placement
report_corner_timing "Global placement"

# Legalise before repair
# The top's pins line the edges over the tiles, where no row lies, so the
# legaliser moves their buffers up to 80 um into the spine. Repair works on
# the legal places, so that it sees those wires.
step "Legalisation"
detailed_placement
estimate_parasitics -placement

# Shrink the tile's flop output inverters
# SDFHx1 has only QN, so synthesis puts an inverter behind most flops, and it
# chose INVx3 for about 3,700 of them, 7% of the tile's cell area. An INVx1
# serves a fanout of one or two and an INVx2 the rest. On the placement of
# run tile-route-6 that saved 92 um2, 0.65 points of utilization, and no setup
# slack. The repair below sizes up any inverter that a path needs.
if {$level eq "tile"} {
    step "Flop output inverters"
    set db [ord::get_db]
    set resized 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^INVx3_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        if {$input eq "NULL" || $output eq "NULL"} {
            continue
        }
        set from_flop 0
        foreach term [$input getITerms] {
            if {[$term isOutputSignal] && [string match SDFH* [[[$term getInst] getMaster] getName]]} {
                set from_flop 1
            }
        }
        if {!$from_flop} {
            continue
        }
        set fanout [expr {[llength [$output getITerms]] - 1 + [llength [$output getBTerms]]}]
        set size [expr {$fanout <= 2 ? 1 : 2}]
        $inst swapMaster [$db findMaster INVx${size}_ASAP7_75t_$vt]
        incr resized
    }
    puts "Resized $resized flop output inverters"
    estimate_parasitics -placement
}

# Repair slew, load and fanout, then setup at both corners
step "Repair design"
repair_design -slew_margin 10 -cap_margin 10
step "Repair timing"
repair_timing -setup -skip_last_gasp
report_corner_timing "Repair"

# Legalise the repair
step "Detailed placement"
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_corner_timing "Placement"

# Report cells, area and threshold mix
set counts [dict create L 0 R 0 SL 0]
set cells 0
set cell_area 0
set macro_area 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^TAPCELL} [$master getName]]} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
        dict incr counts $vt
    }
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set row_area 0
foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
puts [format "Placed %d cells, %.1f um2, macros %.1f um2, utilization %.1f%%, rows filled %.1f%%" \
    $cells $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
    [expr {100.0 * $cell_area / $row_area}]]
puts [format "Threshold mix: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" \
    [expr {100.0 * [dict get $counts L] / $cells}] \
    [expr {100.0 * [dict get $counts R] / $cells}] \
    [expr {100.0 * [dict get $counts SL] / $cells}]]

# Report the worst paths at the slow corner
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $build/reports/3_place_setup.rpt
report_checks -path_delay max -corner slow -group_path_count 200 -format end \
    -digits 1 > $build/reports/3_place_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/3_place_electrical.rpt

# Stop if a supply does not reach every cell
global_connect
foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        error "supply net $net is not connected"
    }
}

write_db $build/3_place.odb
