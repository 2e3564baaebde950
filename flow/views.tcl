# Hand-off views

# Read the level at one corner
# Each session holds one corner, since with several corners loaded the fast
# timing model takes the slow corner's clock-to-output. VIEW_MODE names the
# mode whose constraints the session writes. Without it the session writes
# the top's timing model, and at slow its abstract.
if {[info exists ::env(VIEW_MODE)]} {
    # Read the kit's clock gate mended, as sign-off does
    # The ICG's falling CLK to GCLK arc holds a condition on ENA and SE. With
    # scan enable held at 1 it disables the default rising arc, so that the
    # registers behind each gate go unclocked in shift and the port budgets'
    # reference moves. The session reads copies of the sequential cells
    # without that condition.
    set mended [exec mktemp -d]
    rename ::read_liberty ::views_read_liberty
    proc ::read_liberty {args} {
        global mended
        set file [lindex $args end]
        if {[string match *_SEQ_* [file tail $file]]} {
            set channel [open $file]
            set text [read $channel]
            close $channel
            set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
            set file $mended/[file tail $file]
            set channel [open $file w]
            puts -nonewline $channel $text
            close $channel
            puts "Mended $count clock gate arcs in [file tail $file]"
        }
        ::views_read_liberty {*}[lrange $args 0 end-1] $file
    }
    source flow/load.tcl
    rename ::read_liberty {}
    rename ::views_read_liberty ::read_liberty
    file delete -force $mended
} else {
    source flow/load.tcl
}
set corner [lindex $corners 0]
set views build/views/$design
file mkdir $views
read_db $build/6_final.odb

# Resolve the constraints of one mode
if {[info exists ::env(VIEW_MODE)]} {
    set mode $::env(VIEW_MODE)
    set extraction build/signoff/$design/parasitics/$process($corner).spef
    step "Constraints of $design, $mode at $corner"

    # Check that sign-off judged this database
    # Its extraction is taken as it stands, so it must be of the same layout.
    set report [open build/signoff/$design/report.json]
    set judged [read $report]
    close $report
    set database [lindex [exec sha256sum $build/6_final.odb] 0]
    if {![regexp "\"$build/6_final.odb\": \"$database\"" $judged]} {
        error "sign-off in build/signoff/$design did not judge this $build/6_final.odb, run it again"
    }

    # Read the sign-off extraction and the SDC as sign-off reads them
    read_spef $extraction
    set ::env(SIGNOFF_MODE) $mode
    set ::env(TEST_PINS) held
    set ::clock_tree_built 1
    read_sdc flow/$design.sdc
    puts [format "Sign-off extraction at %s, %s: setup WNS %.1f ps, hold WNS %.1f ps" \
        $corner $mode [sta::worst_slack -max] [sta::worst_slack -min]]

    # Write the constraints in the libraries' units
    # write_sdc sets no units, so the file states them for the reader.
    if {[format %.3g [sta::unit_scale time]] ne "1e-12" || [format %.3g [sta::unit_scale capacitance]] ne "1e-15"} {
        error "the libraries' units are not ps and fF"
    }
    set written $views/${design}_${mode}_$corner.sdc
    write_sdc -no_timestamp -digits 4 $written.body
    set body_file [open $written.body]
    set body [read $body_file]
    close $body_file
    file delete $written.body

    # Check that every value is resolved
    if {[regexp -line {^\s*source\M} $body] || [regexp {/opt/signoff|clock_arrival|mean_arrival} $body]} {
        error "$written still sources a file or names the sign-off helper"
    }

    # Name the reference register of each clock
    set references {}
    set pattern {clock \[get_clocks \{(\S+)\}\] \S+ -add_delay -reference_pin \[get_pins \{([^\}]+)\}\]}
    foreach {match clock pin} [regexp -all -inline $pattern $body] {
        dict set references $clock $pin
    }
    set sdc [open $written w]
    puts $sdc "# Constraints of $design in $mode at the $corner corner"
    puts $sdc "# Resolved from flow/$design.sdc with SIGNOFF_MODE=$mode and TEST_PINS=held on"
    puts $sdc "# $build/6_final.odb and the sign-off extraction $process($corner).spef. Port"
    puts $sdc "# budgets count from the register nearest the mean clock arrival at $corner:"
    dict for {clock pin} $references {
        puts $sdc "#   $clock: $pin"
        puts "Reference of $clock at $corner: $pin"
    }
    puts $sdc "set_units -time ps -capacitance fF"
    puts -nonewline $sdc $body
    close $sdc
    puts "Wrote $written"
} else {
    # Write the top's timing model from the routed top
    # The tile's come from flow/tile_views.tcl.
    if {$design ne "edp_slice"} {
        error "flow/views.tcl writes the timing model of edp_slice only, set VIEW_MODE for $design"
    }
    step "Timing model of $design at $corner"
    set ::clock_tree_built 1
    set ::env(EDP_VIEWS) 1
    # Read the SDC without the input driver, which write_timing_model would count
    # into every arc. The top's SDC has no EDP_VIEWS switch as the tile's has, so
    # set_driving_cell is ignored while it is read.
    rename ::set_driving_cell ::views_set_driving_cell
    proc ::set_driving_cell {args} {}
    read_sdc flow/$design.sdc
    rename ::set_driving_cell {}
    rename ::views_set_driving_cell ::set_driving_cell
    set_propagated_clock [all_clocks]
    set_wire_models
    read_spef -corner $corner $build/6_final.spef
    # Take the output load off before any timing, as for the tile
    set_load 0 [all_outputs]
    report_corner_timing "Views"
    source flow/timing_view.tcl
    write_timing_view $design $corner $views/${design}_$corner.lib

    # Write the abstract once, with the slow corner, as for the tile
    if {$corner eq "slow"} {
        write_abstract_lef -bloat_occupied_layers $views/$design.lef
        set lef_file [open $views/$design.lef]
        set lef [read $lef_file]
        close $lef_file
        # Check that the supply pins are there
        foreach use {POWER GROUND} {
            if {![regexp "USE $use ;" $lef]} {
                error "$views/$design.lef has no $use pin"
            }
        }
        puts "Wrote $views/$design.lef with [regexp -all -line {^  PIN } $lef] pins"
    }
}
