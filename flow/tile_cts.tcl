# Tile clock tree and timing repair

source flow/load.tcl
read_db $build/3_stitch.odb
read_sdc flow/$design.sdc
set_wire_models
set_dont_use $dont_use
file mkdir $build/reports
set block [ord::get_db_block]

# Estimate clock wires on M5
# The platform's clock estimate is 51 ohm/um, while M5, where the trunks run, has 19.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M5 -clock M4-M5

# Take the SRAM clock pins off the clock net
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the flops. They are hung on the register tree after it is built.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend srams [list $inst [[$pin getNet] getName]]
        $pin disconnect
    }
}
puts "Disconnected the clock pins of [llength $srams] SRAMs"

# Build the trees of clk and ring_clk from the tile pins
step "Clock tree synthesis"
set clock_buffer BUFx12f_ASAP7_75t_L
clock_tree_synthesis -root_buf $clock_buffer -buf_list [list BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L $clock_buffer] \
    -sink_clustering_enable -repair_clock_nets

# Hang each SRAM clock pin on the tree ahead of the flops
# Each pin joins the nearest buffered net of its clock's tree whose arrival at
# SS lies 20 to 80 ps before the mean register arrival. Clocked ahead of the
# flops, the SRAM gains on both its 50 ps input hold and its read into the flops.
estimate_parasitics -placement
set_propagated_clock [all_clocks]
sta::worst_slack -max
proc arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
        return ""
    }
    return [expr {[$path arrival] * 1e12}]
}
proc tree_nets {root} {
    set nets {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend nets $net
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {[$term isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [$out getNet]
                }
            }
        }
    }
    return $nets
}
proc tree_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}
proc box_center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach entry $srams {
    lassign $entry inst root_name
    set total 0.0
    set count 0
    foreach pin [get_pins -quiet [all_registers -clock [get_clocks $root_name] -clock_pins]] {
        set time [arrival $pin]
        if {$time ne ""} {
            set total [expr {$total + $time}]
            incr count
        }
    }
    if {$count == 0} {
        error "no register arrival on $root_name"
    }
    set mean [expr {$total / $count}]
    set pin [$inst findITerm clk]
    lassign [box_center [$pin getBBox]] pin_x pin_y
    set best ""
    set best_distance 1e12
    foreach net [tree_nets [$block findNet $root_name]] {
        set driver [tree_driver $net]
        if {$driver eq ""} {
            continue
        }
        set time [arrival [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
        if {$time eq "" || $time > $mean - 20.0 || $time < $mean - 80.0} {
            continue
        }
        lassign [box_center [[$driver getInst] getBBox]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
            set best_time $time
        }
    }
    if {$best eq ""} {
        error "no tree net ahead of the registers for [$inst getName]"
    }
    $pin connect $best
    puts [format "Clock pin of %s on %s, driver %.1f um away, arrival %.1f ps against register mean %.1f ps" \
        [$inst getName] [$best getName] [ord::dbu_to_microns $best_distance] $best_time $mean]
}

# Legalise the tree buffers
step "Detailed placement"
detailed_placement
estimate_parasitics -placement

# Read the SDC again with the tree built
# The port budgets then count from the mean register arrival, at each corner.
set ::clock_tree_built 1
read_sdc flow/$design.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corner_timing "Clock tree"

# Report insertion and skew
report_clock_skew -digits 1 > $build/reports/4_cts_skew.rpt
catch {report_clock_latency -digits 1 > $build/reports/4_cts_latency.rpt}
foreach clock {clk ring_clk} {
    foreach corner $corners {
        puts [format "Mean register arrival of %s at %s: %.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
    }
}

# Repair setup, then hold at both corners
# The hold margin of 10 ps covers the gap between the placement estimate and
# the extracted wires. The SDC already holds sign-off's 8 ps of uncertainty.
step "Repair setup"
repair_timing -setup -skip_last_gasp
step "Repair hold"
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
report_corner_timing "Repair"

# Legalise the repair
step "Detailed placement"
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_corner_timing "Clock tree stage"
report_clock_skew -digits 1
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $build/reports/4_cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $build/reports/4_cts_hold.rpt

# Count the hold buffers
set hold_buffers 0
set hold_area 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        set master [$inst getMaster]
        incr hold_buffers
        set hold_area [expr {$hold_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}
puts [format "Hold buffers: %d, %.1f um2" $hold_buffers $hold_area]

write_db $build/4_cts.odb
