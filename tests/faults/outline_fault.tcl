# Planted outline faults

# Write a copy of the database named by DATABASE with one shape past the die's
# north edge, of the kind named by FAULT, so that the outline test of the
# floorplan check can be seen to fail on it. The rail fault adds a VDD rail
# on M1 9 nm past the edge, the wire fault a signal wire on M3 that ends in a
# via to M4, the pin fault a pin on M5, the fill fault a fill shape on M4,
# and the cell fault a filler cell in a row on the edge, whose own M1 rail
# reaches past it.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set fault $::env(FAULT)
set die [$block getDieArea]
set top [$die yMax]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
set x [expr {$x - $x % 1080}]

# Add a rail to the VDD net
if {$fault eq "rail"} {
    set net [$block findNet VDD]
    set swire [lindex [$net getSWires] 0]
    if {$swire eq ""} {
        set swire [odb::dbSWire_create $net ROUTED]
    }
    odb::dbSBox_create $swire [$tech findLayer M1] $x [expr {$top - 9}] [expr {$x + 1080}] [expr {$top + 9}] FOLLOWPIN

# Add a signal wire on a net of its own
} elseif {$fault eq "wire"} {
    set net [odb::dbNet_create $block outline_fault]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath [$tech findLayer M3] ROUTED
    $encoder addPoint [expr {$x + 9}] [expr {$top - 500}]
    $encoder addPoint [expr {$x + 9}] [expr {$top - 1}]
    $encoder addTechVia [$tech findVia VIA34]
    $encoder end

# Add a pin on a port of its own
} elseif {$fault eq "pin"} {
    set net [odb::dbNet_create $block outline_fault]
    set bterm [odb::dbBTerm_create $net outline_fault]
    $bterm setIoType INPUT
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [$tech findLayer M5] $x [expr {$top - 200}] [expr {$x + 24}] [expr {$top + 10}]
    $pin setPlacementStatus FIRM

# Add a fill shape
} elseif {$fault eq "fill"} {
    odb::dbFill_create $block 0 0 [$tech findLayer M4] $x [expr {$top - 200}] [expr {$x + 500}] [expr {$top + 12}]

# Place a filler cell in a row on the north edge
} elseif {$fault eq "cell"} {
    set master [[ord::get_db] findMaster FILLER_ASAP7_75t_R]
    set inst [odb::dbInst_create $block $master outline_fault]
    $inst setOrient R0
    $inst setLocation $x [expr {$top - [$master getHeight]}]
    $inst setPlacementStatus PLACED
} else {
    error "unknown outline fault $fault"
}
puts "outline_fault: added a $fault shape past the north edge at x [ord::dbu_to_microns $x] um"
write_db $::env(FAULTY)
