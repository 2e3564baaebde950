# Scan flop swap

source flow/load.tcl
read_db $build/2_2_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no scan_en net in $design"
}

# Swap each DFFHQN for the SDFH of the same drive and threshold
# ORFS's scan_replace fails on this kit, so the swap is done here in odb. The
# new flop keeps the old one's name, place and nets. Its scan input stays open
# until the chains are stitched by location after placement. Flops with an
# asynchronous reset (the reset synchronisers) have no scan twin and stay.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
        if {[regexp {^DFF} $master_name]} {
            incr kept
        }
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
    incr swapped
}
puts "Swapped $swapped flops to scan flops, kept $kept others"

# Connect the new supply pins
global_connect

write_db $build/2_3_scan.odb
