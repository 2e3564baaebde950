# Slice clock trees and timing repair

source flow/load.tcl
read_db $build/4_1_htree.odb
read_sdc flow/$design.sdc
set_wire_models
set_dont_use $dont_use
file mkdir $build/reports
set block [ord::get_db_block]

# Estimate clock wires on M6
# The trunk, the H-tree and the trees' upper levels route on M6 and M7.
set_wire_rc -clock -layer M6
set_routing_layers -signal M2-M7 -clock M6-M7

# Split the wide clock gates by location
# A gate whose registers span the spine's height gets a gated tree of five
# levels, about 140 ps, and its registers arrived 100 ps after the free ones
# (run top-cts-1). Each gate with more than gate_limit registers is copied,
# and its registers are shared among the copies in bands along the spine,
# each copy at its band's centre. The copies share the gate's enable and
# test enable.
set gate_limit 96
set split_gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} {
        continue
    }
    set sinks {}
    foreach term [$output getITerms] {
        if {[$term getInst] ne $inst} {
            lassign [[$term getInst] getLocation] x y
            lappend sinks [list $y $x $term]
        }
    }
    set count [llength $sinks]
    if {$count <= $gate_limit} {
        continue
    }
    set bands [expr {int(ceil($count / double($gate_limit)))}]
    set sinks [lsort -integer -index 0 $sinks]
    for {set band 0} {$band < $bands} {incr band} {
        set members [lrange $sinks [expr {$band * $count / $bands}] [expr {($band + 1) * $count / $bands - 1}]]
        if {$band == 0} {
            set copy $inst
        } else {
            set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split_$band"]
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$output getName]_split_$band"]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
            foreach member $members {
                set term [lindex $member 2]
                $term disconnect
                $term connect $net
            }
        }
        set total_x 0
        set total_y 0
        foreach member $members {
            incr total_x [lindex $member 1]
            incr total_y [lindex $member 0]
        }
        $copy setLocation [expr {$total_x / [llength $members]}] [expr {$total_y / [llength $members]}]
        $copy setPlacementStatus PLACED
    }
    incr split_gates
    puts "Split [$inst getName] with $count registers into $bands gates"
}
puts "Split $split_gates clock gates"
global_connect
if {$split_gates} {
    detailed_placement
}

# Collect a clock's nets down through its clock gates
# The tree builder buffers only the nets that it is given, and a gated net
# left off the list would keep one driver for all of its registers.
proc gated_nets {net} {
    set nets [list [$net getName]]
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[string match ICG* [[$inst getMaster] getName]] && [[$term getMTerm] getName] eq "CLK"} {
            set output [[$inst findITerm GCLK] getNet]
            if {$output ne "NULL"} {
                set nets [concat $nets [gated_nets $output]]
            }
        }
    }
    return $nets
}
set tree_nets [concat [gated_nets [$block findNet clk_spine]] [gated_nets [$block findNet ring_clk]]]
puts "Building trees on [llength $tree_nets] nets of clk_spine and ring_clk"

# Build the spine's clk tree and the ring_clk tree
# SLVT buffers keep the gated trees short. A gate whose registers span the
# spine's height gave a gated tree of about 200 ps in LVT, 150 ps more than the
# free registers' tree. The trunk, the H-tree and the taps stay as placed. ring_clk reaches the four
# tile pins and the spine's ring registers, and the tree builder balances the
# tile pins by the latency in the tile's timing view.
step "Clock tree synthesis"
set clock_buffer BUFx12f_ASAP7_75t_SL
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf $clock_buffer \
    -buf_list [list BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL $clock_buffer] \
    -sink_clustering_enable -balance_levels -repair_clock_nets
detailed_placement
write_db $build/4_2_trees.odb

# Find the clock arrival at a pin, in ps at the slow corner
# The clocks are propagated ahead of the estimate, which skips ideal clock nets.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack -max
proc arrival {pin_name} {
    set pin [sta::find_pin $pin_name]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
        error "no clock arrival at $pin_name"
    }
    return [expr {[$path arrival] * 1e12}]
}

# Read the tiles' mean register arrival from their timing views' run
source build/edp_tile/edp_tile_clock_slow.tcl
set tile_latency $tile_clock_arrival(clk,slow)

# Find the net that drives a pin's net, and that net's driving pin
proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}

# Trace a clock pin back through buffers and clock gates to its port
proc clock_port {term} {
    while {1} {
        set net [$term getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        if {[string match ICG* [[$cell getMaster] getName]]} {
            set term [$cell findITerm CLK]
        } else {
            set term [$cell findITerm A]
        }
        if {$term eq "NULL"} {
            return ""
        }
    }
}

# Group the spine's clk registers by the clock gate or tree root above them
# A group's root pin is its gate's CLK pin, or for free registers the input
# of the first buffer of the register tree below clk_spine.
proc register_groups {} {
    global block
    set groups {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match SDFH* $master] && ![string match DFF* $master]} {
            continue
        }
        set term [$inst findITerm CLK]
        set root ""
        while {1} {
            set driver [net_driver [$term getNet]]
            if {$driver eq ""} {
                break
            }
            set cell [$driver getInst]
            set cell_master [[$cell getMaster] getName]
            if {[string match ICG* $cell_master]} {
                set root [$cell findITerm CLK]
                break
            }
            if {[[$term getNet] getName] eq "clk_spine" || ![string match BUF* $cell_master]} {
                set root $term
                break
            }
            set term [$cell findITerm A]
        }
        if {$root eq "" || [clock_port $root] ne "clk"} {
            continue
        }
        set key "[[$root getInst] getName]/[[$root getMTerm] getName]"
        dict lappend groups $key "[$inst getName]/CLK"
    }
    return $groups
}

# Return each group's root pin name and mean register arrival, latest first
proc group_arrivals {groups} {
    set rows {}
    dict for {root pins} $groups {
        set total 0.0
        set count 0
        foreach pin $pins {
            if {[catch {arrival $pin} time]} {
                continue
            }
            set total [expr {$total + $time}]
            incr count
        }
        if {$count == 0 || [string match ring* $root]} {
            continue
        }
        lappend rows [list $root [expr {$total / $count}] $count]
    }
    return [lsort -real -decreasing -index 1 $rows]
}

# Balance the spine's register groups and the tiles to the latest group
# The tree builder does not balance a gated net's tree against the free
# registers' tree, so the groups behind the gates arrive up to 80 ps after the
# free registers even with the wide gates split. Every group and the tiles are
# delayed to the latest group's mean arrival, the tiles by buffers ahead of
# both H-tree branches so that the taps stay matched. The spine then sits at
# the tap arrival plus the tiles' own register arrival (DR-12).
step "Spine tree balance"
set delay_buffer BUFx4_ASAP7_75t_L
set tolerance 8.0
proc tap_mean {} {
    set total 0.0
    foreach number {0 1 2 3} {
        set total [expr {$total + [arrival u_tile_$number/clk] / 4.0}]
    }
    return $total
}
proc delay_pins {pins location} {
    global delay_buffer
    lassign $location x y
    insert_buffer -buffer_cell $delay_buffer -load_pins $pins \
        -buffer_name clock_balance -net_name clk_balance \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
proc update_timing {} {
    estimate_parasitics -placement
    sta::worst_slack -max
}
set rows [group_arrivals [register_groups]]
set target [lindex $rows 0 1]
set tiles [expr {[tap_mean] + $tile_latency}]
puts [format "Tiles' registers at %.1f ps, latest group %s at %.1f ps, spine mean %.1f ps" \
    $tiles [lindex $rows 0 0] $target [mean_clock_arrival clk slow]]

# Delay the tiles ahead of the branches
# One buffer at the root drives both branch buffers, so both halves of the
# H-tree see the same delay.
set root_location [[$block findInst clock_root] getLocation]
set tile_buffers 0
while {$tiles < $target - $tolerance && $tile_buffers < 8} {
    set before $tiles
    delay_pins {clock_branch_north/A clock_branch_south/A} $root_location
    update_timing
    set tiles [expr {[tap_mean] + $tile_latency}]
    incr tile_buffers
    puts [format "Tile delay buffer %d: tiles' registers at %.1f ps, step %.1f ps" $tile_buffers $tiles [expr {$tiles - $before}]]
}
set target [expr {max($target, $tiles)}]

# Delay each early group ahead of its root pin, in two passes
# The first pass assumes 28 ps a buffer, and the second corrects from the
# measured arrivals.
set delayed 0
foreach step_delay {28.0 28.0} {
    foreach row [group_arrivals [register_groups]] {
        lassign $row root mean count
        set buffers [expr {int(round(($target - $mean) / $step_delay))}]
        if {$target - $mean < $tolerance || $buffers < 1} {
            continue
        }
        set inst [$block findInst [join [lrange [split $root /] 0 end-1] /]]
        for {set index 0} {$index < $buffers} {incr index} {
            delay_pins [list $root] [$inst getLocation]
        }
        incr delayed $buffers
    }
    update_timing
    puts "Delay pass: $delayed buffers so far"
}
puts [format "Added %d delay buffers to the groups and %d ahead of the H-tree branches" $delayed $tile_buffers]
detailed_placement
estimate_parasitics -placement
sta::worst_slack -max
write_db $build/4_3_balanced.odb
set spread {}
set rows [group_arrivals [register_groups]]
foreach row $rows {
    lappend spread [lindex $row 1]
}
foreach row [concat [lrange $rows 0 4] [lrange $rows end-4 end]] {
    puts [format "Balanced group %s (%d registers) at %.1f ps" [lindex $row 0] [lindex $row 2] [lindex $row 1]]
}
puts [format "Group means after balancing: %.1f to %.1f ps against target %.1f ps, spine mean %.1f ps" \
    [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread] $target [mean_clock_arrival clk slow]]

# Order the spine's scan segments by clock leaf
step "Scan order by leaf"
source flow/scan_reorder.tcl

# Protect the trunk, the H-tree and the delay chain from repair
foreach inst [$block getInsts] {
    if {[string match clock_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[regexp {^clk_(trunk|root|branch|tap)} [$net getName]] || [$net getName] eq "clk"} {
        $net setDoNotTouch 1
    }
}

# Read the SDC again with the trees built
# The port budgets then count from the mean register arrival, at each corner.
set ::clock_tree_built 1
read_sdc flow/$design.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corner_timing "Clock tree"

# Report the tap arrivals, the spine's latency and the skew
foreach corner $corners {
    set line "Tap arrivals at $corner:"
    foreach number {0 1 2 3} {
        set pin [sta::find_pin u_tile_$number/clk]
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        append line [format " %.1f" [expr {[$path arrival] * 1e12}]]
    }
    puts "$line ps"
    foreach clock {clk ring_clk} {
        puts [format "Mean register arrival of %s at %s: %.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
    }
}
report_clock_skew -digits 1 > $build/reports/4_cts_skew.rpt

# Repair setup, then hold at both corners
# The hold margin of 10 ps covers the gap between the placement estimate and
# the extracted wires.
step "Repair setup"
repair_timing -setup -skip_last_gasp
# The buffer limit is raised from the default 20% of the instances, since the
# hops between leaves and the tile edges still need many.
step "Repair hold"
repair_timing -hold -hold_margin 10 -max_buffer_percent 50
report_corner_timing "Repair"

# Pad the port and hold buffers
# Legalisation piled 600 of them into 8 x 7 um at the spine's northwest
# corner beside the north pins, where detailed routing left 27 markers (run
# top-route-6). One free site on each side spreads them. Three drew them
# 80 um down the spine's edges, where the port nets then overflowed M6 at
# global routing (run top-route-7). The padding is set on the database
# instances, since get_cells does not find names with escaped brackets.
set padded 0
foreach inst [$block getInsts] {
    if {[regexp {^(.*/)?(hold|input)[0-9]+$} [$inst getName]]} {
        dpl::set_padding_inst $inst 1 1
        incr padded
    }
}
puts "Padded $padded port and hold buffers"

# Legalise the repair
# Hold buffers on the north and south port nets start near their pins over
# the tiles, where no rows lie, so legalisation may move them far.
step "Detailed placement"
detailed_placement -max_displacement {3000 600}
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_corner_timing "Clock tree stage"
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
