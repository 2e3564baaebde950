# Flat static IR drop of the slice

# Run one level a session, named by LEVEL. The tile stage measures the tile's
# power and its drop from its M5 supply pins, and writes them for the top
# stage with a map of where along its pins the tile draws its current. The top
# stage feeds the top from points on M9, draws each tile's current through
# its supply pins by that map, and adds the two drops for the verdict.
set level $::env(LEVEL)

# Report a failure and stop
proc fail {message} {
    global level
    puts "FAIL $message"
    puts "flat_ir: $level FAILED"
    exit 1
}

# Take a setting from the environment, or its default
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Limits, feeds and loads
set results [setting RESULTS build/targets/flat_ir]
file mkdir $results
set supply 0.7
set limit(tile) 1.0
set limit(top) 2.0
set limit(flat) 3.0
set feed_pitch 50.0
set load_pitch 2.7

# Analyse one supply net and read the worst drop from the solver's report
# Any error, an unconnected grid or a report that cannot be read fails the run.
proc analyse {net arguments} {
    global results level
    set csv $results/${level}_$net.csv
    file delete -force $csv
    if {[catch {tee -variable report [list analyze_power_grid -net $net -corner slow \
        -voltage_file $csv {*}$arguments]} message]} {
        fail "analyze_power_grid on $net stopped: $message"
    }
    if {![regexp "All shapes on net $net are connected" $report]} {
        fail "the $net grid is not connected"
    }
    if {![regexp {Worstcase IR drop: *([-+0-9.eE]+) V} $report -> drop]
        || ![regexp {Total power *: *([-+0-9.eE]+) W} $report -> power]} {
        fail "no worst drop or total power in the report of $net"
    }
    if {![file exists $csv]} {
        fail "analyze_power_grid wrote no voltages for $net"
    }
    set_debug_level PSM resistance 0
    return [list $drop $power]
}

# Read the libraries and the database of the level at the slow corner
set ::env(CORNER) slow
if {$level eq "tile"} {
    set ::env(DESIGN) edp_tile
    set database [setting TILE_DATABASE build/edp_tile/6_final.odb]
    set spef [setting TILE_SPEF [file rootname $database].spef]
} elseif {$level eq "top"} {
    set ::env(DESIGN) edp_slice
    set database [setting TOP_DATABASE build/edp_slice/6_final.odb]
    set spef [setting TOP_SPEF [file rootname $database].spef]
} else {
    fail "LEVEL must be tile or top, not $level"
}
puts "flat_ir: $level, database $database"
if {![file readable $database]} {
    fail "database $database cannot be read"
}
source flow/load.tcl
read_db $database
set block [ord::get_db_block]
set_wire_models

# Take the tile's figures before the top's work
if {$level eq "top"} {
    set record [setting TILE_RECORD $results/tile.tcl]
    if {![file readable $record]} {
        fail "the tile's analysis did not run, $record is missing"
    }
    source $record
    foreach key {database power,W drop,VDD drop,VSS size pin_width loads,VDD loads,VSS} {
        if {![info exists tile($key)]} {
            fail "the tile's record $record has no $key"
        }
    }
    puts [format "Tile record: %s, %.2f mW, written %s" $tile(database) [expr {$tile(power,W) * 1e3}] \
        [clock format [file mtime $record] -format {%Y-%m-%d %H:%M}]]
}

# Time the level with its clocks
# A database with a clock tree is timed with propagated clocks, one without
# with ideal clocks, and the report says which.
set clock_buffers 0
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
        incr clock_buffers
    }
}
if {$clock_buffers > 0} {
    set ::clock_tree_built 1
}
read_sdc flow/$design.sdc
if {$clock_buffers > 0} {
    set_propagated_clock [all_clocks]
    puts "Clocks propagated through $clock_buffers clock buffers"
} else {
    puts "Clocks ideal, because the database has no clock tree"
}
if {[file readable $spef]} {
    read_spef -corner slow $spef
    puts "Parasitics from $spef"
} else {
    estimate_parasitics -placement
    puts "Parasitics estimated from placement, since $spef does not exist"
}

# Measure the power at the slow corner
# Activity is the tool's default, 0.1 at the inputs and propagated, with every clock running.
set power [sta::design_power [sta::cmd_scene]]
set sta_power [lindex $power 3]
puts [format "Power at the slow corner from STA: %.2f mW (internal %.2f, switching %.2f, leakage %.3f)" \
    [expr {$sta_power * 1e3}] [expr {[lindex $power 0] * 1e3}] [expr {[lindex $power 1] * 1e3}] \
    [expr {[lindex $power 2] * 1e3}]]
if {!($sta_power > 0.0)} {
    fail "STA found no power"
}
puts [format "note the solver draws this power at %.2f V, while the slow libraries are at 0.63 V" $supply]

# Set the rail voltages and report the sheet resistances used
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set_debug_level PSM resistance 1

if {$level eq "tile"} {
    # Feed the tile at its M5 supply pins
    set expected $sta_power
    foreach net {VDD VSS} {
        lassign [analyse $net {}] drop($net) used
        if {abs($used - $expected) > 0.005 * $expected} {
            fail [format "the solver drew %.2f mW, STA found %.2f mW" [expr {$used * 1e3}] [expr {$expected * 1e3}]]
        }
        puts [format "Tile %s worst drop %.2f mV, %.3f%% of %.2f V (%.0f%% share)" $net \
            [expr {$drop($net) * 1e3}] [expr {100.0 * $drop($net) / $supply}] $supply $limit(tile)]
    }

    # Cut each supply pin of the tile into loads at the load pitch
    # A quarter of the top's M6 strap pitch keeps the point loads close to
    # the even draw along a strap.
    set die [$block getDieArea]
    set origin_x [$die xMin]
    set origin_y [$die yMin]
    foreach net {VDD VSS} {
        set straps($net) {}
        foreach bterm [[$block findNet $net] getBTerms] {
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    set x1 [ord::dbu_to_microns [expr {[$box xMin] - $origin_x}]]
                    set y1 [ord::dbu_to_microns [expr {[$box yMin] - $origin_y}]]
                    set x2 [ord::dbu_to_microns [expr {[$box xMax] - $origin_x}]]
                    set y2 [ord::dbu_to_microns [expr {[$box yMax] - $origin_y}]]
                    set vertical [expr {$y2 - $y1 >= $x2 - $x1}]
                    set length [expr {$vertical ? $y2 - $y1 : $x2 - $x1}]
                    set pieces [expr {max(1, int(ceil($length / $load_pitch)))}]
                    lappend straps($net) [list $x1 $y1 $x2 $y2 $vertical $pieces [expr {$length / $pieces}]]
                    set pin_width [expr {min($x2 - $x1, $y2 - $y1)}]
                }
            }
        }
        if {[llength $straps($net)] == 0} {
            fail "$net has no supply pin"
        }
    }

    # Find the pieces of the straps of a rail that lie over a box
    # With none over it, the piece nearest the box's centre is taken.
    proc pieces_over {net left bottom right top} {
        global straps
        set over {}
        set index 0
        foreach strap $straps($net) {
            lassign $strap x1 y1 x2 y2 vertical pieces piece_length
            if {$x1 < $right && $x2 > $left && $y1 < $top && $y2 > $bottom} {
                set low [expr {$vertical ? $bottom - $y1 : $left - $x1}]
                set high [expr {$vertical ? $top - $y1 : $right - $x1}]
                set first [expr {max(0, int(floor($low / $piece_length)))}]
                set last [expr {min($pieces - 1, int(floor($high / $piece_length)))}]
                for {set piece $first} {$piece <= $last} {incr piece} {
                    lappend over $index,$piece
                }
            }
            incr index
        }
        if {[llength $over] > 0} {
            return $over
        }
        set x [expr {($left + $right) / 2.0}]
        set y [expr {($bottom + $top) / 2.0}]
        set best_distance 1e9
        set index 0
        foreach strap $straps($net) {
            lassign $strap x1 y1 x2 y2 vertical pieces piece_length
            set distance [expr {abs(min(max($x, $x1), $x2) - $x) + abs(min(max($y, $y1), $y2) - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set along [expr {$vertical ? $y - $y1 : $x - $x1}]
                set piece [expr {min($pieces - 1, max(0, int(floor($along / $piece_length))))}]
                set over [list $index,$piece]
            }
            incr index
        }
        return $over
    }

    # Give each cell's power to the nearest piece of each rail
    # A cell draws through the strap beside it and a macro through the straps over it.
    # Fill and tap cells are left out, since they draw only leakage.
    step "Power map"
    set scene [sta::cmd_scene]
    set mapped 0.0
    foreach sta_inst [sta::network_leaf_instances] {
        set inst [sta::sta_to_db_inst $sta_inst]
        if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
            continue
        }
        set watts [lindex [sta::instance_power $sta_inst $scene] 3]
        if {$watts == 0.0} {
            continue
        }
        set mapped [expr {$mapped + $watts}]
        set bounds [$inst getBBox]
        set left [ord::dbu_to_microns [expr {[$bounds xMin] - $origin_x}]]
        set bottom [ord::dbu_to_microns [expr {[$bounds yMin] - $origin_y}]]
        set right [ord::dbu_to_microns [expr {[$bounds xMax] - $origin_x}]]
        set top [ord::dbu_to_microns [expr {[$bounds yMax] - $origin_y}]]
        if {![[$inst getMaster] isBlock]} {
            set left [set right [expr {($left + $right) / 2.0}]]
            set bottom [set top [expr {($bottom + $top) / 2.0}]]
        }
        foreach net {VDD VSS} {
            set over [pieces_over $net $left $bottom $right $top]
            set share [expr {$watts / [llength $over]}]
            foreach key $over {
                if {![info exists load($net,$key)]} {
                    set load($net,$key) 0.0
                }
                set load($net,$key) [expr {$load($net,$key) + $share}]
            }
        }
    }
    puts [format "Power map: %.4f mW of %.4f mW, the rest in fill and tap cells" \
        [expr {$mapped * 1e3}] [expr {$sta_power * 1e3}]]
    if {abs($mapped - $sta_power) > 1e-3 * $sta_power} {
        fail [format "the power map misses %.4f mW" [expr {($sta_power - $mapped) * 1e3}]]
    }

    # Record the tile's figures and its loads for the top stage
    set record [open $results/tile.tcl w]
    puts $record [list set tile(database) $database]
    puts $record [list set tile(power,W) $sta_power]
    puts $record [list set tile(drop,VDD) $drop(VDD)]
    puts $record [list set tile(drop,VSS) $drop(VSS)]
    puts $record [list set tile(size) [list [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]]
    puts $record [list set tile(pin_width) [format %.4f $pin_width]]
    foreach net {VDD VSS} {
        set loads {}
        set index 0
        foreach strap $straps($net) {
            lassign $strap x1 y1 x2 y2 vertical pieces piece_length
            for {set piece 0} {$piece < $pieces} {incr piece} {
                set watts 0.0
                if {[info exists load($net,$index,$piece)]} {
                    set watts $load($net,$index,$piece)
                }
                set middle [expr {($piece + 0.5) * $piece_length}]
                if {$vertical} {
                    lappend loads [list [expr {($x1 + $x2) / 2.0}] [expr {$y1 + $middle}] $watts]
                } else {
                    lappend loads [list [expr {$x1 + $middle}] [expr {($y1 + $y2) / 2.0}] $watts]
                }
            }
            incr index
        }
        puts $record [list set tile(loads,$net) $loads]
        puts "Tile $net loads: [llength $loads] along its supply pins"
    }
    close $record
    puts "flat_ir: tile done, record in $results/tile.tcl"
    exit 0
}

# Check that STA gives the tiles no power
# The tile's Liberty view carries none, and its current is drawn by the loads below.
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "edp_tile"} {
        lappend tiles $inst
    }
}
if {[llength $tiles] != 4} {
    fail "[llength $tiles] edp_tile instances, 4 expected"
}
foreach inst $tiles {
    set own [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] 3]
    if {$own != 0.0} {
        fail [format "STA gives %s %.3f mW of its own, which would count twice" [$inst getName] [expr {$own * 1e3}]]
    }
}

# Write the load cells, a pin on M5 the width of a tile strap
set width $tile(pin_width)
set library [open $results/loads.lef w]
puts $library "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
foreach {net use} {VDD POWER VSS GROUND} {
    puts $library "MACRO FLAT_IR_LOAD_$net\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE $width BY $width ;"
    puts $library "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M5 ;"
    puts $library "        RECT 0 0 $width $width ;\n    END\n  END $net\nEND FLAT_IR_LOAD_$net"
}
puts $library "END LIBRARY"
close $library
read_lef $results/loads.lef

# Place the tile's loads on the pins of each tile instance
# The loads are added after STA has timed the design, and only to this session.
lassign $tile(size) tile_width tile_height
set load_count 0
foreach inst $tiles {
    set bounds [$inst getBBox]
    set left [ord::dbu_to_microns [$bounds xMin]]
    set bottom [ord::dbu_to_microns [$bounds yMin]]
    set orientation [$inst getOrient]
    if {$orientation ni {R0 MX MY R180}} {
        fail "[$inst getName] stands in $orientation, which the load map does not turn"
    }
    foreach net {VDD VSS} {
        set master [[ord::get_db] findMaster FLAT_IR_LOAD_$net]
        set supply_net [$block findNet $net]
        foreach entry $tile(loads,$net) {
            lassign $entry x y watts
            if {$orientation in {MY R180}} {
                set x [expr {$tile_width - $x}]
            }
            if {$orientation in {MX R180}} {
                set y [expr {$tile_height - $y}]
            }
            set name flat_ir_load_[incr load_count]
            set load [odb::dbInst_create $block $master $name]
            $load setLocation [ord::microns_to_dbu [expr {$left + $x - $width / 2.0}]] \
                [ord::microns_to_dbu [expr {$bottom + $y - $width / 2.0}]]
            $load setPlacementStatus FIRM
            [$load findITerm $net] connect $supply_net
            set_pdnsim_inst_power -inst $name -power $watts -corner slow
        }
    }
}
set expected [expr {$sta_power + [llength $tiles] * $tile(power,W)}]
puts [format "Top power: %.2f mW of top cells and 4 x %.2f mW of tiles in %d loads, %.2f mW" \
    [expr {$sta_power * 1e3}] [expr {$tile(power,W) * 1e3}] $load_count [expr {$expected * 1e3}]]

# Place the feed points on M9
# Each rail is fed by 16 um pads in a centred array at the feed pitch, the
# VSS pads half a pitch off the VDD pads in both directions. A pad feeds
# every M9 strap of its rail that lies under it, at points 2 um apart along
# the strap, since a single point at each pad drew the whole pad's current
# through one strap's width (run top-signoff-2).
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set pad_size 16.0
set point_step 2.0
set columns [expr {int($die_width / $feed_pitch)}]
set rows [expr {int($die_height / $feed_pitch)}]
set x_start [expr {($die_width - ($columns - 1) * $feed_pitch) / 2.0}]
set y_start [expr {($die_height - ($rows - 1) * $feed_pitch) / 2.0}]
set offset(VDD) {0.0 0.0}
set offset(VSS) [list [expr {-$feed_pitch / 2.0}] [expr {$feed_pitch / 2.0}]]
foreach net {VDD VSS} {
    set straps {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
            }
        }
    }
    if {[llength $straps] == 0} {
        fail "$net has no M9 strap to feed"
    }
    set voltage [expr {$net eq "VDD" ? $supply : 0.0}]
    set points $results/feed_$net.csv
    set file [open $points w]
    set count 0
    set pads 0
    lassign $offset($net) offset_x offset_y
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set x [expr {$x_start + $column * $feed_pitch + $offset_x}]
            set y [expr {$y_start + $row * $feed_pitch + $offset_y}]
            set pad_left [expr {$x - $pad_size / 2.0}]
            set pad_right [expr {$x + $pad_size / 2.0}]
            set pad_bottom [expr {$y - $pad_size / 2.0}]
            set pad_top [expr {$y + $pad_size / 2.0}]
            set under 0
            foreach strap $straps {
                lassign $strap left bottom right top
                set vertical [expr {$top - $bottom >= $right - $left}]
                # Take a strap that crosses the pad and lies inside it across its width
                if {$vertical} {
                    set inside [expr {$left >= $pad_left && $right <= $pad_right && $bottom <= $pad_bottom && $top >= $pad_top}]
                } else {
                    set inside [expr {$bottom >= $pad_bottom && $top <= $pad_top && $left <= $pad_left && $right >= $pad_right}]
                }
                if {!$inside} {
                    continue
                }
                set size [expr {min($right - $left, $top - $bottom)}]
                for {set along [expr {-$pad_size / 2.0 + $point_step / 2.0}]} {$along < $pad_size / 2.0} \
                    {set along [expr {$along + $point_step}]} {
                    if {$vertical} {
                        set point_x [expr {($left + $right) / 2.0}]
                        set point_y [expr {$y + $along}]
                    } else {
                        set point_x [expr {$x + $along}]
                        set point_y [expr {($bottom + $top) / 2.0}]
                    }
                    puts $file [format "%.3f,%.3f,%.3f,%.3f" $point_x $point_y $size $voltage]
                    incr count
                }
                incr under
            }
            if {$under == 0} {
                fail [format "no %s M9 strap lies under the pad at %.1f, %.1f um" $net $x $y]
            }
            incr pads
        }
    }
    close $file
    puts [format "Feed points of %s: %d on M9 under %d pads of %.0f um, %d x %d at %.0f um pitch, first at %.1f, %.1f um" \
        $net $count $pads $pad_size $columns $rows $feed_pitch [expr {$x_start + $offset_x}] [expr {$y_start + $offset_y}]]
}

# Analyse both rails from the feed points
foreach net {VDD VSS} {
    lassign [analyse $net [list -vsrc $results/feed_$net.csv]] drop($net) used
    if {abs($used - $expected) > 0.005 * $expected} {
        fail [format "the solver drew %.2f mW, %.2f mW expected" [expr {$used * 1e3}] [expr {$expected * 1e3}]]
    }

    # Read the drop at the tiles' supply pins from the loads' voltages
    set pin_drop($net) 0.0
    set csv [open $results/top_$net.csv]
    gets $csv
    while {[gets $csv line] >= 0} {
        set fields [split $line ,]
        if {[string match flat_ir_load_* [lindex $fields 0]]} {
            set voltage [lindex $fields end]
            set here [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
            set pin_drop($net) [expr {max($pin_drop($net), $here)}]
        }
    }
    close $csv
    puts [format "Top %s worst drop %.2f mV, %.3f%% (%.0f%% share), %.2f mV at the tile pins" $net \
        [expr {$drop($net) * 1e3}] [expr {100.0 * $drop($net) / $supply}] $limit(top) [expr {$pin_drop($net) * 1e3}]]
}

# Add the two levels
# The tile's drop was solved with its pins at the rail, so by superposition
# a tile cell sees at most the tile's drop plus the worst drop at its pins,
# which the top's worst drop bounds. The spine's cells see the top's drop alone.
puts ""
puts [format "%-5s %12s %12s %12s %8s %8s" Rail "Tile (mV)" "Top (mV)" "Flat (mV)" Flat Limit]
set missed 0
foreach net {VDD VSS} {
    set flat [expr {$tile(drop,$net) + $drop($net)}]
    set flat_percent [expr {100.0 * $flat / $supply}]
    puts [format "%-5s %12.2f %12.2f %12.2f %7.3f%% %7.1f%%" $net [expr {$tile(drop,$net) * 1e3}] \
        [expr {$drop($net) * 1e3}] [expr {$flat * 1e3}] $flat_percent $limit(flat)]
    foreach {part value} [list tile $tile(drop,$net) top $drop($net)] {
        if {100.0 * $value / $supply > $limit($part)} {
            puts [format "note %s %s drop %.3f%% is over its %.0f%% share" $part $net [expr {100.0 * $value / $supply}] $limit($part)]
        }
    }
    if {$flat_percent <= $limit(flat)} {
        puts [format "pass flat %s drop %.3f%% of %.2f V, limit %.0f%%" $net $flat_percent $supply $limit(flat)]
    } else {
        puts [format "FAIL flat %s drop %.3f%% of %.2f V, limit %.0f%%" $net $flat_percent $supply $limit(flat)]
        incr missed
    }
}
puts "Read: tile $tile(database), top $database"
if {$missed > 0} {
    puts "flat_ir: top FAILED, $missed rails over the limit"
    exit 1
}
puts "flat_ir: passed"
exit 0
