# edp_slice limits (the top level)

kind = "block"
kit = "asap7"
# ceiling: twice the planned 15,000 cells of the spine
cells = 30000

# top share of the 3% static drop
[limits]
ir_drop_pct = 2.0

# signal routing on M1 to M7, M8 and M9 for power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# functional clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# scan shift, both clocks at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# north edge: keys, activation read
[[timing.port]]
name = ["key_*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = ["act_req_*"]
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["act_rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.450]

# south edge: expert writes, kept counts
[[timing.port]]
name = ["exp_wr_*", "count_*"]
modes = ["func"]
output_ns = [0.0, 0.360]

# west edge: register ring
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan ports in functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# one row beat per cycle (576 Gb/s), from the workload's FIGURE row_beats_per_kcycle
[[goal]]
figure = "bench_row_beats_per_kcycle"
min = 1000

# sort within 7 x 1024/W + 512 cycles of the last key, from FIGURE sort_cycles and FIGURE merge_width
[[goal]]
figure = "sort_cycles_over_bound"
value = "bench_sort_cycles - (7 * 1024 / bench_merge_width + 512)"
max = 0

# outline at RTL freeze: 222.048 x 372.33 um, four tile outlines around a 60 um spine with an 8 um channel
[[goal]]
figure = "die_area_um2"
max = 82676
