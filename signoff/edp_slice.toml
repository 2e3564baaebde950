# Sign-off of the slice
include = "signoff/edp_slice.limits.toml"
design = "designs/edp_slice.json"
# The top holds four hardened tiles and 12 SRAMs, and its DRC and LVS run
# flat over their GDS, so every tool's time-out is tripled.
patience = 3

[files]
synth = "build/edp_slice/1_synth.v"
odb = "build/edp_slice/6_final.odb"
gds = "build/edp_slice/6_final.gds"

[[macro]]
name = "edp_tile"
lef = "build/edp_tile/edp_tile.lef"
gds = "build/edp_tile/6_final.gds"
lib = { slow = "build/edp_tile/edp_tile_slow.lib", typical = "build/edp_tile/edp_tile_typical.lib", fast = "build/edp_tile/edp_tile_fast.lib" }

[[macro]]
name = "fakeram_256x128"

# The flow's SDC leaves the test pins free. Sign-off holds them in each mode.
[[mode]]
name = "func"
sdc = ["flow/edp_slice.sdc"]
vars = { TEST_PINS = "held" }

[[mode]]
name = "shift"
sdc = ["flow/edp_slice.sdc"]
vars = { TEST_PINS = "held" }

# Scan flops are swapped in after the floorplan, with their enable on scan_en.
# After placement each chain gets its spine segment between its input port
# and the first tile that the RTL connects.
# The tiles' scan inputs then come from the spine's last scan flop and not
# from the port, and the tiles read them only in shift, so the comparison in
# functional mode holds them at 0 in both netlists.
[[inserted]]
hold = { scan_en = 0, "u_tile_*/scan_in*" = 0, "u_tile_*/scan_ring_in" = 0 }
ports = ["scan_in*", "scan_out*", "scan_ring_in", "scan_ring_out"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the spine's segments between the scan inputs and the tiles after placement"

# Clock-domain crossings of the spine
[[crossing]]
scheme = "synchroniser"
from = ["u_spine.u_ring.control_toggle", "u_spine.u_ring.u_status_cross.toggle", "u_spine.u_ring.u_status_cross.reset_flag"]
reason = "the toggles that mark a new control word from ring_clk and a new status sample from clk, each synchronised into the other clock, and the flag that holds the status at its reset value from a clk reset until the first sample after it"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_spine.u_reset.u_ring_sync.stage"]
reason = "the ring reset port, asserted asynchronously and released through the ring_clk reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_spine.u_reset.u_clk_sync.stage"]
reason = "the clk reset port, asserted asynchronously and released through the clk reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["u_spine.u_reset.ring_reset"]
reason = "the ring domain's reset, synchronised into clk so that the control crossing settles after a ring reset alone"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_ring.u_status_cross.held"]
to = ["u_spine.u_ring.u_status_cross.ring_status"]
reason = "the held status word, captured in ring_clk on the synchronised toggle's edge or the reset flag's fall, and still for 64 clk cycles"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_ring.control_word"]
to = ["u_spine.u_control.event_word"]
reason = "the held control word, captured in clk on the synchronised toggle's edge and still until the next ring write"

# The four-state reset check must fail on an emitter that loses its reset.
[[fault]]
patch = "tests/faults/counts_without_reset.patch"
command = "scripts/reset_xcheck.sh"
says = "XCHECK FAIL"

# Feed pads of 16 um on M9, a 4 x 7 array for each rail at a 50 um pitch,
# the VSS pads half a pitch off the VDD pads. Each pad feeds the M9 straps
# of its rail under it at points 2 um apart (written by scripts/power_sources.py).
[power]
sources.VDD = [
    ["M9", 39.000, 29.165], ["M9", 39.000, 31.165], ["M9", 39.000, 33.165], ["M9", 39.000, 35.165],
    ["M9", 39.000, 37.165], ["M9", 39.000, 39.165], ["M9", 39.000, 41.165], ["M9", 39.000, 43.165],
    ["M9", 34.000, 29.165], ["M9", 34.000, 31.165], ["M9", 34.000, 33.165], ["M9", 34.000, 35.165],
    ["M9", 34.000, 37.165], ["M9", 34.000, 39.165], ["M9", 34.000, 41.165], ["M9", 34.000, 43.165],
    ["M9", 29.000, 29.165], ["M9", 29.000, 31.165], ["M9", 29.000, 33.165], ["M9", 29.000, 35.165],
    ["M9", 29.000, 37.165], ["M9", 29.000, 39.165], ["M9", 29.000, 41.165], ["M9", 29.000, 43.165],
    ["M9", 39.000, 79.165], ["M9", 39.000, 81.165], ["M9", 39.000, 83.165], ["M9", 39.000, 85.165],
    ["M9", 39.000, 87.165], ["M9", 39.000, 89.165], ["M9", 39.000, 91.165], ["M9", 39.000, 93.165],
    ["M9", 34.000, 79.165], ["M9", 34.000, 81.165], ["M9", 34.000, 83.165], ["M9", 34.000, 85.165],
    ["M9", 34.000, 87.165], ["M9", 34.000, 89.165], ["M9", 34.000, 91.165], ["M9", 34.000, 93.165],
    ["M9", 29.000, 79.165], ["M9", 29.000, 81.165], ["M9", 29.000, 83.165], ["M9", 29.000, 85.165],
    ["M9", 29.000, 87.165], ["M9", 29.000, 89.165], ["M9", 29.000, 91.165], ["M9", 29.000, 93.165],
    ["M9", 39.000, 129.165], ["M9", 39.000, 131.165], ["M9", 39.000, 133.165], ["M9", 39.000, 135.165],
    ["M9", 39.000, 137.165], ["M9", 39.000, 139.165], ["M9", 39.000, 141.165], ["M9", 39.000, 143.165],
    ["M9", 34.000, 129.165], ["M9", 34.000, 131.165], ["M9", 34.000, 133.165], ["M9", 34.000, 135.165],
    ["M9", 34.000, 137.165], ["M9", 34.000, 139.165], ["M9", 34.000, 141.165], ["M9", 34.000, 143.165],
    ["M9", 29.000, 129.165], ["M9", 29.000, 131.165], ["M9", 29.000, 133.165], ["M9", 29.000, 135.165],
    ["M9", 29.000, 137.165], ["M9", 29.000, 139.165], ["M9", 29.000, 141.165], ["M9", 29.000, 143.165],
    ["M9", 39.000, 179.165], ["M9", 39.000, 181.165], ["M9", 39.000, 183.165], ["M9", 39.000, 185.165],
    ["M9", 39.000, 187.165], ["M9", 39.000, 189.165], ["M9", 39.000, 191.165], ["M9", 39.000, 193.165],
    ["M9", 34.000, 179.165], ["M9", 34.000, 181.165], ["M9", 34.000, 183.165], ["M9", 34.000, 185.165],
    ["M9", 34.000, 187.165], ["M9", 34.000, 189.165], ["M9", 34.000, 191.165], ["M9", 34.000, 193.165],
    ["M9", 29.000, 179.165], ["M9", 29.000, 181.165], ["M9", 29.000, 183.165], ["M9", 29.000, 185.165],
    ["M9", 29.000, 187.165], ["M9", 29.000, 189.165], ["M9", 29.000, 191.165], ["M9", 29.000, 193.165],
    ["M9", 39.000, 229.165], ["M9", 39.000, 231.165], ["M9", 39.000, 233.165], ["M9", 39.000, 235.165],
    ["M9", 39.000, 237.165], ["M9", 39.000, 239.165], ["M9", 39.000, 241.165], ["M9", 39.000, 243.165],
    ["M9", 34.000, 229.165], ["M9", 34.000, 231.165], ["M9", 34.000, 233.165], ["M9", 34.000, 235.165],
    ["M9", 34.000, 237.165], ["M9", 34.000, 239.165], ["M9", 34.000, 241.165], ["M9", 34.000, 243.165],
    ["M9", 29.000, 229.165], ["M9", 29.000, 231.165], ["M9", 29.000, 233.165], ["M9", 29.000, 235.165],
    ["M9", 29.000, 237.165], ["M9", 29.000, 239.165], ["M9", 29.000, 241.165], ["M9", 29.000, 243.165],
    ["M9", 39.000, 279.165], ["M9", 39.000, 281.165], ["M9", 39.000, 283.165], ["M9", 39.000, 285.165],
    ["M9", 39.000, 287.165], ["M9", 39.000, 289.165], ["M9", 39.000, 291.165], ["M9", 39.000, 293.165],
    ["M9", 34.000, 279.165], ["M9", 34.000, 281.165], ["M9", 34.000, 283.165], ["M9", 34.000, 285.165],
    ["M9", 34.000, 287.165], ["M9", 34.000, 289.165], ["M9", 34.000, 291.165], ["M9", 34.000, 293.165],
    ["M9", 29.000, 279.165], ["M9", 29.000, 281.165], ["M9", 29.000, 283.165], ["M9", 29.000, 285.165],
    ["M9", 29.000, 287.165], ["M9", 29.000, 289.165], ["M9", 29.000, 291.165], ["M9", 29.000, 293.165],
    ["M9", 39.000, 329.165], ["M9", 39.000, 331.165], ["M9", 39.000, 333.165], ["M9", 39.000, 335.165],
    ["M9", 39.000, 337.165], ["M9", 39.000, 339.165], ["M9", 39.000, 341.165], ["M9", 39.000, 343.165],
    ["M9", 34.000, 329.165], ["M9", 34.000, 331.165], ["M9", 34.000, 333.165], ["M9", 34.000, 335.165],
    ["M9", 34.000, 337.165], ["M9", 34.000, 339.165], ["M9", 34.000, 341.165], ["M9", 34.000, 343.165],
    ["M9", 29.000, 329.165], ["M9", 29.000, 331.165], ["M9", 29.000, 333.165], ["M9", 29.000, 335.165],
    ["M9", 29.000, 337.165], ["M9", 29.000, 339.165], ["M9", 29.000, 341.165], ["M9", 29.000, 343.165],
    ["M9", 89.000, 29.165], ["M9", 89.000, 31.165], ["M9", 89.000, 33.165], ["M9", 89.000, 35.165],
    ["M9", 89.000, 37.165], ["M9", 89.000, 39.165], ["M9", 89.000, 41.165], ["M9", 89.000, 43.165],
    ["M9", 84.000, 29.165], ["M9", 84.000, 31.165], ["M9", 84.000, 33.165], ["M9", 84.000, 35.165],
    ["M9", 84.000, 37.165], ["M9", 84.000, 39.165], ["M9", 84.000, 41.165], ["M9", 84.000, 43.165],
    ["M9", 79.000, 29.165], ["M9", 79.000, 31.165], ["M9", 79.000, 33.165], ["M9", 79.000, 35.165],
    ["M9", 79.000, 37.165], ["M9", 79.000, 39.165], ["M9", 79.000, 41.165], ["M9", 79.000, 43.165],
    ["M9", 89.000, 79.165], ["M9", 89.000, 81.165], ["M9", 89.000, 83.165], ["M9", 89.000, 85.165],
    ["M9", 89.000, 87.165], ["M9", 89.000, 89.165], ["M9", 89.000, 91.165], ["M9", 89.000, 93.165],
    ["M9", 84.000, 79.165], ["M9", 84.000, 81.165], ["M9", 84.000, 83.165], ["M9", 84.000, 85.165],
    ["M9", 84.000, 87.165], ["M9", 84.000, 89.165], ["M9", 84.000, 91.165], ["M9", 84.000, 93.165],
    ["M9", 79.000, 79.165], ["M9", 79.000, 81.165], ["M9", 79.000, 83.165], ["M9", 79.000, 85.165],
    ["M9", 79.000, 87.165], ["M9", 79.000, 89.165], ["M9", 79.000, 91.165], ["M9", 79.000, 93.165],
    ["M9", 89.000, 129.165], ["M9", 89.000, 131.165], ["M9", 89.000, 133.165], ["M9", 89.000, 135.165],
    ["M9", 89.000, 137.165], ["M9", 89.000, 139.165], ["M9", 89.000, 141.165], ["M9", 89.000, 143.165],
    ["M9", 84.000, 129.165], ["M9", 84.000, 131.165], ["M9", 84.000, 133.165], ["M9", 84.000, 135.165],
    ["M9", 84.000, 137.165], ["M9", 84.000, 139.165], ["M9", 84.000, 141.165], ["M9", 84.000, 143.165],
    ["M9", 79.000, 129.165], ["M9", 79.000, 131.165], ["M9", 79.000, 133.165], ["M9", 79.000, 135.165],
    ["M9", 79.000, 137.165], ["M9", 79.000, 139.165], ["M9", 79.000, 141.165], ["M9", 79.000, 143.165],
    ["M9", 89.000, 179.165], ["M9", 89.000, 181.165], ["M9", 89.000, 183.165], ["M9", 89.000, 185.165],
    ["M9", 89.000, 187.165], ["M9", 89.000, 189.165], ["M9", 89.000, 191.165], ["M9", 89.000, 193.165],
    ["M9", 84.000, 179.165], ["M9", 84.000, 181.165], ["M9", 84.000, 183.165], ["M9", 84.000, 185.165],
    ["M9", 84.000, 187.165], ["M9", 84.000, 189.165], ["M9", 84.000, 191.165], ["M9", 84.000, 193.165],
    ["M9", 79.000, 179.165], ["M9", 79.000, 181.165], ["M9", 79.000, 183.165], ["M9", 79.000, 185.165],
    ["M9", 79.000, 187.165], ["M9", 79.000, 189.165], ["M9", 79.000, 191.165], ["M9", 79.000, 193.165],
    ["M9", 89.000, 229.165], ["M9", 89.000, 231.165], ["M9", 89.000, 233.165], ["M9", 89.000, 235.165],
    ["M9", 89.000, 237.165], ["M9", 89.000, 239.165], ["M9", 89.000, 241.165], ["M9", 89.000, 243.165],
    ["M9", 84.000, 229.165], ["M9", 84.000, 231.165], ["M9", 84.000, 233.165], ["M9", 84.000, 235.165],
    ["M9", 84.000, 237.165], ["M9", 84.000, 239.165], ["M9", 84.000, 241.165], ["M9", 84.000, 243.165],
    ["M9", 79.000, 229.165], ["M9", 79.000, 231.165], ["M9", 79.000, 233.165], ["M9", 79.000, 235.165],
    ["M9", 79.000, 237.165], ["M9", 79.000, 239.165], ["M9", 79.000, 241.165], ["M9", 79.000, 243.165],
    ["M9", 89.000, 279.165], ["M9", 89.000, 281.165], ["M9", 89.000, 283.165], ["M9", 89.000, 285.165],
    ["M9", 89.000, 287.165], ["M9", 89.000, 289.165], ["M9", 89.000, 291.165], ["M9", 89.000, 293.165],
    ["M9", 84.000, 279.165], ["M9", 84.000, 281.165], ["M9", 84.000, 283.165], ["M9", 84.000, 285.165],
    ["M9", 84.000, 287.165], ["M9", 84.000, 289.165], ["M9", 84.000, 291.165], ["M9", 84.000, 293.165],
    ["M9", 79.000, 279.165], ["M9", 79.000, 281.165], ["M9", 79.000, 283.165], ["M9", 79.000, 285.165],
    ["M9", 79.000, 287.165], ["M9", 79.000, 289.165], ["M9", 79.000, 291.165], ["M9", 79.000, 293.165],
    ["M9", 89.000, 329.165], ["M9", 89.000, 331.165], ["M9", 89.000, 333.165], ["M9", 89.000, 335.165],
    ["M9", 89.000, 337.165], ["M9", 89.000, 339.165], ["M9", 89.000, 341.165], ["M9", 89.000, 343.165],
    ["M9", 84.000, 329.165], ["M9", 84.000, 331.165], ["M9", 84.000, 333.165], ["M9", 84.000, 335.165],
    ["M9", 84.000, 337.165], ["M9", 84.000, 339.165], ["M9", 84.000, 341.165], ["M9", 84.000, 343.165],
    ["M9", 79.000, 329.165], ["M9", 79.000, 331.165], ["M9", 79.000, 333.165], ["M9", 79.000, 335.165],
    ["M9", 79.000, 337.165], ["M9", 79.000, 339.165], ["M9", 79.000, 341.165], ["M9", 79.000, 343.165],
    ["M9", 139.000, 29.165], ["M9", 139.000, 31.165], ["M9", 139.000, 33.165], ["M9", 139.000, 35.165],
    ["M9", 139.000, 37.165], ["M9", 139.000, 39.165], ["M9", 139.000, 41.165], ["M9", 139.000, 43.165],
    ["M9", 134.000, 29.165], ["M9", 134.000, 31.165], ["M9", 134.000, 33.165], ["M9", 134.000, 35.165],
    ["M9", 134.000, 37.165], ["M9", 134.000, 39.165], ["M9", 134.000, 41.165], ["M9", 134.000, 43.165],
    ["M9", 129.000, 29.165], ["M9", 129.000, 31.165], ["M9", 129.000, 33.165], ["M9", 129.000, 35.165],
    ["M9", 129.000, 37.165], ["M9", 129.000, 39.165], ["M9", 129.000, 41.165], ["M9", 129.000, 43.165],
    ["M9", 139.000, 79.165], ["M9", 139.000, 81.165], ["M9", 139.000, 83.165], ["M9", 139.000, 85.165],
    ["M9", 139.000, 87.165], ["M9", 139.000, 89.165], ["M9", 139.000, 91.165], ["M9", 139.000, 93.165],
    ["M9", 134.000, 79.165], ["M9", 134.000, 81.165], ["M9", 134.000, 83.165], ["M9", 134.000, 85.165],
    ["M9", 134.000, 87.165], ["M9", 134.000, 89.165], ["M9", 134.000, 91.165], ["M9", 134.000, 93.165],
    ["M9", 129.000, 79.165], ["M9", 129.000, 81.165], ["M9", 129.000, 83.165], ["M9", 129.000, 85.165],
    ["M9", 129.000, 87.165], ["M9", 129.000, 89.165], ["M9", 129.000, 91.165], ["M9", 129.000, 93.165],
    ["M9", 139.000, 129.165], ["M9", 139.000, 131.165], ["M9", 139.000, 133.165], ["M9", 139.000, 135.165],
    ["M9", 139.000, 137.165], ["M9", 139.000, 139.165], ["M9", 139.000, 141.165], ["M9", 139.000, 143.165],
    ["M9", 134.000, 129.165], ["M9", 134.000, 131.165], ["M9", 134.000, 133.165], ["M9", 134.000, 135.165],
    ["M9", 134.000, 137.165], ["M9", 134.000, 139.165], ["M9", 134.000, 141.165], ["M9", 134.000, 143.165],
    ["M9", 129.000, 129.165], ["M9", 129.000, 131.165], ["M9", 129.000, 133.165], ["M9", 129.000, 135.165],
    ["M9", 129.000, 137.165], ["M9", 129.000, 139.165], ["M9", 129.000, 141.165], ["M9", 129.000, 143.165],
    ["M9", 139.000, 179.165], ["M9", 139.000, 181.165], ["M9", 139.000, 183.165], ["M9", 139.000, 185.165],
    ["M9", 139.000, 187.165], ["M9", 139.000, 189.165], ["M9", 139.000, 191.165], ["M9", 139.000, 193.165],
    ["M9", 134.000, 179.165], ["M9", 134.000, 181.165], ["M9", 134.000, 183.165], ["M9", 134.000, 185.165],
    ["M9", 134.000, 187.165], ["M9", 134.000, 189.165], ["M9", 134.000, 191.165], ["M9", 134.000, 193.165],
    ["M9", 129.000, 179.165], ["M9", 129.000, 181.165], ["M9", 129.000, 183.165], ["M9", 129.000, 185.165],
    ["M9", 129.000, 187.165], ["M9", 129.000, 189.165], ["M9", 129.000, 191.165], ["M9", 129.000, 193.165],
    ["M9", 139.000, 229.165], ["M9", 139.000, 231.165], ["M9", 139.000, 233.165], ["M9", 139.000, 235.165],
    ["M9", 139.000, 237.165], ["M9", 139.000, 239.165], ["M9", 139.000, 241.165], ["M9", 139.000, 243.165],
    ["M9", 134.000, 229.165], ["M9", 134.000, 231.165], ["M9", 134.000, 233.165], ["M9", 134.000, 235.165],
    ["M9", 134.000, 237.165], ["M9", 134.000, 239.165], ["M9", 134.000, 241.165], ["M9", 134.000, 243.165],
    ["M9", 129.000, 229.165], ["M9", 129.000, 231.165], ["M9", 129.000, 233.165], ["M9", 129.000, 235.165],
    ["M9", 129.000, 237.165], ["M9", 129.000, 239.165], ["M9", 129.000, 241.165], ["M9", 129.000, 243.165],
    ["M9", 139.000, 279.165], ["M9", 139.000, 281.165], ["M9", 139.000, 283.165], ["M9", 139.000, 285.165],
    ["M9", 139.000, 287.165], ["M9", 139.000, 289.165], ["M9", 139.000, 291.165], ["M9", 139.000, 293.165],
    ["M9", 134.000, 279.165], ["M9", 134.000, 281.165], ["M9", 134.000, 283.165], ["M9", 134.000, 285.165],
    ["M9", 134.000, 287.165], ["M9", 134.000, 289.165], ["M9", 134.000, 291.165], ["M9", 134.000, 293.165],
    ["M9", 129.000, 279.165], ["M9", 129.000, 281.165], ["M9", 129.000, 283.165], ["M9", 129.000, 285.165],
    ["M9", 129.000, 287.165], ["M9", 129.000, 289.165], ["M9", 129.000, 291.165], ["M9", 129.000, 293.165],
    ["M9", 139.000, 329.165], ["M9", 139.000, 331.165], ["M9", 139.000, 333.165], ["M9", 139.000, 335.165],
    ["M9", 139.000, 337.165], ["M9", 139.000, 339.165], ["M9", 139.000, 341.165], ["M9", 139.000, 343.165],
    ["M9", 134.000, 329.165], ["M9", 134.000, 331.165], ["M9", 134.000, 333.165], ["M9", 134.000, 335.165],
    ["M9", 134.000, 337.165], ["M9", 134.000, 339.165], ["M9", 134.000, 341.165], ["M9", 134.000, 343.165],
    ["M9", 129.000, 329.165], ["M9", 129.000, 331.165], ["M9", 129.000, 333.165], ["M9", 129.000, 335.165],
    ["M9", 129.000, 337.165], ["M9", 129.000, 339.165], ["M9", 129.000, 341.165], ["M9", 129.000, 343.165],
    ["M9", 189.000, 29.165], ["M9", 189.000, 31.165], ["M9", 189.000, 33.165], ["M9", 189.000, 35.165],
    ["M9", 189.000, 37.165], ["M9", 189.000, 39.165], ["M9", 189.000, 41.165], ["M9", 189.000, 43.165],
    ["M9", 184.000, 29.165], ["M9", 184.000, 31.165], ["M9", 184.000, 33.165], ["M9", 184.000, 35.165],
    ["M9", 184.000, 37.165], ["M9", 184.000, 39.165], ["M9", 184.000, 41.165], ["M9", 184.000, 43.165],
    ["M9", 179.000, 29.165], ["M9", 179.000, 31.165], ["M9", 179.000, 33.165], ["M9", 179.000, 35.165],
    ["M9", 179.000, 37.165], ["M9", 179.000, 39.165], ["M9", 179.000, 41.165], ["M9", 179.000, 43.165],
    ["M9", 189.000, 79.165], ["M9", 189.000, 81.165], ["M9", 189.000, 83.165], ["M9", 189.000, 85.165],
    ["M9", 189.000, 87.165], ["M9", 189.000, 89.165], ["M9", 189.000, 91.165], ["M9", 189.000, 93.165],
    ["M9", 184.000, 79.165], ["M9", 184.000, 81.165], ["M9", 184.000, 83.165], ["M9", 184.000, 85.165],
    ["M9", 184.000, 87.165], ["M9", 184.000, 89.165], ["M9", 184.000, 91.165], ["M9", 184.000, 93.165],
    ["M9", 179.000, 79.165], ["M9", 179.000, 81.165], ["M9", 179.000, 83.165], ["M9", 179.000, 85.165],
    ["M9", 179.000, 87.165], ["M9", 179.000, 89.165], ["M9", 179.000, 91.165], ["M9", 179.000, 93.165],
    ["M9", 189.000, 129.165], ["M9", 189.000, 131.165], ["M9", 189.000, 133.165], ["M9", 189.000, 135.165],
    ["M9", 189.000, 137.165], ["M9", 189.000, 139.165], ["M9", 189.000, 141.165], ["M9", 189.000, 143.165],
    ["M9", 184.000, 129.165], ["M9", 184.000, 131.165], ["M9", 184.000, 133.165], ["M9", 184.000, 135.165],
    ["M9", 184.000, 137.165], ["M9", 184.000, 139.165], ["M9", 184.000, 141.165], ["M9", 184.000, 143.165],
    ["M9", 179.000, 129.165], ["M9", 179.000, 131.165], ["M9", 179.000, 133.165], ["M9", 179.000, 135.165],
    ["M9", 179.000, 137.165], ["M9", 179.000, 139.165], ["M9", 179.000, 141.165], ["M9", 179.000, 143.165],
    ["M9", 189.000, 179.165], ["M9", 189.000, 181.165], ["M9", 189.000, 183.165], ["M9", 189.000, 185.165],
    ["M9", 189.000, 187.165], ["M9", 189.000, 189.165], ["M9", 189.000, 191.165], ["M9", 189.000, 193.165],
    ["M9", 184.000, 179.165], ["M9", 184.000, 181.165], ["M9", 184.000, 183.165], ["M9", 184.000, 185.165],
    ["M9", 184.000, 187.165], ["M9", 184.000, 189.165], ["M9", 184.000, 191.165], ["M9", 184.000, 193.165],
    ["M9", 179.000, 179.165], ["M9", 179.000, 181.165], ["M9", 179.000, 183.165], ["M9", 179.000, 185.165],
    ["M9", 179.000, 187.165], ["M9", 179.000, 189.165], ["M9", 179.000, 191.165], ["M9", 179.000, 193.165],
    ["M9", 189.000, 229.165], ["M9", 189.000, 231.165], ["M9", 189.000, 233.165], ["M9", 189.000, 235.165],
    ["M9", 189.000, 237.165], ["M9", 189.000, 239.165], ["M9", 189.000, 241.165], ["M9", 189.000, 243.165],
    ["M9", 184.000, 229.165], ["M9", 184.000, 231.165], ["M9", 184.000, 233.165], ["M9", 184.000, 235.165],
    ["M9", 184.000, 237.165], ["M9", 184.000, 239.165], ["M9", 184.000, 241.165], ["M9", 184.000, 243.165],
    ["M9", 179.000, 229.165], ["M9", 179.000, 231.165], ["M9", 179.000, 233.165], ["M9", 179.000, 235.165],
    ["M9", 179.000, 237.165], ["M9", 179.000, 239.165], ["M9", 179.000, 241.165], ["M9", 179.000, 243.165],
    ["M9", 189.000, 279.165], ["M9", 189.000, 281.165], ["M9", 189.000, 283.165], ["M9", 189.000, 285.165],
    ["M9", 189.000, 287.165], ["M9", 189.000, 289.165], ["M9", 189.000, 291.165], ["M9", 189.000, 293.165],
    ["M9", 184.000, 279.165], ["M9", 184.000, 281.165], ["M9", 184.000, 283.165], ["M9", 184.000, 285.165],
    ["M9", 184.000, 287.165], ["M9", 184.000, 289.165], ["M9", 184.000, 291.165], ["M9", 184.000, 293.165],
    ["M9", 179.000, 279.165], ["M9", 179.000, 281.165], ["M9", 179.000, 283.165], ["M9", 179.000, 285.165],
    ["M9", 179.000, 287.165], ["M9", 179.000, 289.165], ["M9", 179.000, 291.165], ["M9", 179.000, 293.165],
    ["M9", 189.000, 329.165], ["M9", 189.000, 331.165], ["M9", 189.000, 333.165], ["M9", 189.000, 335.165],
    ["M9", 189.000, 337.165], ["M9", 189.000, 339.165], ["M9", 189.000, 341.165], ["M9", 189.000, 343.165],
    ["M9", 184.000, 329.165], ["M9", 184.000, 331.165], ["M9", 184.000, 333.165], ["M9", 184.000, 335.165],
    ["M9", 184.000, 337.165], ["M9", 184.000, 339.165], ["M9", 184.000, 341.165], ["M9", 184.000, 343.165],
    ["M9", 179.000, 329.165], ["M9", 179.000, 331.165], ["M9", 179.000, 333.165], ["M9", 179.000, 335.165],
    ["M9", 179.000, 337.165], ["M9", 179.000, 339.165], ["M9", 179.000, 341.165], ["M9", 179.000, 343.165],
]
sources.VSS = [
    ["M9", 17.000, 54.165], ["M9", 17.000, 56.165], ["M9", 17.000, 58.165], ["M9", 17.000, 60.165],
    ["M9", 17.000, 62.165], ["M9", 17.000, 64.165], ["M9", 17.000, 66.165], ["M9", 17.000, 68.165],
    ["M9", 12.000, 54.165], ["M9", 12.000, 56.165], ["M9", 12.000, 58.165], ["M9", 12.000, 60.165],
    ["M9", 12.000, 62.165], ["M9", 12.000, 64.165], ["M9", 12.000, 66.165], ["M9", 12.000, 68.165],
    ["M9", 7.000, 54.165], ["M9", 7.000, 56.165], ["M9", 7.000, 58.165], ["M9", 7.000, 60.165],
    ["M9", 7.000, 62.165], ["M9", 7.000, 64.165], ["M9", 7.000, 66.165], ["M9", 7.000, 68.165],
    ["M9", 17.000, 104.165], ["M9", 17.000, 106.165], ["M9", 17.000, 108.165], ["M9", 17.000, 110.165],
    ["M9", 17.000, 112.165], ["M9", 17.000, 114.165], ["M9", 17.000, 116.165], ["M9", 17.000, 118.165],
    ["M9", 12.000, 104.165], ["M9", 12.000, 106.165], ["M9", 12.000, 108.165], ["M9", 12.000, 110.165],
    ["M9", 12.000, 112.165], ["M9", 12.000, 114.165], ["M9", 12.000, 116.165], ["M9", 12.000, 118.165],
    ["M9", 7.000, 104.165], ["M9", 7.000, 106.165], ["M9", 7.000, 108.165], ["M9", 7.000, 110.165],
    ["M9", 7.000, 112.165], ["M9", 7.000, 114.165], ["M9", 7.000, 116.165], ["M9", 7.000, 118.165],
    ["M9", 17.000, 154.165], ["M9", 17.000, 156.165], ["M9", 17.000, 158.165], ["M9", 17.000, 160.165],
    ["M9", 17.000, 162.165], ["M9", 17.000, 164.165], ["M9", 17.000, 166.165], ["M9", 17.000, 168.165],
    ["M9", 12.000, 154.165], ["M9", 12.000, 156.165], ["M9", 12.000, 158.165], ["M9", 12.000, 160.165],
    ["M9", 12.000, 162.165], ["M9", 12.000, 164.165], ["M9", 12.000, 166.165], ["M9", 12.000, 168.165],
    ["M9", 7.000, 154.165], ["M9", 7.000, 156.165], ["M9", 7.000, 158.165], ["M9", 7.000, 160.165],
    ["M9", 7.000, 162.165], ["M9", 7.000, 164.165], ["M9", 7.000, 166.165], ["M9", 7.000, 168.165],
    ["M9", 17.000, 204.165], ["M9", 17.000, 206.165], ["M9", 17.000, 208.165], ["M9", 17.000, 210.165],
    ["M9", 17.000, 212.165], ["M9", 17.000, 214.165], ["M9", 17.000, 216.165], ["M9", 17.000, 218.165],
    ["M9", 12.000, 204.165], ["M9", 12.000, 206.165], ["M9", 12.000, 208.165], ["M9", 12.000, 210.165],
    ["M9", 12.000, 212.165], ["M9", 12.000, 214.165], ["M9", 12.000, 216.165], ["M9", 12.000, 218.165],
    ["M9", 7.000, 204.165], ["M9", 7.000, 206.165], ["M9", 7.000, 208.165], ["M9", 7.000, 210.165],
    ["M9", 7.000, 212.165], ["M9", 7.000, 214.165], ["M9", 7.000, 216.165], ["M9", 7.000, 218.165],
    ["M9", 17.000, 254.165], ["M9", 17.000, 256.165], ["M9", 17.000, 258.165], ["M9", 17.000, 260.165],
    ["M9", 17.000, 262.165], ["M9", 17.000, 264.165], ["M9", 17.000, 266.165], ["M9", 17.000, 268.165],
    ["M9", 12.000, 254.165], ["M9", 12.000, 256.165], ["M9", 12.000, 258.165], ["M9", 12.000, 260.165],
    ["M9", 12.000, 262.165], ["M9", 12.000, 264.165], ["M9", 12.000, 266.165], ["M9", 12.000, 268.165],
    ["M9", 7.000, 254.165], ["M9", 7.000, 256.165], ["M9", 7.000, 258.165], ["M9", 7.000, 260.165],
    ["M9", 7.000, 262.165], ["M9", 7.000, 264.165], ["M9", 7.000, 266.165], ["M9", 7.000, 268.165],
    ["M9", 17.000, 304.165], ["M9", 17.000, 306.165], ["M9", 17.000, 308.165], ["M9", 17.000, 310.165],
    ["M9", 17.000, 312.165], ["M9", 17.000, 314.165], ["M9", 17.000, 316.165], ["M9", 17.000, 318.165],
    ["M9", 12.000, 304.165], ["M9", 12.000, 306.165], ["M9", 12.000, 308.165], ["M9", 12.000, 310.165],
    ["M9", 12.000, 312.165], ["M9", 12.000, 314.165], ["M9", 12.000, 316.165], ["M9", 12.000, 318.165],
    ["M9", 7.000, 304.165], ["M9", 7.000, 306.165], ["M9", 7.000, 308.165], ["M9", 7.000, 310.165],
    ["M9", 7.000, 312.165], ["M9", 7.000, 314.165], ["M9", 7.000, 316.165], ["M9", 7.000, 318.165],
    ["M9", 17.000, 354.165], ["M9", 17.000, 356.165], ["M9", 17.000, 358.165], ["M9", 17.000, 360.165],
    ["M9", 17.000, 362.165], ["M9", 17.000, 364.165], ["M9", 17.000, 366.165], ["M9", 17.000, 368.165],
    ["M9", 12.000, 354.165], ["M9", 12.000, 356.165], ["M9", 12.000, 358.165], ["M9", 12.000, 360.165],
    ["M9", 12.000, 362.165], ["M9", 12.000, 364.165], ["M9", 12.000, 366.165], ["M9", 12.000, 368.165],
    ["M9", 7.000, 354.165], ["M9", 7.000, 356.165], ["M9", 7.000, 358.165], ["M9", 7.000, 360.165],
    ["M9", 7.000, 362.165], ["M9", 7.000, 364.165], ["M9", 7.000, 366.165], ["M9", 7.000, 368.165],
    ["M9", 67.000, 54.165], ["M9", 67.000, 56.165], ["M9", 67.000, 58.165], ["M9", 67.000, 60.165],
    ["M9", 67.000, 62.165], ["M9", 67.000, 64.165], ["M9", 67.000, 66.165], ["M9", 67.000, 68.165],
    ["M9", 62.000, 54.165], ["M9", 62.000, 56.165], ["M9", 62.000, 58.165], ["M9", 62.000, 60.165],
    ["M9", 62.000, 62.165], ["M9", 62.000, 64.165], ["M9", 62.000, 66.165], ["M9", 62.000, 68.165],
    ["M9", 57.000, 54.165], ["M9", 57.000, 56.165], ["M9", 57.000, 58.165], ["M9", 57.000, 60.165],
    ["M9", 57.000, 62.165], ["M9", 57.000, 64.165], ["M9", 57.000, 66.165], ["M9", 57.000, 68.165],
    ["M9", 67.000, 104.165], ["M9", 67.000, 106.165], ["M9", 67.000, 108.165], ["M9", 67.000, 110.165],
    ["M9", 67.000, 112.165], ["M9", 67.000, 114.165], ["M9", 67.000, 116.165], ["M9", 67.000, 118.165],
    ["M9", 62.000, 104.165], ["M9", 62.000, 106.165], ["M9", 62.000, 108.165], ["M9", 62.000, 110.165],
    ["M9", 62.000, 112.165], ["M9", 62.000, 114.165], ["M9", 62.000, 116.165], ["M9", 62.000, 118.165],
    ["M9", 57.000, 104.165], ["M9", 57.000, 106.165], ["M9", 57.000, 108.165], ["M9", 57.000, 110.165],
    ["M9", 57.000, 112.165], ["M9", 57.000, 114.165], ["M9", 57.000, 116.165], ["M9", 57.000, 118.165],
    ["M9", 67.000, 154.165], ["M9", 67.000, 156.165], ["M9", 67.000, 158.165], ["M9", 67.000, 160.165],
    ["M9", 67.000, 162.165], ["M9", 67.000, 164.165], ["M9", 67.000, 166.165], ["M9", 67.000, 168.165],
    ["M9", 62.000, 154.165], ["M9", 62.000, 156.165], ["M9", 62.000, 158.165], ["M9", 62.000, 160.165],
    ["M9", 62.000, 162.165], ["M9", 62.000, 164.165], ["M9", 62.000, 166.165], ["M9", 62.000, 168.165],
    ["M9", 57.000, 154.165], ["M9", 57.000, 156.165], ["M9", 57.000, 158.165], ["M9", 57.000, 160.165],
    ["M9", 57.000, 162.165], ["M9", 57.000, 164.165], ["M9", 57.000, 166.165], ["M9", 57.000, 168.165],
    ["M9", 67.000, 204.165], ["M9", 67.000, 206.165], ["M9", 67.000, 208.165], ["M9", 67.000, 210.165],
    ["M9", 67.000, 212.165], ["M9", 67.000, 214.165], ["M9", 67.000, 216.165], ["M9", 67.000, 218.165],
    ["M9", 62.000, 204.165], ["M9", 62.000, 206.165], ["M9", 62.000, 208.165], ["M9", 62.000, 210.165],
    ["M9", 62.000, 212.165], ["M9", 62.000, 214.165], ["M9", 62.000, 216.165], ["M9", 62.000, 218.165],
    ["M9", 57.000, 204.165], ["M9", 57.000, 206.165], ["M9", 57.000, 208.165], ["M9", 57.000, 210.165],
    ["M9", 57.000, 212.165], ["M9", 57.000, 214.165], ["M9", 57.000, 216.165], ["M9", 57.000, 218.165],
    ["M9", 67.000, 254.165], ["M9", 67.000, 256.165], ["M9", 67.000, 258.165], ["M9", 67.000, 260.165],
    ["M9", 67.000, 262.165], ["M9", 67.000, 264.165], ["M9", 67.000, 266.165], ["M9", 67.000, 268.165],
    ["M9", 62.000, 254.165], ["M9", 62.000, 256.165], ["M9", 62.000, 258.165], ["M9", 62.000, 260.165],
    ["M9", 62.000, 262.165], ["M9", 62.000, 264.165], ["M9", 62.000, 266.165], ["M9", 62.000, 268.165],
    ["M9", 57.000, 254.165], ["M9", 57.000, 256.165], ["M9", 57.000, 258.165], ["M9", 57.000, 260.165],
    ["M9", 57.000, 262.165], ["M9", 57.000, 264.165], ["M9", 57.000, 266.165], ["M9", 57.000, 268.165],
    ["M9", 67.000, 304.165], ["M9", 67.000, 306.165], ["M9", 67.000, 308.165], ["M9", 67.000, 310.165],
    ["M9", 67.000, 312.165], ["M9", 67.000, 314.165], ["M9", 67.000, 316.165], ["M9", 67.000, 318.165],
    ["M9", 62.000, 304.165], ["M9", 62.000, 306.165], ["M9", 62.000, 308.165], ["M9", 62.000, 310.165],
    ["M9", 62.000, 312.165], ["M9", 62.000, 314.165], ["M9", 62.000, 316.165], ["M9", 62.000, 318.165],
    ["M9", 57.000, 304.165], ["M9", 57.000, 306.165], ["M9", 57.000, 308.165], ["M9", 57.000, 310.165],
    ["M9", 57.000, 312.165], ["M9", 57.000, 314.165], ["M9", 57.000, 316.165], ["M9", 57.000, 318.165],
    ["M9", 67.000, 354.165], ["M9", 67.000, 356.165], ["M9", 67.000, 358.165], ["M9", 67.000, 360.165],
    ["M9", 67.000, 362.165], ["M9", 67.000, 364.165], ["M9", 67.000, 366.165], ["M9", 67.000, 368.165],
    ["M9", 62.000, 354.165], ["M9", 62.000, 356.165], ["M9", 62.000, 358.165], ["M9", 62.000, 360.165],
    ["M9", 62.000, 362.165], ["M9", 62.000, 364.165], ["M9", 62.000, 366.165], ["M9", 62.000, 368.165],
    ["M9", 57.000, 354.165], ["M9", 57.000, 356.165], ["M9", 57.000, 358.165], ["M9", 57.000, 360.165],
    ["M9", 57.000, 362.165], ["M9", 57.000, 364.165], ["M9", 57.000, 366.165], ["M9", 57.000, 368.165],
    ["M9", 117.000, 54.165], ["M9", 117.000, 56.165], ["M9", 117.000, 58.165], ["M9", 117.000, 60.165],
    ["M9", 117.000, 62.165], ["M9", 117.000, 64.165], ["M9", 117.000, 66.165], ["M9", 117.000, 68.165],
    ["M9", 112.000, 54.165], ["M9", 112.000, 56.165], ["M9", 112.000, 58.165], ["M9", 112.000, 60.165],
    ["M9", 112.000, 62.165], ["M9", 112.000, 64.165], ["M9", 112.000, 66.165], ["M9", 112.000, 68.165],
    ["M9", 107.000, 54.165], ["M9", 107.000, 56.165], ["M9", 107.000, 58.165], ["M9", 107.000, 60.165],
    ["M9", 107.000, 62.165], ["M9", 107.000, 64.165], ["M9", 107.000, 66.165], ["M9", 107.000, 68.165],
    ["M9", 117.000, 104.165], ["M9", 117.000, 106.165], ["M9", 117.000, 108.165], ["M9", 117.000, 110.165],
    ["M9", 117.000, 112.165], ["M9", 117.000, 114.165], ["M9", 117.000, 116.165], ["M9", 117.000, 118.165],
    ["M9", 112.000, 104.165], ["M9", 112.000, 106.165], ["M9", 112.000, 108.165], ["M9", 112.000, 110.165],
    ["M9", 112.000, 112.165], ["M9", 112.000, 114.165], ["M9", 112.000, 116.165], ["M9", 112.000, 118.165],
    ["M9", 107.000, 104.165], ["M9", 107.000, 106.165], ["M9", 107.000, 108.165], ["M9", 107.000, 110.165],
    ["M9", 107.000, 112.165], ["M9", 107.000, 114.165], ["M9", 107.000, 116.165], ["M9", 107.000, 118.165],
    ["M9", 117.000, 154.165], ["M9", 117.000, 156.165], ["M9", 117.000, 158.165], ["M9", 117.000, 160.165],
    ["M9", 117.000, 162.165], ["M9", 117.000, 164.165], ["M9", 117.000, 166.165], ["M9", 117.000, 168.165],
    ["M9", 112.000, 154.165], ["M9", 112.000, 156.165], ["M9", 112.000, 158.165], ["M9", 112.000, 160.165],
    ["M9", 112.000, 162.165], ["M9", 112.000, 164.165], ["M9", 112.000, 166.165], ["M9", 112.000, 168.165],
    ["M9", 107.000, 154.165], ["M9", 107.000, 156.165], ["M9", 107.000, 158.165], ["M9", 107.000, 160.165],
    ["M9", 107.000, 162.165], ["M9", 107.000, 164.165], ["M9", 107.000, 166.165], ["M9", 107.000, 168.165],
    ["M9", 117.000, 204.165], ["M9", 117.000, 206.165], ["M9", 117.000, 208.165], ["M9", 117.000, 210.165],
    ["M9", 117.000, 212.165], ["M9", 117.000, 214.165], ["M9", 117.000, 216.165], ["M9", 117.000, 218.165],
    ["M9", 112.000, 204.165], ["M9", 112.000, 206.165], ["M9", 112.000, 208.165], ["M9", 112.000, 210.165],
    ["M9", 112.000, 212.165], ["M9", 112.000, 214.165], ["M9", 112.000, 216.165], ["M9", 112.000, 218.165],
    ["M9", 107.000, 204.165], ["M9", 107.000, 206.165], ["M9", 107.000, 208.165], ["M9", 107.000, 210.165],
    ["M9", 107.000, 212.165], ["M9", 107.000, 214.165], ["M9", 107.000, 216.165], ["M9", 107.000, 218.165],
    ["M9", 117.000, 254.165], ["M9", 117.000, 256.165], ["M9", 117.000, 258.165], ["M9", 117.000, 260.165],
    ["M9", 117.000, 262.165], ["M9", 117.000, 264.165], ["M9", 117.000, 266.165], ["M9", 117.000, 268.165],
    ["M9", 112.000, 254.165], ["M9", 112.000, 256.165], ["M9", 112.000, 258.165], ["M9", 112.000, 260.165],
    ["M9", 112.000, 262.165], ["M9", 112.000, 264.165], ["M9", 112.000, 266.165], ["M9", 112.000, 268.165],
    ["M9", 107.000, 254.165], ["M9", 107.000, 256.165], ["M9", 107.000, 258.165], ["M9", 107.000, 260.165],
    ["M9", 107.000, 262.165], ["M9", 107.000, 264.165], ["M9", 107.000, 266.165], ["M9", 107.000, 268.165],
    ["M9", 117.000, 304.165], ["M9", 117.000, 306.165], ["M9", 117.000, 308.165], ["M9", 117.000, 310.165],
    ["M9", 117.000, 312.165], ["M9", 117.000, 314.165], ["M9", 117.000, 316.165], ["M9", 117.000, 318.165],
    ["M9", 112.000, 304.165], ["M9", 112.000, 306.165], ["M9", 112.000, 308.165], ["M9", 112.000, 310.165],
    ["M9", 112.000, 312.165], ["M9", 112.000, 314.165], ["M9", 112.000, 316.165], ["M9", 112.000, 318.165],
    ["M9", 107.000, 304.165], ["M9", 107.000, 306.165], ["M9", 107.000, 308.165], ["M9", 107.000, 310.165],
    ["M9", 107.000, 312.165], ["M9", 107.000, 314.165], ["M9", 107.000, 316.165], ["M9", 107.000, 318.165],
    ["M9", 117.000, 354.165], ["M9", 117.000, 356.165], ["M9", 117.000, 358.165], ["M9", 117.000, 360.165],
    ["M9", 117.000, 362.165], ["M9", 117.000, 364.165], ["M9", 117.000, 366.165], ["M9", 117.000, 368.165],
    ["M9", 112.000, 354.165], ["M9", 112.000, 356.165], ["M9", 112.000, 358.165], ["M9", 112.000, 360.165],
    ["M9", 112.000, 362.165], ["M9", 112.000, 364.165], ["M9", 112.000, 366.165], ["M9", 112.000, 368.165],
    ["M9", 107.000, 354.165], ["M9", 107.000, 356.165], ["M9", 107.000, 358.165], ["M9", 107.000, 360.165],
    ["M9", 107.000, 362.165], ["M9", 107.000, 364.165], ["M9", 107.000, 366.165], ["M9", 107.000, 368.165],
    ["M9", 167.000, 54.165], ["M9", 167.000, 56.165], ["M9", 167.000, 58.165], ["M9", 167.000, 60.165],
    ["M9", 167.000, 62.165], ["M9", 167.000, 64.165], ["M9", 167.000, 66.165], ["M9", 167.000, 68.165],
    ["M9", 162.000, 54.165], ["M9", 162.000, 56.165], ["M9", 162.000, 58.165], ["M9", 162.000, 60.165],
    ["M9", 162.000, 62.165], ["M9", 162.000, 64.165], ["M9", 162.000, 66.165], ["M9", 162.000, 68.165],
    ["M9", 157.000, 54.165], ["M9", 157.000, 56.165], ["M9", 157.000, 58.165], ["M9", 157.000, 60.165],
    ["M9", 157.000, 62.165], ["M9", 157.000, 64.165], ["M9", 157.000, 66.165], ["M9", 157.000, 68.165],
    ["M9", 167.000, 104.165], ["M9", 167.000, 106.165], ["M9", 167.000, 108.165], ["M9", 167.000, 110.165],
    ["M9", 167.000, 112.165], ["M9", 167.000, 114.165], ["M9", 167.000, 116.165], ["M9", 167.000, 118.165],
    ["M9", 162.000, 104.165], ["M9", 162.000, 106.165], ["M9", 162.000, 108.165], ["M9", 162.000, 110.165],
    ["M9", 162.000, 112.165], ["M9", 162.000, 114.165], ["M9", 162.000, 116.165], ["M9", 162.000, 118.165],
    ["M9", 157.000, 104.165], ["M9", 157.000, 106.165], ["M9", 157.000, 108.165], ["M9", 157.000, 110.165],
    ["M9", 157.000, 112.165], ["M9", 157.000, 114.165], ["M9", 157.000, 116.165], ["M9", 157.000, 118.165],
    ["M9", 167.000, 154.165], ["M9", 167.000, 156.165], ["M9", 167.000, 158.165], ["M9", 167.000, 160.165],
    ["M9", 167.000, 162.165], ["M9", 167.000, 164.165], ["M9", 167.000, 166.165], ["M9", 167.000, 168.165],
    ["M9", 162.000, 154.165], ["M9", 162.000, 156.165], ["M9", 162.000, 158.165], ["M9", 162.000, 160.165],
    ["M9", 162.000, 162.165], ["M9", 162.000, 164.165], ["M9", 162.000, 166.165], ["M9", 162.000, 168.165],
    ["M9", 157.000, 154.165], ["M9", 157.000, 156.165], ["M9", 157.000, 158.165], ["M9", 157.000, 160.165],
    ["M9", 157.000, 162.165], ["M9", 157.000, 164.165], ["M9", 157.000, 166.165], ["M9", 157.000, 168.165],
    ["M9", 167.000, 204.165], ["M9", 167.000, 206.165], ["M9", 167.000, 208.165], ["M9", 167.000, 210.165],
    ["M9", 167.000, 212.165], ["M9", 167.000, 214.165], ["M9", 167.000, 216.165], ["M9", 167.000, 218.165],
    ["M9", 162.000, 204.165], ["M9", 162.000, 206.165], ["M9", 162.000, 208.165], ["M9", 162.000, 210.165],
    ["M9", 162.000, 212.165], ["M9", 162.000, 214.165], ["M9", 162.000, 216.165], ["M9", 162.000, 218.165],
    ["M9", 157.000, 204.165], ["M9", 157.000, 206.165], ["M9", 157.000, 208.165], ["M9", 157.000, 210.165],
    ["M9", 157.000, 212.165], ["M9", 157.000, 214.165], ["M9", 157.000, 216.165], ["M9", 157.000, 218.165],
    ["M9", 167.000, 254.165], ["M9", 167.000, 256.165], ["M9", 167.000, 258.165], ["M9", 167.000, 260.165],
    ["M9", 167.000, 262.165], ["M9", 167.000, 264.165], ["M9", 167.000, 266.165], ["M9", 167.000, 268.165],
    ["M9", 162.000, 254.165], ["M9", 162.000, 256.165], ["M9", 162.000, 258.165], ["M9", 162.000, 260.165],
    ["M9", 162.000, 262.165], ["M9", 162.000, 264.165], ["M9", 162.000, 266.165], ["M9", 162.000, 268.165],
    ["M9", 157.000, 254.165], ["M9", 157.000, 256.165], ["M9", 157.000, 258.165], ["M9", 157.000, 260.165],
    ["M9", 157.000, 262.165], ["M9", 157.000, 264.165], ["M9", 157.000, 266.165], ["M9", 157.000, 268.165],
    ["M9", 167.000, 304.165], ["M9", 167.000, 306.165], ["M9", 167.000, 308.165], ["M9", 167.000, 310.165],
    ["M9", 167.000, 312.165], ["M9", 167.000, 314.165], ["M9", 167.000, 316.165], ["M9", 167.000, 318.165],
    ["M9", 162.000, 304.165], ["M9", 162.000, 306.165], ["M9", 162.000, 308.165], ["M9", 162.000, 310.165],
    ["M9", 162.000, 312.165], ["M9", 162.000, 314.165], ["M9", 162.000, 316.165], ["M9", 162.000, 318.165],
    ["M9", 157.000, 304.165], ["M9", 157.000, 306.165], ["M9", 157.000, 308.165], ["M9", 157.000, 310.165],
    ["M9", 157.000, 312.165], ["M9", 157.000, 314.165], ["M9", 157.000, 316.165], ["M9", 157.000, 318.165],
    ["M9", 167.000, 354.165], ["M9", 167.000, 356.165], ["M9", 167.000, 358.165], ["M9", 167.000, 360.165],
    ["M9", 167.000, 362.165], ["M9", 167.000, 364.165], ["M9", 167.000, 366.165], ["M9", 167.000, 368.165],
    ["M9", 162.000, 354.165], ["M9", 162.000, 356.165], ["M9", 162.000, 358.165], ["M9", 162.000, 360.165],
    ["M9", 162.000, 362.165], ["M9", 162.000, 364.165], ["M9", 162.000, 366.165], ["M9", 162.000, 368.165],
    ["M9", 157.000, 354.165], ["M9", 157.000, 356.165], ["M9", 157.000, 358.165], ["M9", 157.000, 360.165],
    ["M9", 157.000, 362.165], ["M9", 157.000, 364.165], ["M9", 157.000, 366.165], ["M9", 157.000, 368.165],
]
