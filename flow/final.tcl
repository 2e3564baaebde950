# Fill, final database and extracted timing

source flow/load.tcl
set input $build/5_route.odb
if {[info exists ::env(FINAL_INPUT)]} {
    set input $::env(FINAL_INPUT)
}
read_db $input
set ::clock_tree_built 1
read_sdc flow/$design.sdc
set_propagated_clock [all_clocks]
set_wire_models
file mkdir $build/reports

# Fill every row
# Plain fillers only, since decap cells added after routing can break spacing
# to wires. Each threshold flavour is offered, since a gap takes the flavour
# of its neighbours.
step "Filler cells"
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose

# Connect the supplies of the new cells
# global_connect skips dont-touch cells, and the top's clock buffers are
# dont-touch, so any supply pin still open is joined to its net by hand.
# The database refuses that join on a dont-touch cell, so the mark is taken
# off for the join and put back after it.
global_connect
set joined 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
        set type [[$term getMTerm] getSigType]
        if {[$term getNet] eq "NULL" && $type in {POWER GROUND}} {
            set kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $term connect [[ord::get_db_block] findNet [expr {$type eq "POWER" ? "VDD" : "VSS"}]]
            $inst setDoNotTouch $kept
            incr joined
        }
    }
}
puts "Joined $joined open supply pins"
foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        error "supply net $net is not connected"
    }
}

# Write the database and the DEF before extraction
# Extraction drops the router's patches from the database.
write_db $build/6_final.odb
write_def $build/6_final.def

# Extract the wires and time both corners
# The kit has one set of extraction rules, which serves both corners.
step "Extraction"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner $corners {
    read_spef -corner $corner $build/6_final.spef
}
report_corner_timing "Extracted"
report_clock_skew -digits 1
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $build/reports/6_final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $build/reports/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/6_final_electrical.rpt
