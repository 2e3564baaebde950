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

# Split the wide clock gates by location
# Each of the 28 gates drives 32, 128 or 256 registers over up to 43 x 36 um,
# and a tree of 128 sinks below one gate put its registers about 120 ps after
# its clock pin (run tile-route-1). Each gate with more than gate_limit
# registers is copied. Its registers are cut in halves across the longer side
# of their box until each part holds gate_limit or fewer, and each copy stands
# at its part's centre. The copies share the gate's enable and test enable.
set gate_limit 32
proc sink_box {sinks} {
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}
proc cut_sinks {sinks limit} {
    if {[llength $sinks] <= $limit} {
        return [list $sinks]
    }
    lassign [sink_box $sinks] x0 y0 x1 y1
    set index [expr {$x1 - $x0 > $y1 - $y0 ? 0 : 1}]
    set sorted [lsort -integer -index $index $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [cut_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [cut_sinks [lrange $sorted $half end] $limit]]
}
set split_gates 0
set gate_copies 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set output [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach term [$output getITerms] {
        if {[$term getInst] ne $inst} {
            lassign [[$term getInst] getLocation] x y
            lappend sinks [list $x $y $term]
        }
    }
    set parts [cut_sinks $sinks $gate_limit]
    set index 0
    foreach part $parts {
        if {$index == 0} {
            set copy $inst
        } else {
            set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split_$index"]
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$output getName]_split_$index"]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
            foreach sink $part {
                set term [lindex $sink 2]
                $term disconnect
                $term connect $net
            }
            incr gate_copies
        }
        lassign [sink_box $part] x0 y0 x1 y1
        $copy setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
        $copy setPlacementStatus PLACED
        incr index
    }
    if {[llength $parts] > 1} {
        incr split_gates
    }
}
puts "Split $split_gates clock gates into $gate_copies more copies"
global_connect
detailed_placement

# Build the trees of clk and ring_clk from the tile pins
step "Clock tree synthesis"
set clock_buffer BUFx12f_ASAP7_75t_L
clock_tree_synthesis -root_buf $clock_buffer -buf_list [list BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L $clock_buffer] \
    -sink_clustering_enable -repair_clock_nets

# Find the clock arrival at a pin, in ps at the slow corner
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

# Collect the buffered nets of a clock's tree
# The SRAM clock buffers' own nets are left out.
proc tree_nets {root} {
    set nets {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {![string match clock_* [$net getName]]} {
            lappend nets $net
        }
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
proc net_arrival {net} {
    set driver [tree_driver $net]
    if {$driver eq ""} {
        return ""
    }
    return [arrival [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
}
proc box_center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Average the flops' arrival on a clock
proc register_mean {clock} {
    set total 0.0
    set count 0
    foreach pin [get_pins -quiet [all_registers -clock [get_clocks $clock] -clock_pins]] {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            continue
        }
        set time [arrival $pin]
        if {$time ne ""} {
            set total [expr {$total + $time}]
            incr count
        }
    }
    if {$count == 0} {
        error "no register arrival on $clock"
    }
    return [expr {$total / $count}]
}

# Choose the tree net nearest a wanted arrival and a point
# Each micron of distance counts as 0.1 ps of arrival error.
proc pick_net {root_name x y wanted} {
    global block
    set best ""
    set best_cost 1e12
    foreach net [tree_nets [$block findNet $root_name]] {
        set time [net_arrival $net]
        if {$time eq ""} {
            continue
        }
        lassign [box_center [[[tree_driver $net] getInst] getBBox]] driver_x driver_y
        set distance [ord::dbu_to_microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
        set cost [expr {abs($time - $wanted) + 0.1 * $distance}]
        if {$cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    return $best
}

# Hang an SRAM's source buffer on a tree net, beside the net's driver
proc hang_source {source net} {
    set input [$source findITerm A]
    $input disconnect
    $input connect $net
    $source setLocation {*}[[[tree_driver $net] getInst] getLocation]
    $source setPlacementStatus PLACED
    estimate_parasitics -placement
    sta::worst_slack -max
}

# Drive each SRAM clock pin through two buffers of its own
# Hung straight on a tree net, SRAM A's pin and its 99 um of wire made the
# registers on that net 60 ps late (run tile-route-1). A source buffer beside
# the chosen net's driver takes the wire, and a second buffer beside the pin
# drives the pin's 25 fF. The SRAM's setup paths keep about 200 ps in both
# directions, so it is clocked sram_lead ps ahead of the flops' mean, which
# gives its 50 ps input hold the room. The net is chosen again from the
# measured delay of the pair until the pin lands within 8 ps of its target.
set sram_lead 70.0
set db [ord::get_db]
foreach entry $srams {
    lassign $entry inst root_name
    set pin [$inst findITerm clk]
    lassign [box_center [$pin getBBox]] pin_x pin_y
    lassign [box_center [$inst getBBox]] macro_x macro_y
    set offset [ord::microns_to_dbu 2.5]
    set near_x [expr {$pin_x > $macro_x ? $pin_x + $offset : $pin_x - $offset}]
    set name "clock_[lindex [split [$inst getName] /] 0]"
    set source [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] ${name}_source]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] $name]
    set wire [odb::dbNet_create $block ${name}_wire]
    set net [odb::dbNet_create $block ${name}_net]
    $wire setSigType CLOCK
    $net setSigType CLOCK
    [$source findITerm Y] connect $wire
    [$buffer findITerm A] connect $wire
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $near_x $pin_y
    $buffer setPlacementStatus PLACED
    set pair_delay 60.0
    set tried {}
    set kept ""
    set kept_error 1e12
    for {set round 1} {$round <= 5} {incr round} {
        set target [expr {[register_mean $root_name] - $sram_lead}]
        set best [pick_net $root_name $pin_x $pin_y [expr {$target - $pair_delay}]]
        if {$best eq "" || $best in $tried} {
            break
        }
        lappend tried $best
        hang_source $source $best
        set time [arrival [sta::find_pin [$inst getName]/clk]]
        set driver_time [net_arrival $best]
        puts [format "Clock pin of %s, try %d, on %s at %.1f ps, pin at %.1f ps, target %.1f ps" \
            [$inst getName] $round [$best getName] $driver_time $time $target]
        if {abs($time - $target) < $kept_error} {
            set kept $best
            set kept_error [expr {abs($time - $target)}]
        }
        if {abs($time - $target) <= 8.0} {
            break
        }
        set pair_delay [expr {$time - $driver_time}]
    }
    # Keep the try that came nearest the target
    if {$kept eq ""} {
        error "no tree net for the clock pin of [$inst getName]"
    }
    hang_source $source $kept
    puts [format "Clock pin of %s kept on %s, %.1f ps from its target" [$inst getName] [$kept getName] $kept_error]
}
global_connect

# Legalise the tree buffers
step "Detailed placement"
detailed_placement
estimate_parasitics -placement

# Order the scan chains by clock leaf
step "Scan order by leaf"
source flow/scan_reorder.tcl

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
# The margins ask for 25 ps of setup and 14 ps of hold on the placement
# estimate. Routing took 12 ps of setup and 4 ps of hold from the estimate in
# run tile-route-1, and the tile is to sign off with 20 ps and 5 ps. The SDC
# already holds sign-off's uncertainty.
step "Repair setup"
repair_timing -setup -skip_last_gasp -setup_margin 25
step "Repair hold"
repair_timing -hold -hold_margin 14 -max_buffer_percent 20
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
    if {[regexp {^hold[0-9]+$} [lindex [split [$inst getName] /] end]]} {
        set master [$inst getMaster]
        incr hold_buffers
        set hold_area [expr {$hold_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}
puts [format "Hold buffers: %d, %.1f um2" $hold_buffers $hold_area]

write_db $build/4_cts.odb
