# Timing of one level from its hand-off views

# Read the session settings
# scripts/load_views.sh runs one sta session for each level, mode and corner,
# since a written SDC is resolved for one corner and a reference pin can't be
# replaced in a running session.
set design $::env(LOAD_DESIGN)
set mode $::env(LOAD_MODE)
set corner $::env(LOAD_CORNER)
set views $::env(VIEWS)
set tolerance $::env(TOLERANCE_PS)
set signoff_corner [dict get {slow SS typical TT fast FF} $corner]
set failed 0
puts "load_views: $design in $mode at $corner"

# Report one comparison
proc judge {name passed text} {
    global failed design mode corner
    if {!$passed} {
        set failed 1
    }
    puts [format "load_views: %-4s %s %s %s %s: %s" [expr {$passed ? "PASS" : "FAIL"}] \
        $design $mode $corner $name $text]
}

# Read a file's text
proc text {file} {
    set channel [open $file]
    set content [read $channel]
    close $channel
    return $content
}

# Stop at a missing view
set netlist $views/$design/$design.v
set spef $views/$design/${design}_$corner.spef
set sdc $views/$design/${design}_${mode}_$corner.sdc
set files [list $netlist $spef $sdc]
if {$design eq "edp_slice"} {
    lappend files $views/edp_tile/edp_tile_$corner.lib
}
foreach file $files {
    if {![file readable $file]} {
        judge views 0 "$file is missing"
        exit 1
    }
}

# Read the cells of the corner and the SRAM, as the tile reads them
# Read the kit's clock gate mended, as sign-off and flow/views.tcl do. The
# ICG's falling CLK to GCLK arc holds a condition on ENA and SE, which with
# scan enable held at 1 in shift disables the default rising arc and leaves
# the registers behind each gate unclocked.
set ::env(DESIGN) edp_tile
set ::env(CORNER) $corner
set mended [exec mktemp -d]
rename ::read_liberty ::load_read_liberty
proc ::read_liberty {args} {
    global mended
    set file [lindex $args end]
    if {[string match *_SEQ_* [file tail $file]]} {
        set text [text $file]
        regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
        set file $mended/[file tail $file]
        set channel [open $file w]
        puts -nonewline $channel $text
        close $channel
    }
    ::load_read_liberty {*}[lrange $args 0 end-1] $file
}
source flow/load.tcl
rename ::read_liberty {}
rename ::load_read_liberty ::read_liberty
file delete -force $mended
# Name the level again, since flow/load.tcl sets it to the tile
set design $::env(LOAD_DESIGN)
if {$design eq "edp_slice"} {
    read_liberty -corner $corner $views/edp_tile/edp_tile_$corner.lib
}

# Link the netlist
read_verilog $netlist
link_design $design
set unbound 0
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
    if {[[$iterator next] liberty_cell] eq "NULL"} {
        incr unbound
    }
}
$iterator finish
judge netlist [expr {$unbound == 0}] "$unbound instances without a timing view"

# Read the extraction and check the annotation
# Outputs that drive nothing, such as the clock tree's dummy loads, have no
# parasitics. Every driver of a load must be annotated.
sta::redirect_string_begin
read_spef $spef
set messages [sta::redirect_string_end]
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set loadless 0
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    # Take an input port's net by the port's name
    set pin [get_pins -quiet $name]
    set port [get_ports -quiet $name]
    set net NULL
    if {[llength $pin] == 1} {
        set net [$pin net]
    } elseif {[llength $port] == 1 && [llength [get_nets -quiet $name]] == 1} {
        set net [get_nets $name]
    }
    set loads 0
    if {$net ne "NULL"} {
        set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
    }
    if {([llength $pin] == 1 || [llength $port] == 1) && $loads == 0} {
        incr loadless
    } else {
        lappend unannotated $name
    }
}
set warnings [regexp -all -line {^Warning} $messages]
set examples [expr {[llength $unannotated] ? " such as [lrange $unannotated 0 2]" : ""}]
judge extraction [expr {[llength $unannotated] == 0 && $warnings == 0}] \
    "$warnings warnings, [llength $unannotated] drivers of loads unannotated$examples, $loadless loadless drivers left out"

# Read the constraints in a fresh session
# The written SDC must stand alone, without the sign-off helper.
set constraints [text $sdc]
set references [concat [regexp -all -inline -line {^\s*source\M} $constraints] \
    [regexp -all -inline {/opt/signoff|clock_arrival|mean_arrival} $constraints]]
sta::redirect_string_begin
set read_failed [catch {read_sdc $sdc} error]
set messages [sta::redirect_string_end]
if {$read_failed} {
    judge constraints 0 "read_sdc stopped: $error"
    exit 1
}
set warnings [regexp -all -line {^Warning} $messages]
judge constraints [expr {$warnings == 0 && [llength $references] == 0}] \
    "read with $warnings warnings, [llength $references] references to the sign-off helper"
if {$warnings > 0} {
    puts $messages
}

# Compare the worst slack with sign-off's reports
# The reports give slack in ns, and the session counts in ps.
set reports build/signoff/$design/timing/$mode/$signoff_corner
foreach {check side} {setup max hold min} {
    set report $reports/$check.rpt
    if {![file readable $report]} {
        judge $check 0 "$report is missing"
        continue
    }
    set slacks [lmap {match slack} [regexp -all -inline {(-?[0-9.]+) +slack \(} [text $report]] { set slack }]
    if {![llength $slacks]} {
        judge $check 0 "$report holds no slack"
        continue
    }
    set signed [expr {1000 * [tcl::mathfunc::min {*}$slacks]}]
    set loaded [sta::worst_slack -$side]
    set difference [expr {$loaded - $signed}]
    judge $check [expr {abs($difference) <= $tolerance}] \
        [format "worst slack %.1f ps, sign-off %.1f ps, difference %.2f ps" $loaded $signed $difference]
}
exit $failed
