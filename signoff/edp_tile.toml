# Sign-off of the tile partition
include = "signoff/edp_tile.limits.toml"
design = "designs/edp_tile.json"

[files]
synth = "build/edp_tile/1_synth.v"
odb = "build/edp_tile/6_final.odb"
gds = "build/edp_tile/6_final.gds"

[[macro]]
name = "fakeram_256x128"

# The flow's SDC leaves the test pins free. Sign-off holds them in each mode.
[[mode]]
name = "func"
sdc = ["flow/edp_tile.sdc"]
vars = { TEST_PINS = "held" }

[[mode]]
name = "shift"
sdc = ["flow/edp_tile.sdc"]
vars = { TEST_PINS = "held" }

# Tile budgets: the spine takes 60% of the period on each side of the boundary
[[timing.port]]
name = ["rst_n", "key_*", "sort_*", "ring_rst_n", "ring_node*", "ring_in_*", "ring_out_*"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Scan flops are swapped in after the floorplan, with their enable on scan_en,
# and stitched into four clk chains and one ring_clk chain after placement.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "scan_ring_in", "scan_ring_out"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains from the scan inputs to the scan outputs after placement"

# Clock-domain crossings of the status sample
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_status_cross.toggle", "u_ring.u_status_cross.reset_flag"]
reason = "the toggle that marks a new status sample, and the flag that holds the status at its reset value from a clk reset until the first sample after it, each synchronised into ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_status_cross.held"]
to = ["u_ring.u_status_cross.ring_status"]
reason = "the held status word, captured on the synchronised toggle's edge or the reset flag's fall, and still for 64 clk cycles"

# The tile has no reset synchroniser, so it reads no test_mode.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile's resets arrive synchronised from the spine, whose synchronisers take test_mode, and the port is kept so that every tile has the same test ports"
