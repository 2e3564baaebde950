# Port budget reference of the slice, one mode at one corner

# Read the session settings
# The reference is what the top's constraints take at sign-off, the spine
# register nearest the mean clock arrival at the spine's registers. The top is
# read alone with the tile's abstract of the corner, as sign-off reads it.
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set session ${mode}_$corner
puts "port_reference: $mode at $corner"

# Read the cells and the tile's abstract of one corner
set ::env(DESIGN) edp_slice
set ::env(CORNER) $corner
source flow/load.tcl
read_verilog $::env(TOP_NETLIST)
link_design edp_slice
read_spef $::env(TOP_SPEF)

# Constrain the mode as sign-off does, with clocks propagated
set ::env(SIGNOFF_MODE) $mode
set ::env(TEST_PINS) held
set ::clock_tree_built 1
read_sdc flow/edp_slice.sdc
set_propagated_clock [all_clocks]

# Write each clock's mean arrival and reference register
# A missing reference fails the session, since flat timing would then take
# the mean over both levels.
set file [open $out/reference_$session.env w]
set text [open $out/reference_$session.rpt w]
set found 0
foreach {clock variable} {clk EDP_REFERENCE_CLK ring_clk EDP_REFERENCE_RING} {
    set mean [mean_clock_arrival $clock]
    set chosen [array names ::clock_arrival::chosen $clock,*]
    if {[llength $chosen] != 1} {
        puts "port_reference: FAIL $clock has [llength $chosen] reference registers"
        continue
    }
    set name [lindex [split [lindex $chosen 0] ,] 1]
    set pin [get_pins $name]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set own [expr {($early + $late) / 2.0}]
    puts $file "export $variable='$name'"
    puts $text [format "%-9s %-6s %-3s mean %6.1f ps, reference %s at %6.1f ps" \
        $clock $mode $process($corner) $mean $name $own]
    puts [format "port_reference: %s mean %.1f ps, reference %s at %.1f ps" $clock $mean $name $own]
    incr found
}
close $file
close $text
exit [expr {$found != 2}]
