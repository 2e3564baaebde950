# Synthesis cell report

source flow/load.tcl
read_views
set netlist $build/1_synth.v
if {[info exists ::env(NETLIST)]} {
    set netlist $::env(NETLIST)
}
read_verilog $netlist
link_design $design

# Count cells, flops, clock gates and thresholds
set cells 0
set flops 0
set gates 0
set buffers 0
set cell_area 0
set counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[regexp {^(DFF|SDF)} $name]} {
        incr flops
    } elseif {[regexp {^ICG} $name]} {
        incr gates
    } elseif {[regexp {^(BUF|TIE)} $name]} {
        incr buffers
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
        dict incr counts $vt
    }
}
puts [format "Synthesis of %s from %s" $design $netlist]
puts [format "  cells %d (flops %d, clock gates %d, buffers and ties %d), area %.1f um2" \
    $cells $flops $gates $buffers $cell_area]
puts [format "  LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" \
    [expr {100.0 * [dict get $counts L] / $cells}] \
    [expr {100.0 * [dict get $counts R] / $cells}] \
    [expr {100.0 * [dict get $counts SL] / $cells}]]

# Count cells by module, one level below the spine at the top
set depth [expr {$design eq "edp_tile" ? 1 : 2}]
set modules [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set path [lrange [split [$inst getName] /] 0 end-1]
    set module [expr {[llength $path] ? [join [lrange $path 0 [expr {$depth - 1}]] /] : "(top)"}]
    dict incr modules $module
}
foreach {module count} [lsort -stride 2 -index 1 -integer -decreasing $modules] {
    puts [format "  %-24s %6d" $module $count]
}
