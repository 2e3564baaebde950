# Sign-off of the slice
include = "signoff/edp_slice.limits.toml"
design = "designs/edp_slice.json"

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
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*", "scan_ring_out"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains after placement"

# The four-state reset check must fail on an emitter that loses its reset.
[[fault]]
patch = "tests/faults/counts_without_reset.patch"
command = "scripts/reset_xcheck.sh"
says = "XCHECK FAIL"
