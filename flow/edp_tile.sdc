# Tile constraints

# Select the mode
# Sign-off runs each mode with TEST_PINS=held. The flow leaves the test pins free,
# so that the clock gates pass the clock and hold repair sees the shift paths.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(EDP_MODE)]} {
    set mode $::env(EDP_MODE)
}
set test_pins free
if {[info exists ::env(TEST_PINS)]} {
    set test_pins $::env(TEST_PINS)
}

# Clocks
if {$mode eq "func"} {
    set clk_period 888.9
} else {
    set clk_period 10000.0
}
set ring_period 10000.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test pins
if {$test_pins eq "held"} {
    set test_value [expr {$mode eq "shift" ? 1 : 0}]
    # Hold scan enable and test mode at the mode's value, 1 in shift and 0 in func.
    set_case_analysis $test_value [get_ports scan_en]
    # The same for test mode, which routes the resets straight through in shift.
    set_case_analysis $test_value [get_ports test_mode]
}

# Drivers and loads
# Abstract views are written without the driver, because write_timing_model
# would count its delay into every arc of the tile.
if {![info exists ::env(EDP_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Count port budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_ring [at_mean_arrival ring_clk]

# Port budgets
# Every tile port is registered at its pin. The spine takes 60% of the period
# on each side of the boundary and leaves 40% to the tile, in both directions.
set spine_share 0.6
set clk_outside [expr {$spine_share * $clk_period}]
set ring_outside [expr {$spine_share * $ring_period}]

# Reset, key rows and drain stream on clk
set clk_inputs [get_ports {rst_n key_valid key_data[*] key_last key_capacity[*] sort_ready sort_skip_valid sort_skip_expert[*] sort_skip_batch}]
set clk_outputs [get_ports {key_batch_ready sort_valid sort_end sort_key[*]}]
set_input_delay {*}$at_clk -max $clk_outside $clk_inputs
set_input_delay {*}$at_clk -min 0 $clk_inputs
set_output_delay {*}$at_clk -max $clk_outside $clk_outputs
set_output_delay {*}$at_clk -min 0 $clk_outputs

# Reset, node number and register ring on ring_clk
set ring_inputs [get_ports {ring_rst_n ring_node[*] ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$at_ring -max $ring_outside $ring_inputs
set_input_delay {*}$at_ring -min 0 $ring_inputs
set_output_delay {*}$at_ring -max $ring_outside $ring_outputs
set_output_delay {*}$at_ring -min 0 $ring_outputs

# Scan chain ends, 40% of the period outside in both modes
set scan_share 0.4
set_input_delay {*}$at_clk -max [expr {$scan_share * $clk_period}] [get_ports {scan_in[*]}]
set_input_delay {*}$at_clk -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$at_clk -max [expr {$scan_share * $clk_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$at_clk -min 0 [get_ports {scan_out[*]}]
set_input_delay {*}$at_ring -max [expr {$scan_share * $ring_period}] [get_ports scan_ring_in]
set_input_delay {*}$at_ring -min 0 [get_ports scan_ring_in]
set_output_delay {*}$at_ring -max [expr {$scan_share * $ring_period}] [get_ports scan_ring_out]
set_output_delay {*}$at_ring -min 0 [get_ports scan_ring_out]

# Free test pins in the flow
if {$test_pins eq "free"} {
    set test_inputs [get_ports {scan_en test_mode}]
    set_input_delay {*}$at_clk -max [expr {$scan_share * $clk_period}] $test_inputs
    set_input_delay {*}$at_clk -min 0 $test_inputs
    # Skip setup from the test pins in the flow only. They are static in each
    # mode and held by case analysis at sign-off, so their hold checks suffice here.
    set_false_path -setup -from $test_inputs
}

# Clock domain crossing
# The tile's only crossing carries the status word from clk to ring_clk. Bound
# it to one clk period, without the tree's latency. The synchroniser takes the
# toggle, and the bound keeps the word held beside it ahead of it.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Drop hold between the asynchronous clocks, since no phase relates them.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# Derate the SRAM by 10%, because it has a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
