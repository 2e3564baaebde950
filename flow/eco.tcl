# Timing ECO on the routed database

# Repair the hold and setup misses that the extracted wires show
# The route stage repairs on global-route estimates. This stage reads the
# routed wires' parasitics, repairs what they still miss at each corner, and
# routes the die again inside the saved guides. With nothing to repair it
# writes the database unchanged.
source flow/load.tcl
read_db $build/5_route.odb
set_wire_models
set_dont_use $dont_use
file mkdir $build/reports
set block [ord::get_db_block]

# Read the routed wires' parasitics, then the constraints
# The route stage extracts the wires after saving its database. Extraction in
# this session would drop the router's patches from the wires, and detailed
# routing over such wires lost pins on 5,431 nets and crashed (run
# top-route-6). The SDC comes after the parasitics, because it takes its
# port budgets' reference register from the clock arrivals at the time it is
# read.
step "Routed timing"
# Estimate every net from placement first, then read the extraction over it.
# Nets that the repair changes then fall back to the placement estimate. With
# no estimate, the timer gave them wire-load models, which read one scan hop's
# net at 10.5 fF for the 3.9 fF routed, and the hold it lost to a slew buffer
# stayed hidden until sign-off (run top-route-13).
estimate_parasitics -placement
foreach corner $corners {
    read_spef -corner $corner $build/5_route.spef
}
set ::clock_tree_built 1
read_sdc flow/$design.sdc
set_propagated_clock [all_clocks]
report_corner_timing "Routed"
set hold_worst [sta::worst_slack -min]
set setup_worst [sta::worst_slack -max]
set slew_misses [sta::max_slew_violation_count]
set load_misses [sta::max_capacitance_violation_count]
puts "Routed: $slew_misses slew and $load_misses load misses"

# Find the clock leaf nets whose sinks see more than 50 ps of slew
# Sign-off allows 60 ps at TT, and the leaves' slew is set by their wires,
# so SS reads within 2 ps of TT there. A gated leaf of 10 registers 44 um
# from its buffer read 66.9 ps at TT (run top-signoff-4). A leaf that read
# under 55 ps here rose to 57.8 ps once the die was routed again (run
# top-signoff-7), so the split starts 5 ps lower to land under 55 ps.
proc pin_slew {name} {
    set pin [sta::find_pin $name]
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
proc slow_clock_leaves {limit} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
            continue
        }
        set sinks {}
        set registers 0
        set worst 0
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                continue
            }
            if {[[$term getMTerm] getName] eq "CLK"} {
                incr registers
            }
            set worst [expr {max($worst, [pin_slew [$term getName]])}]
            lassign [$term getAvgXY] found x y
            if {!$found} {
                lassign [[$term getInst] getLocation] x y
            }
            lappend sinks [list [$term getName] $x $y]
        }
        if {$registers > 0 && $worst > $limit} {
            lappend leaves [list $net $worst $sinks]
        }
    }
    return $leaves
}
set leaf_limit 50
set slow_leaves [slow_clock_leaves $leaf_limit]
puts "Routed: [llength $slow_leaves] clock leaf nets over $leaf_limit ps"

# Stop here when both corners meet with 3 ps to spare
# A repair costs a route of the whole die, so it starts only below 3 ps. It
# then repairs setup to 6 ps and hold to 12 ps. A hold margin of 16 ps
# needed over 2,027 buffers and stopped at the buffer limit (run
# top-route-15), so the margin stays and the changed nets are timed without
# wire for hold instead (below).
set setup_margin 6e-12
set hold_margin 12e-12
set trigger 3e-12
if {$hold_worst >= $trigger && $setup_worst >= $trigger && $slew_misses == 0 && $load_misses == 0
    && [llength $slow_leaves] == 0} {
    puts "Nothing to repair"
    write_db $build/5_eco.odb
    exit
}

# Note the nets and cells before the repair
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair with the extracted parasitics
# Incremental global routing starts first, so that the nets that the repair
# changes are routed again alone.
step "Repair"
set_routing_layers -signal M2-M7 -clock M4-M7
if {$design eq "edp_tile"} {
    set_routing_layers -signal M2-M5 -clock M4-M5
}
global_route -start_incremental

# Split each slow clock leaf into groups at most 20 um wide
# Every group gets a buffer like the leaf's own at its middle, so that the
# leaf's registers stay balanced among themselves. The buffers and nets take
# different stems, since the tool numbers both from one count, and a net
# named like a cell stops the netlist readers (run top-route-12).
proc group_sinks {sinks span} {
    set open [list $sinks]
    set groups {}
    while {[llength $open] > 0} {
        set group [lindex $open 0]
        set open [lrange $open 1 end]
        set xs [lmap sink $group {lindex $sink 1}]
        set ys [lmap sink $group {lindex $sink 2}]
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {[llength $group] < 2 || ($width <= $span && $height <= $span)} {
            lappend groups $group
            continue
        }
        # Cut at the widest gap along the longer side
        set axis [expr {$width >= $height ? 1 : 2}]
        set sorted [lsort -integer -index $axis $group]
        set cut 1
        set widest -1
        for {set i 1} {$i < [llength $sorted]} {incr i} {
            set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted $i-1 $axis]}]
            if {$gap > $widest} {
                set widest $gap
                set cut $i
            }
        }
        lappend open [lrange $sorted 0 $cut-1] [lrange $sorted $cut end]
    }
    return $groups
}
set span [expr {20 * [$block getDbUnitsPerMicron]}]
foreach leaf $slow_leaves {
    lassign $leaf net worst sinks
    set master [[[[$net getFirstOutput] getInst] getMaster] getName]
    set groups [group_sinks $sinks $span]
    foreach group $groups {
        set xs [lmap sink $group {lindex $sink 1}]
        set ys [lmap sink $group {lindex $sink 2}]
        set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / [$block getDbUnitsPerMicron]}]
        set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / [$block getDbUnitsPerMicron]}]
        set pins [lmap sink $group {sta::find_pin [lindex $sink 0]}]
        insert_buffer -buffer_cell $master -net [sta::find_net [$net getName]] -load_pins $pins \
            -location [list $x $y] -buffer_name clock_leaf_buffer -net_name clock_leaf_net
    }
    puts [format "Split %s (%.1f ps, %d sinks) into %d groups" [$net getName] $worst [llength $sinks] [llength $groups]]
}
foreach inst [$block getInsts] {
    if {[string match clock_leaf_buffer* [$inst getName]]} {
        [[$inst findITerm Y] getNet] setSigType CLOCK
    }
}

# Repair slew and load with 30% of the slew limit to spare
# The route stage's repair worked on global-route estimates and left 34 pins
# over the slew limit at SS (run top-signoff-1). Routing the die again raised
# one net's far-end slew from 260 to 357 ps (run top-signoff-4), and FF reads
# up to 7% above SS on the same pins. A fanout limit of 40 was tried and
# dropped, since its chains of small buffers cost 185 ps of setup.
if {$slew_misses > 0 || $load_misses > 0 || [llength $slow_leaves] > 0} {
    repair_design -slew_margin 30 -cap_margin 10
    set setup_worst [sta::worst_slack -max]
    set hold_worst [sta::worst_slack -min]
}
if {$setup_worst < $setup_margin} {
    repair_timing -setup -skip_last_gasp -setup_margin 6
}
# Time the nets that the hold repair changes without wire
# Their placement estimate read 8.7 ps more delay than the routed wires on an
# input-port path after a repair to 12 ps (runs top-route-14 and
# top-signoff-7), so the repair counts on no wire delay that routing may not
# give. Nets that it leaves alone keep their extraction.
if {$hold_worst < $hold_margin} {
    set_wire_rc -signal -resistance 1e-6 -capacitance 1e-6
    repair_timing -hold -hold_margin 12 -max_buffer_percent 5
    set_wire_models
}
report_corner_timing "Repair"
puts "Repair: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] load misses"

# Legalise the new and resized cells, with the others held in place
# A resized cell moves too, since two cells held in place after upsizing
# overlapped their neighbours and stopped the final stage (run top-route-9).
# The port and hold buffers keep the padding of the earlier stages.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
set padded 0
foreach inst [$block getInsts] {
    if {[regexp {^(.*/)?(hold|input)[0-9]+$} [$inst getName]]} {
        dpl::set_padding_inst $inst 1 1
        incr padded
    }
}
detailed_placement -max_displacement {3000 600}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# Take the wires off every net whose pins changed or moved
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    lappend changed $inst
}

# Take the wires off the nets of one instance's pins
proc unroute_pins {inst} {
    set count 0
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    return $count
}
set touched 0
foreach inst $changed {
    incr touched [unroute_pins $inst]
}
puts "Unrouted $touched nets of [llength $changed] new, resized or moved cells"

# Give the changed nets new guides
global_route -end_incremental

# Take the wires off every other signal net, keeping the guides
# Routing the changed nets alone among the standing wires did not converge at
# the top. It stopped on a pin without an access point (DRT-1231), and with the
# neighbours' wires cleared it stuck at 1,116 markers after 20 passes (run
# top-route-9). The whole die is therefore routed again inside the guides that
# the route stage saved, which the new nets' guides join.
set cleared 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
puts "Unrouted the other $cleared nets"

# Route in detail
# Stop after 22 passes, as the route stage does. Any markers left stand in
# the report.
step "Detailed routing"
detailed_route -output_drc $build/reports/5_eco_drc.rpt -droute_end_iter 22 -verbose 1

write_db $build/5_eco.odb
