# edp_tile limits (the tile partition)

kind = "block"
kit = "asap7"

# ceiling: twice the planned 22,000 cells
cells = 44000

# tile share of the 3% static drop
[limits]
ir_drop_pct = 1.0

# signal routing on M1 to M5
[routing]
top_layer = "M5"

[power]
macro_mw = { fakeram_256x128 = 3.0 }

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

# outline at RTL freeze: 81 x 182 um, from three SRAMs and the planned cells at 53% utilization
[[goal]]
figure = "die_area_um2"
max = 14742
