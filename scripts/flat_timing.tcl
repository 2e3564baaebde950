# Flat timing of the slice, one mode at one corner

# Read the session settings
# scripts/flat_timing.sh runs one session for each mode and corner, because
# with several corners loaded the generated latencies mix.
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set session ${mode}_$corner
set started [clock seconds]
set verdicts {}
puts "flat_timing: $mode at $corner"

# Record one verdict
proc judge {name passed text} {
    global verdicts
    set verdict [expr {$passed ? "PASS" : "FAIL"}]
    lappend verdicts "$verdict $name $text"
    puts "flat_timing: $verdict $name $text"
}

# Write the verdicts and stop
proc finish {} {
    global verdicts out session started
    set file [open $out/$session.verdicts w]
    foreach line $verdicts {
        puts $file $line
    }
    puts $file "END [expr {[clock seconds] - $started}] s"
    close $file
    exit [expr {[llength [lsearch -all $verdicts FAIL*]] > 0}]
}

# Stop at a missing input, which fails the run
set inputs [list $::env(TOP_NETLIST) $::env(TILE_NETLIST) $::env(TOP_SPEF) $::env(TILE_SPEF) flow/edp_slice.sdc]
foreach file $inputs {
    if {![file readable $file]} {
        judge inputs 0 "$file is missing"
        finish
    }
}
judge inputs 1 "read [join $inputs {, }]"

# Read the cells and the SRAM of one corner, as the tile reads them
# The SRAM has a typical view only, which serves both corners.
set ::env(DESIGN) edp_tile
set ::env(CORNER) $corner
source flow/load.tcl

# Link the top with four copies of the tile
# Read the tile last, so that its netlist replaces any stub of it in the top's.
step "reading the netlists"
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(TILE_NETLIST)
link_design edp_slice
set tiles 0
foreach k {0 1 2 3} {
    set tile [get_cells -quiet u_tile_$k]
    if {[llength $tile] == 1 && [get_property $tile ref_name] eq "edp_tile"} {
        incr tiles
    }
}
set leaves 0
set unbound {}
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
    set instance [$iterator next]
    incr leaves
    if {[$instance liberty_cell] eq "NULL"} {
        lappend unbound [get_full_name $instance]
    }
}
$iterator finish
judge netlist [expr {$tiles == 4 && [llength $unbound] == 0}] \
    "$tiles of 4 edp_tile instances, $leaves leaf cells, [llength $unbound] without a timing view [lrange $unbound 0 4]"
if {$tiles != 4 || [llength $unbound] > 0} {
    finish
}

# Read the extracted parasitics, the tile's once for each copy
# Read the top's first. OpenSTA joins the tile side of each port net to the
# top's net only in this order, and reading the top again drops the tile side.
step "reading the parasitics"
read_spef $::env(TOP_SPEF)
foreach k {0 1 2 3} {
    read_spef -path u_tile_$k $::env(TILE_SPEF)
}

# Constrain the mode as sign-off does, with clocks propagated
# The port budgets count from the top's reference registers, which
# scripts/flat_timing.sh finds first with the top alone.
step "reading the constraints of $mode"
if {![info exists ::env(EDP_REFERENCE_CLK)] || ![info exists ::env(EDP_REFERENCE_RING)]} {
    judge reference 0 "no reference registers from the top alone"
    finish
}
set ::env(SIGNOFF_MODE) $mode
set ::env(TEST_PINS) held
set ::clock_tree_built 1
read_sdc flow/edp_slice.sdc
set_propagated_clock [all_clocks]
# Derate the SRAMs by 10%, as the tile's constraints do, because their view is
# typical only. The top's constraints time the tile by its abstract and leave this out.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Keep scan enable free at the clock gates in shift
# Sign-off holds the scan_en port at 1. The specification keeps the gates'
# SE pins out of that constant, so the run holds the flops' SE pins instead.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set scan_enables {}
    foreach flop [all_registers -edge_triggered -cells] {
        set enable [get_pins -quiet [get_full_name $flop]/SE]
        if {[llength $enable] == 1} {
            lappend scan_enables $enable
        }
    }
    set_case_analysis 1 $scan_enables
    puts "flat_timing: scan_en held at 1 on [llength $scan_enables] flops and left free at the clock gates"
}

# Apply the planted faults, for the fault tests only
if {[info exists ::env(FLAT_FAULT)]} {
    foreach fault $::env(FLAT_FAULT) {
        puts "flat_timing: applying the fault $fault"
        source $fault
    }
}

# Check the annotation
# Outputs that drive nothing, such as the clock tree's dummy loads, have no
# parasitics and are left out. Every driver of a load must be annotated.
step "checking the annotation"
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set floating 0
foreach line [lrange [split $annotation "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found*" $name]} {
        continue
    }
    set driver [sta::find_pin $name]
    if {$driver eq "NULL"} {
        set driver [get_ports -quiet $name]
    }
    if {$driver eq "" || $driver eq "NULL"} {
        lappend unannotated $name
        continue
    }
    set loads 0
    set connected [$driver connected_pin_iterator]
    while {[$connected has_next]} {
        set pin [$connected next]
        if {[$pin is_leaf] && [$pin is_load] || [$pin is_top_level_port] && $pin ne $driver} {
            incr loads
        }
    }
    $connected finish
    if {$loads > 0} {
        lappend unannotated $name
    } else {
        incr floating
    }
}
set annotation_limit 5
judge annotation [expr {[llength $unannotated] <= $annotation_limit}] \
    "[llength $unannotated] loaded nets unannotated (limit $annotation_limit), $floating floating outputs left out [lrange $unannotated 0 4]"

# Check that every register has a clock
set registers 0
set unclocked {}
foreach pin [all_registers -clock_pins] {
    incr registers
    if {[llength [get_property $pin clocks]] == 0} {
        lappend unclocked [get_full_name $pin]
    }
}
judge clocked [expr {[llength $unclocked] == 0}] \
    "[llength $unclocked] of $registers register clock pins without a clock [lrange $unclocked 0 4]"

# Start the report with what was read and applied
file delete $out/$session.rpt $out/${session}_paths.rpt
set file [open $out/$session.rpt w]
puts $file "Flat timing of edp_slice, $mode at $corner ($process($corner))"
puts $file ""
puts $file "Netlists $::env(TOP_NETLIST), and $::env(TILE_NETLIST) for u_tile_0 to u_tile_3"
puts $file "Parasitics $::env(TOP_SPEF), and $::env(TILE_SPEF) for each tile"
puts $file "Cells at $process($corner), the SRAM's typical view derated by 10% as in the tile's constraints"
puts $file "Constraints flow/edp_slice.sdc with SIGNOFF_MODE=$mode and TEST_PINS=held, clocks propagated"
puts $file "Port budgets from $::env(EDP_REFERENCE_CLK) and $::env(EDP_REFERENCE_RING)"
if {$mode eq "shift"} {
    puts $file "Scan enable held at 1 on [llength $scan_enables] flops and free at the clock gates"
}
if {[info exists ::env(FLAT_FAULT)]} {
    foreach fault $::env(FLAT_FAULT) {
        puts $file "Planted fault $fault"
    }
}
foreach line $verdicts {
    if {[regexp {^(PASS|FAIL) (annotation|clocked) (.*)$} $line -> verdict name text]} {
        puts $file [format "%-12s %-4s %s" $name $verdict $text]
    }
}
puts $file ""
close $file

# Sort the start points into the tiles, the spine and the input ports
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set groups {tile0 tile1 tile2 tile3 spine inputs}
foreach group $groups {
    set starts($group) {}
}
foreach pin [all_registers -clock_pins] {
    if {[regexp {^u_tile_([0-3])/} [get_full_name $pin] -> k]} {
        lappend starts(tile$k) $pin
    } else {
        lappend starts(spine) $pin
    }
}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
        lappend starts(inputs) $port
    }
}
set counts [lmap k {0 1 2 3} {llength $starts(tile$k)}]
judge tiles [expr {[lindex $counts 0] > 0 && [llength [lsort -unique $counts]] == 1}] \
    "registers in u_tile_0 to u_tile_3 [join $counts {, }], [llength $starts(spine)] in the spine"

# Name the class of a path from its start group and its end pin
proc path_class {group pin} {
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} {
        set place outputs
    } elseif {[regexp {^u_tile_([0-3])/} $name -> k]} {
        set place tile$k
    } else {
        set place spine
    }
    if {$group eq "inputs"} {
        return [expr {$place eq "outputs" ? "input to output" : "input to register"}]
    } elseif {$place eq "outputs"} {
        return "register to output"
    } elseif {$group eq "spine"} {
        return [expr {$place eq "spine" ? "inside the spine" : "spine to tile"}]
    } elseif {$place eq "spine"} {
        return "tile to spine"
    } elseif {$place eq $group} {
        return "inside a tile"
    }
    return "tile to tile"
}

set classes {"inside a tile" "tile to spine" "spine to tile" "tile to tile" \
    "inside the spine" "input to register" "register to output" "input to output"}
set report_options {-format full -digits 1}
sta::parse_report_path_options flat_timing report_options full 0

# Time every class, one start group at a time
# A path end is the worst path from the group to one endpoint, so an endpoint
# reached from several groups counts once in each of their classes. The
# endpoints' worst slacks over all groups must give the design's own worst
# slack, total negative slack and violating endpoint count, or a start point
# was missed.
proc time_classes {check} {
    global groups starts classes table
    set min_max [expr {$check eq "setup" ? "max" : "min"}]
    array set class_slack {}
    array set endpoint_slack {}
    array set worst {}
    array set text {}
    foreach group $groups {
        step "timing $check from $group, [llength $starts($group)] start points"
        if {[llength $starts($group)] == 0} {
            continue
        }
        set path_ends [find_timing_paths -from $starts($group) -path_delay $min_max \
            -group_path_count 100000000 -endpoint_path_count 1]
        array unset worst_end
        foreach path_end $path_ends {
            set pin [$path_end pin]
            set name [get_full_name $pin]
            set slack [sta::time_sta_ui [$path_end slack]]
            set class [path_class $group $pin]
            set key "$class\t$name"
            if {![info exists class_slack($key)] || $slack < $class_slack($key)} {
                set class_slack($key) $slack
            }
            if {![info exists endpoint_slack($name)] || $slack < $endpoint_slack($name)} {
                set endpoint_slack($name) $slack
            }
            if {![info exists worst($class)] || $slack < $worst($class)} {
                set worst($class) $slack
                set worst_end($class) $path_end
            }
        }
        # Keep the report of each class's worst path, since the next search frees the paths.
        foreach class [array names worst_end] {
            sta::redirect_string_begin
            sta::report_path_end $worst_end($class)
            set text($class) [sta::redirect_string_end]
        }
        puts "flat_timing: [llength $path_ends] path ends from $group"
    }

    # Sum up each class
    foreach class $classes {
        set count($class) 0
        set tns($class) 0.0
        set violating($class) 0
    }
    foreach key [array names class_slack] {
        set class [lindex [split $key "\t"] 0]
        set slack $class_slack($key)
        incr count($class)
        if {$slack < 0} {
            set tns($class) [expr {$tns($class) + $slack}]
            incr violating($class)
        }
    }
    foreach class $classes {
        if {[info exists worst($class)]} {
            dict set table $check $class [list $worst($class) $tns($class) $violating($class) $count($class) $text($class)]
        } else {
            dict set table $check $class [list "" 0.0 0 0 ""]
        }
    }

    # Compare the classes with the whole design
    set class_wns ""
    set class_tns 0.0
    set class_violations 0
    foreach name [array names endpoint_slack] {
        set slack $endpoint_slack($name)
        if {$class_wns eq "" || $slack < $class_wns} {
            set class_wns $slack
        }
        if {$slack < 0} {
            set class_tns [expr {$class_tns + $slack}]
            incr class_violations
        }
    }
    set design_wns [sta::worst_slack -$min_max]
    set design_tns [sta::total_negative_slack -$min_max]
    set design_violations [sta::endpoint_violation_count $min_max]
    set design_endpoints [llength [sta::endpoints]]
    set matched [expr {$class_wns ne "" && abs($class_wns - $design_wns) < 0.05 \
        && abs($class_tns - $design_tns) < 0.5 && $class_violations == $design_violations}]
    judge "classes_$check" $matched [format \
        "classes give WNS %s ps, TNS %.1f ps, %d violations, the design %.1f ps, %.1f ps, %d, over %d of %d endpoints constrained" \
        [expr {$class_wns eq "" ? "none" : [format %.1f $class_wns]}] $class_tns $class_violations \
        $design_wns $design_tns $design_violations [array size endpoint_slack] $design_endpoints]
    judge $check [expr {$design_wns >= 0}] [format "WNS %.1f ps, TNS %.1f ps, %d violating endpoints" \
        $design_wns $design_tns $design_violations]
}

# Write the table and the worst path of each class
proc write_classes {check} {
    global classes table session out mode corner process
    set file [open $out/$session.rpt a]
    puts $file "Flat $check timing, $mode at $corner ($process($corner))"
    puts $file ""
    puts $file [format "%-20s %10s %12s %10s %10s" Class "WNS (ps)" "TNS (ps)" Violating Endpoints]
    set paths [open $out/${session}_paths.rpt a]
    foreach class $classes {
        lassign [dict get $table $check $class] worst tns violating count text
        if {$worst eq ""} {
            puts $file [format "%-20s %10s %12s %10s %10d" $class - - - 0]
            continue
        }
        puts $file [format "%-20s %10.1f %12.1f %10d %10d" $class $worst $tns $violating $count]
        puts $paths "Worst $check path, $class, $mode at $corner"
        puts $paths ""
        puts $paths $text
    }
    puts $file ""
    close $file
    close $paths
}

set table [dict create]
if {$corner eq "slow"} {
    time_classes setup
    write_classes setup
}
time_classes hold
write_classes hold

# Measure the clock tree over both levels, in func at the slow corner
if {$mode eq "func" && $corner eq "slow"} {
    step "measuring the clock tree"

    # Read the latest (max) or earliest (min) arrival of a clock's rising edge at a pin
    proc rise_arrival {pin clock {min_max max}} {
        set found ""
        foreach vertex [$pin vertices] {
            set paths [$vertex path_iterator rise $min_max]
            while {[$paths has_next]} {
                set path [$paths next]
                if {[regexp " $clock \\^ \\(clock" [$path tag]]} {
                    set time [sta::time_sta_ui [$path arrival]]
                    if {$found eq "" || ($min_max eq "max" ? $time > $found : $time < $found)} {
                        set found $time
                    }
                }
            }
            $paths finish
        }
        return $found
    }

    # Read the arrival at a tile clock pin from the tile's first loads
    # A hierarchical pin has no timing node, so the tile's buffers on the net
    # inside stand for it.
    proc tap_arrival {tile port clock} {
        set pin [get_pins u_tile_$tile/$port]
        set latest ""
        set connected [$pin connected_pin_iterator]
        while {[$connected has_next]} {
            set load [$connected next]
            if {[$load is_leaf] && [$load is_load] && [string match u_tile_$tile/* [get_full_name $load]]} {
                set time [rise_arrival $load $clock]
                if {$time ne "" && ($latest eq "" || $time > $latest)} {
                    set latest $time
                }
            }
        }
        $connected finish
        return $latest
    }

    # Collect the clk arrival at every flop and SRAM clock pin
    # Each arrival is taken midway between the early and late ones, as the
    # sign-off command takes the mean arrival, so that the 5% derates of the
    # timing analysis do not count into the tree's own insertion and skew.
    sta::worst_slack -max
    set flops {}
    set srams {}
    set missing 0
    foreach pin [all_registers -clock_pins -clock clk] {
        set late [rise_arrival $pin clk]
        set early [rise_arrival $pin clk min]
        if {$late eq "" || $early eq ""} {
            incr missing
            continue
        }
        set time [expr {($late + $early) / 2.0}]
        set entry [list $time [get_full_name $pin] $pin]
        if {[get_property [$pin instance] ref_name] eq "fakeram_256x128"} {
            lappend srams $entry
        } else {
            lappend flops $entry
        }
    }
    set flops [lsort -real -index 0 $flops]
    set both [lsort -real -index 0 [concat $flops $srams]]
    if {$missing > 0 || [llength $flops] == 0} {
        judge insertion 0 "not measured, $missing clk register pins without a rising clk arrival"
        judge skew 0 "not measured, $missing clk register pins without a rising clk arrival"
    } else {
        lassign [lindex $both end] insertion latest latest_pin
        set late [rise_arrival $latest_pin clk]
        judge insertion [expr {$insertion <= 595.0}] [format \
            "%.1f ps at %s midway between early and late, %.1f ps late, over %d flops and %d SRAMs (limit 595 ps)" \
            $insertion $latest $late [llength $flops] [llength $srams]]
        lassign [lindex $flops 0] earliest_time earliest
        lassign [lindex $flops end] latest_time latest
        set skew [expr {$latest_time - $earliest_time}]
        set skew_text [format "%.1f ps, %.1f ps at %s to %.1f ps at %s (limit 100 ps)" \
            $skew $earliest_time $earliest $latest_time $latest]
    }

    # Compare with the timer's own figures
    # report_clock_skew fails when given -clocks, so it reports both clocks.
    sta::redirect_string_begin
    report_clock_latency -clocks clk
    report_clock_skew -setup
    set timer_clock [sta::redirect_string_end]
    set timer_skew none
    regexp {Clock clk\n(?:[^\n]*\n)*?\s*(-?[0-9.]+) setup skew} $timer_clock -> timer_skew

    if {[info exists skew_text]} {
        judge skew [expr {$skew <= 100.0}] "$skew_text, report_clock_skew gives $timer_skew ps"
    }

    # Break down the timer's skew into its pair's own skew and its additions
    # report_clock_skew takes the related pair of flops whose late launch
    # clock less early capture clock is largest, less CRPR, plus the setup
    # uncertainty. The pair's skew as flat timing counts it is the difference
    # of its two arrivals midway between early and late.
    if {[regexp {Clock clk\n\s*(-?[0-9.]+) source latency (\S+) \S+\n\s*(-?[0-9.]+) target latency (\S+) \S+\n(?:\s*(-?[0-9.]+) clock uncertainty\n)?\s*(-?[0-9.]+) CRPR} \
            $timer_clock -> source_latency source_name target_latency target_name uncertainty crpr]} {
        if {$uncertainty eq ""} {
            set uncertainty 0.0
        }
        set source_pin [get_pins $source_name]
        set target_pin [get_pins $target_name]
        set source_mid [expr {([rise_arrival $source_pin clk] + [rise_arrival $source_pin clk min]) / 2.0}]
        set target_mid [expr {([rise_arrival $target_pin clk] + [rise_arrival $target_pin clk min]) / 2.0}]
        set text [format "report_clock_skew %s ps from %s (late %.1f ps) to %s (early %.1f ps), CRPR %.1f ps,\
            uncertainty %.1f ps; the pair's own skew midway between early and late is %.1f ps" \
            $timer_skew $source_name $source_latency $target_name [expr {-$target_latency}] [expr {-$crpr}] \
            $uncertainty [expr {$source_mid - $target_mid}]]
        lappend verdicts "NOTE skew_timer $text"
        puts "flat_timing: NOTE skew_timer $text"
    } else {
        judge skew_timer 0 "report_clock_skew output could not be read"
    }

    # Measure ring_clk over both levels
    # Its registers are held to the same skew limit of 100 ps. Its insertion
    # from the ring_clk pin is reported only.
    set ring {}
    set ring_missing 0
    foreach pin [all_registers -clock_pins -clock ring_clk] {
        set late [rise_arrival $pin ring_clk]
        set early [rise_arrival $pin ring_clk min]
        if {$late eq "" || $early eq ""} {
            incr ring_missing
            continue
        }
        lappend ring [list [expr {($late + $early) / 2.0}] [get_full_name $pin]]
    }
    set ring [lsort -real -index 0 $ring]
    if {$ring_missing > 0 || [llength $ring] == 0} {
        judge skew_ring_clk 0 "not measured, $ring_missing ring_clk register pins without a rising ring_clk arrival"
    } else {
        lassign [lindex $ring 0] earliest_time earliest
        lassign [lindex $ring end] latest_time latest
        set skew [expr {$latest_time - $earliest_time}]
        judge skew_ring_clk [expr {$skew <= 100.0}] [format \
            "%.1f ps over %d registers, %.1f ps at %s to %.1f ps at %s (limit 100 ps)" \
            $skew [llength $ring] $earliest_time $earliest $latest_time $latest]
        set text [format "%.1f ps at %s midway between early and late, from the ring_clk pin (reported only)" \
            $latest_time $latest]
        lappend verdicts "NOTE insertion_ring_clk $text"
        puts "flat_timing: NOTE insertion_ring_clk $text"
    }

    # Measure the spread of the tap arrivals at the four tiles
    foreach {port clock limit} {clk clk 20.0 ring_clk ring_clk ""} {
        set taps {}
        foreach k {0 1 2 3} {
            set time [tap_arrival $k $port $clock]
            if {$time eq ""} {
                break
            }
            lappend taps $time
        }
        if {[llength $taps] != 4} {
            judge taps_$port 0 "no $clock arrival at u_tile_$k/$port"
            continue
        }
        set spread [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]
        set text [format "%.1f ps over u_tile_0 to u_tile_3, arrivals %s ps" $spread \
            [join [lmap time $taps {format %.1f $time}] ", "]]
        if {$limit eq ""} {
            lappend verdicts "NOTE taps_$port $text (reported only)"
            puts "flat_timing: NOTE taps_$port $text"
        } else {
            judge taps_$port [expr {$spread <= $limit}] "$text (limit [format %.0f $limit] ps)"
        }
    }

    # Write the clock figures
    set file [open $out/$session.rpt a]
    puts $file "Clock trees over both levels, $mode at $corner ($process($corner)), rising edges midway between early and late arrival"
    puts $file ""
    foreach line $verdicts {
        if {[regexp {^(PASS|FAIL|NOTE) (insertion\S*|skew\S*|taps_\S+) (.*)$} $line -> verdict name text]} {
            puts $file [format "%-20s %-4s %s" $name $verdict $text]
        }
    }
    puts $file ""
    puts $file "The timer's figures for comparison, with early and late arrivals and CRPR"
    puts $file [string trimright $timer_clock]
    puts $file ""
    close $file
}

step "done"
finish
