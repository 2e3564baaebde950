# Slice constraints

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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Count port budgets from the mean clock arrival at the spine's registers
# The tiles' abstracts hold no registers, so the reference is the spine
# register nearest the spine's mean, as sign-off takes it at the top.
source /opt/signoff/sdc.tcl
if {[info exists ::env(EDP_REFERENCE_CLK)]} {
    # Take the top's reference registers in flat timing. Over both levels the
    # tiles' registers would move the mean 3.4 ps earlier (run flat-timing-5).
    set at_clk [list -clock clk -reference_pin [get_pins $::env(EDP_REFERENCE_CLK)]]
    set at_ring [list -clock ring_clk -reference_pin [get_pins $::env(EDP_REFERENCE_RING)]]
} else {
    set at_clk [at_mean_arrival clk]
    set at_ring [at_mean_arrival ring_clk]
}

# Ask the flow for 10 ps more hold at the north-edge inputs
# Their registers stand a few microns from the pins, so their hold rests on
# the arrival of the port budgets' reference register. Flat timing takes that
# arrival over both levels' parasitics, and found one key input 2.7 ps short
# of hold in shift at FF after the top's own timing had met it (run
# flat-timing-10). Sign-off and flat timing, which hold the test pins, keep
# the minimum delay of 0.
if {$test_pins eq "held"} {
    set input_hold 0
} else {
    set input_hold -10
}

# Port budgets
# Every port has 4 ns outside in scan shift.
if {$mode eq "shift"} {
    set key_budget 4000
    set request_budget 4000
    set response_budget 4000
    set write_budget 4000
} else {
    set key_budget 320
    set request_budget 400
    set response_budget 450
    set write_budget 360
}
set ring_budget 4000

# North edge, keys
set key_inputs [get_ports {key_valid key_data[*]}]
set_input_delay {*}$at_clk -max $key_budget $key_inputs
set_input_delay {*}$at_clk -min $input_hold $key_inputs
set_output_delay {*}$at_clk -max $key_budget [get_ports key_ready]
set_output_delay {*}$at_clk -min 0 [get_ports key_ready]

# North edge, activation read
set request_outputs [get_ports {act_req_valid act_req_addr[*]}]
set response_inputs [get_ports {act_rsp_valid act_rsp_data[*]}]
set_output_delay {*}$at_clk -max $request_budget $request_outputs
set_output_delay {*}$at_clk -min 0 $request_outputs
set_input_delay {*}$at_clk -max $response_budget $response_inputs
set_input_delay {*}$at_clk -min $input_hold $response_inputs

# South edge, expert writes and kept counts
set write_outputs [get_ports {exp_wr_valid exp_wr_addr[*] exp_wr_data[*] count_valid count_expert[*] count_kept[*]}]
set_output_delay {*}$at_clk -max $write_budget $write_outputs
set_output_delay {*}$at_clk -min 0 $write_outputs

# West edge, register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$at_ring -max $ring_budget $ring_inputs
set_input_delay {*}$at_ring -min 0 $ring_inputs
set_output_delay {*}$at_ring -max $ring_budget $ring_outputs
set_output_delay {*}$at_ring -min 0 $ring_outputs

# West edge, scan chain ends, 40% of the period outside in both modes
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

# West edge, resets
if {$mode eq "func"} {
    # Bound each asynchronous reset from its pin to its synchroniser, to one clk
    # period and to the ring's port budget. The synchroniser times the release,
    # so the bound ignores the tree.
    set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
    set_max_delay $ring_budget -ignore_clock_latency -from [get_ports ring_rst_n]
    if {$test_pins eq "held"} {
        # Drop hold from the asynchronous resets, whose release the synchronisers retime.
        set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
    } else {
        # Time the resets' removal in the flow as in shift, from the mean register
        # arrival, so that hold repair pads the short paths into the synchronisers.
        # Sign-off times these paths in shift only.
        set_input_delay {*}$at_clk -min 0 [get_ports rst_n]
        set_input_delay {*}$at_ring -min 0 [get_ports ring_rst_n]
    }
} else {
    # In shift the synchronisers pass the reset pins straight through, and the
    # tester drives them like any other input, with the port budget of 4 ns.
    set_input_delay {*}$at_clk -max 4000 [get_ports rst_n]
    set_input_delay {*}$at_clk -min 0 [get_ports rst_n]
    set_input_delay {*}$at_ring -max 4000 [get_ports ring_rst_n]
    set_input_delay {*}$at_ring -min 0 [get_ports ring_rst_n]
}
if {$test_pins eq "free" && $mode eq "func"} {
    # Skip setup from the reset pins to the outputs in the flow only. Those paths
    # run through the test-mode bypass, which sign-off times in shift.
    set_false_path -setup -from [get_ports {rst_n ring_rst_n}] -to [all_outputs]
}

# Clock domain crossings
# Bound every path between the asynchronous clocks to one clk period, without
# the tree's latency. The synchronisers take the toggles, and the bound keeps
# data held beside a toggle ahead of it at the far side.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Drop hold between the asynchronous clocks, since no phase relates them.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
