# Planted scan fault

# Join one scan input of chain 2 to the flop two places ahead of it, so that
# the chain skips a flop and is one shorter than its record, and write the
# copy, so that the scan shift check can be seen to fail on it.
read_db $::env(DATABASE)
set block [ord::get_db_block]

# Find three neighbours in the middle of chain 2
set record [open $::env(CHAINS)]
foreach line [split [read $record] "\n"] {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "2"} {
        set flops [split [lindex $fields 5] " "]
    }
}
close $record
set middle [expr {[llength $flops] / 2}]
set skipped [$block findInst [lindex $flops [expr {$middle - 1}]]]
set source [$block findInst [lindex $flops [expr {$middle - 2}]]]
set target [$block findInst [lindex $flops $middle]]

# Take the scan input past the skipped flop
set scan_input [$target findITerm SI]
$scan_input disconnect
$scan_input connect [[$source findITerm QN] getNet]
puts "scan_fault: [$target getName] now shifts from [$source getName], past [$skipped getName]"
write_db $::env(FAULTY)
