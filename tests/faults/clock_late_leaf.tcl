# Planted late clock leaf

# Write a copy of the tile database named by DATABASE with one clock leaf
# delayed by a chain of six buffers between its driver and its flops, so that
# the tile clock check can be seen to fail on it.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# Find a leaf net of clk that drives flops only
set leaf ""
foreach net [$block getNets] {
    if {![string match clknet_leaf_* [$net getName]]} {
        continue
    }
    set sinks {}
    set driver ""
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver $term
        } elseif {[string match SDFH* [[[$term getInst] getMaster] getName]]} {
            lappend sinks $term
        } else {
            set sinks {}
            break
        }
    }
    if {$driver ne "" && [llength $sinks] >= 4} {
        set leaf $net
        break
    }
}
if {$leaf eq ""} {
    error "no clock leaf that drives flops only"
}

# Move the flops behind the buffer chain
set location [[$driver getInst] getLocation]
set input $leaf
for {set index 0} {$index < 6} {incr index} {
    set buffer [odb::dbInst_create $block $master "late_leaf_buffer_$index"]
    set output [odb::dbNet_create $block "late_leaf_net_$index"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    set input $output
}
foreach term $sinks {
    $term disconnect
    $term connect $input
}
puts "clock_late_leaf: [llength $sinks] flops of [$leaf getName] moved behind 6 buffers"
write_db $::env(FAULTY)
