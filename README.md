# ILFRACOMBE-EDP

ILFRACOMBE-EDP is the token-dispatch slice of a mixture-of-experts
accelerator, built in ASAP7 for 1.125 GHz (888.9 ps) at the SS corner. It
takes a batch of up to 4,096 router keys, sorts them by expert and priority,
keeps at most CAPACITY keys for each of 64 experts, and copies each kept
token's 2,048-bit activation shard into the expert buffer at one 512-bit beat
per cycle. Four hardened sorting tiles (`edp_tile`, three SRAMs each) sit in
mirrored pairs around a flat spine in the top `edp_slice`.

![The slice as built in run top-route-23: the four tiles, the spine's cells shaded by density, and the clock trunk and H-tree in red with their buffers in yellow](runs/edp_slice_clock.png)

The design is built from the RTL freeze of commit 56be214 and signed off as
far as the sign-off command can serve it. The tile partition `edp_tile`
gives SIGNOFF PASS on its own, with `--release` too (runs tile-route-7,
tile-signoff-13 and tile-signoff-14). The top `edp_slice` (run
top-route-23) gives SIGNOFF OPEN with 29 checks passing and only IR drop
open (run top-signoff-16). That check draws each tile's current at the
middle of its supply pins, so it stands as a `tool:` row in
`signoff/pending`, the project's flat drop check stands in for it, and the
top fails `signoff run --release` on it alone (run top-signoff-14, on the
bench before its case f). Every project check passes on this build. `make
views` builds the hand-off views for chip integration, and the integration
notes in `doc/integration.rst` give what the views do not say.

## Release 1.0

Release 1.0 is commit 4d44fd5. It rests on run release-1, a whole
`make signoff` of commit 8c678cc from a clean checkout, and on run views-1,
`make views` of commit 7b9fb40 over the same build folder. The commits
between them and the release change documents, run records and the view
scripts only, and no stage's inputs, so make rebuilds nothing for them.

| Level | Sign-off command | `signoff run --release` | Open |
|---|---|---|---|
| `edp_tile` | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks | nothing |
| `edp_slice` | SIGNOFF OPEN, 28 checks pass, open `ir` | SIGNOFF FAIL, 29 checks pass, fails `ir` (release bars allow nothing open) | `ir`, a `tool:` row |

The one open item stays in `signoff/pending`. The command's IR check draws
each tile's whole current where the tile meets the top's grid nearest its
middle, and reads 3.05% of VDD and 3.59% of VSS against the top's 2% share.
Drawn along the tile's pins by the tile's own power map, the same grid
drops 1.53% and 1.96% at the top and 1.99% and 2.48% flat, against 3%
(`scripts/flat_ir.tcl`). Every project check passes. The SRAM's timing and
power rest on its abstract typical view.

`make views` builds the hand-off into `build/views`, with a README that
names every file and the run that made it.

| View | Tile, in `build/views/edp_tile` | Slice, in `build/views/edp_slice` |
|---|---|---|
| GDS | `edp_tile.gds` | `edp_slice.gds`, the tiles merged in |
| LEF abstract | `edp_tile.lef` | `edp_slice.lef` |
| Liberty, SS, TT and FF | `edp_tile_{slow,typical,fast}.lib` | `edp_slice_{slow,typical,fast}.lib` |
| Verilog netlist | `edp_tile.v` | `edp_slice.v` |
| SPEF, sign-off extraction | `edp_tile_{slow,typical,fast}.spef` | `edp_slice_{slow,typical,fast}.spef` |
| SDC, resolved, per mode and corner | `edp_tile_{func,shift}_{slow,typical,fast}.sdc`, the tile's port budgets | `edp_slice_{func,shift}_{slow,typical,fast}.sdc` |
| Flat timing reports | `build/views/flat_timing`, by path class, mode and corner, with the worst paths | |

The integration notes (`doc/integration.rst`) give the clock phase at each
port group per corner, the pins, the power pads, the H-tree, the scan chains,
the ring, the resets and what is not signed off.

## Changes since release 1.0

Release 1.0 rests on the RTL freeze of commit 36b586c. The present freeze
changes the tile's drain and expert blocks and the spine's stream queues,
so that runs of dropped keys cost the expert buffer no write, and keeps
STATUS and TILE_STATUS at their reset values and samples around either
reset (design review DR-32 to DR-36, runs freeze-2 and freeze-3). Both
levels were laid out again from synthesis on it.

| Figure | Release 1.0 (release-1) | Now | Run |
|---|---|---|---|
| Write rate, dropped-key runs meeting | 902.2 to 996.5 per 1,000 cycles | 1,000.0 in every case | freeze-3, dropped_runs |
| STATUS during a clk reset, after a ring reset | stale sample or 0x0000 | 0x0004, and the clk domain's sample | freeze-2, status_reset |
| Tile cells after synthesis | 21,883 | 24,203 | tile-route-7 |
| Tile utilization, routed | 56.7% | 57.4% | tile-route-7 |
| Tile setup and hold, sign-off | +1.5 ps, +2.3 ps | +45.8 ps, +12.2 ps | tile-signoff-13 |
| Tile hold buffers | 7.90%, 4,091 | 2.85%, 1,513 | tile-route-7 |
| Slice cells after synthesis | 26,162 | 26,341 | top-route-23 |
| Top setup and hold, sign-off | +65.4 ps, +5.8 ps | +21.1 ps, +8.2 ps | top-signoff-16 |
| Flat hold at FF, func and shift | +2.3 ps | +8.2 ps in both | flat-timing-11 |
| Static drop, flat check, VDD and VSS | 1.99%, 2.48% | 1.86%, 2.36% | top-route-23 |
| Skew over every flop, clk | 79.8 ps | 46.9 ps | flat-timing-11 |

## RTL freeze

The RTL is frozen at commit 56be214, the last commit that changed `rtl/`.
It replaces the freeze at commit 6c657e6 and mends the tile drain's jump,
which could pass unread rows of a later batch, and the drain's ranks, which
came out too low after a jump (design review DR-35 and DR-36). The drain parts of the bench
run dropped_runs fail on the old freeze and pass on the new one (run
freeze-3). The design was laid out again from synthesis, so no ECO script
or metal change belongs to it. A later RTL change needs a reason from a
report, a review or a failing test, named in its commit.

## Status

Each row names the run behind its figure. The tile's rows come from run
tile-route-7 and its sign-off tile-signoff-13, the slice's from run
top-route-23 and its sign-off top-signoff-16, all on the RTL freeze of
commit 56be214. All timing has scan flops, 5% derates and 27 ps of setup
uncertainty, with the clock trees propagated.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Bench, both levels | every run passes | 12 of 12 runs pass at each level, at RTL and gate level | tile-signoff-13, top-signoff-16 |
| Row beats per 1,000 cycles | at least 1,000 | 1,000, and 1,000.0 in every dropped_runs case | freeze-3, workload and dropped_runs runs |
| Sort cycles, 4,096 keys | at most 2,304 at W = 4 | 1,946 | tile-signoff-13, sort_time run |
| Mutants caught, slice | 85% and 70% of control | 96.7% and 90% | top-signoff-16 |
| Mutants caught, tile | 85% and 70% of control | 96.7% and 95% | tile-signoff-13 |
| Line and branch coverage, slice | 90% each | 100% and 99.8% | top-signoff-16 |
| Line and branch coverage, tile | 90% each | 100% and 100% | tile-signoff-13 |
| Tile cells | about 22,000 planned | 24,203 after synthesis | tile-route-7 |
| Spine cells | about 15,000 planned, 30,000 ceiling | 26,341 after synthesis | top-route-23 |
| Tile sign-off command | SIGNOFF PASS | SIGNOFF PASS, 28 checks, and 29 with `--release` | tile-signoff-13, tile-signoff-14 |
| Tile setup and hold, sign-off extraction | 0 ps or better | +45.8 ps at SS, +12.2 ps hold at FF | tile-signoff-13 |
| Tile static IR drop, sign-off | 1% | 0.20% VDD, 0.22% VSS | tile-signoff-13 |
| Tile static drop at default activity | 1% | 0.44% VDD, 0.49% VSS | tile-route-7, `scripts/flat_ir.tcl` |
| Tile power, workload | none set | 23.1 mW (estimate, the SRAMs from their abstract) | tile-signoff-13 |
| Tile utilization | 53%, within 5 points | 54.3% placed, 57.4% routed | tile-route-7, `scripts/check_floorplan.tcl` |
| Tile clock arrival at SS | 250 ps target | 211.0 ps mean over its registers, spread 35.8 ps | tile-route-7, `scripts/tile_clock.tcl` |
| Channel between tiles | at most 10 um | 8.31 um | top-route-23, `scripts/check_floorplan.tcl` |
| SLVT share, tile and top | at most 35% | 0.38% of tile cells, 6.80% of top cell area | tile-route-7, top-route-23, `scripts/check_cells.tcl` |
| Hold buffers, tile | under 8% of cell area | 2.85%, 1,513 buffers | tile-route-7, `scripts/check_cells.tcl` |
| Hold buffers, top | under 8% of cell area | 6.33%, 5,232 buffers | top-route-23, `scripts/check_cells.tcl` |
| Top detailed-route violations | 0 | 0 after the route, 0 after the timing ECO's route; the hold ECO moves no wire | top-route-23 |
| Top sign-off command | SIGNOFF PASS | SIGNOFF OPEN, 29 checks pass, open `ir` (`tool:`); `--release` fails on it | top-signoff-16, top-signoff-14 |
| Top setup and hold, sign-off extraction | 0 ps or better | +21.1 ps setup, +8.2 ps hold at FF | top-signoff-16 |
| Top slew | 0.32 ns | 0 pins over, worst 0.267 ns at SS | top-signoff-16 |
| Top static IR drop, sign-off | 2% | 3.25% VDD, 3.87% VSS (`tool:` row) | top-signoff-16 |
| Top static drop, feed pads to tile pins | 2% | 1.42% VDD, 1.87% VSS | top-route-23, `scripts/flat_ir.tcl` |
| Static IR drop, flat | 3% | 1.86% VDD, 2.36% VSS | top-route-23, `scripts/flat_ir.tcl` |
| Flat setup at SS, func | 0 ps or better | +21.4 ps | flat-timing-11 |
| Flat hold at FF, func and shift | 0 ps or better | +8.2 ps in both | flat-timing-11 |
| Tap arrival spread | 20 ps | 0.1 ps at SS | flat-timing-11 |
| Insertion delay, clk pin to any flop | 595 ps | 447.5 ps at SS, 476.8 ps late | flat-timing-11 |
| Skew over both levels, clk | 100 ps | 46.9 ps | flat-timing-11 |
| Skew over both levels, ring_clk | 100 ps | 42.0 ps, insertion 270.0 ps | flat-timing-11 |
| Scan shift, routed netlists | every chain flushes | 5 of 5 tile chains, 9 of 9 top chains | tile-route-7, top-route-23, `scripts/scan_shift.sh` |
| Four-state reset check | no control output unknown | passes | top-route-23, `scripts/reset_xcheck.sh` |
| Hand-off views, loaded as an integrator would | equal to sign-off | within 0.04 ps in every mode and corner, pins and outlines equal | views-3, `scripts/load_views.sh` |

Every open item of the sign-off command and of the project's own checks
stands in `signoff/pending` with its figure. Run records and the table of
runs are in `runs/`. What ran on this build was each stage of `make tile`
and `make top`, the sign-off command at each level with and without
`--release`, every script in the table below, and `make views`. A whole
`make signoff` from a clean checkout has not run on this RTL freeze.

## Known weaknesses

- The sign-off command's IR check draws each tile's power at the middle of
  its supply pins, so the top's share reads 3.25% VDD, 3.87% VSS against 2%
  (run top-signoff-16). The project's flat check, which draws the tile's
  current along its pins by the tile's own power map, reads 1.42% VDD,
  1.87% VSS. This stands as a `tool:` row in `signoff/pending`, and the top
  fails `signoff run --release` on it.
- The tile routes at 57.4% of its core, 0.6 points inside the floorplan
  check's 5-point band around 53%. The expert blocks take 1,649 cells, and
  the tile keeps its planned outline so that the top's floorplan stands.
- The mutant runs pass their bars but leave survivors that no test from
  the ports can see (runs freeze-2 and top-route-23 give each argument).
  `full_a` stuck at 0 in the tile's run fetch only lets it read a few rows
  sooner, as the specification's tile section argues. A status crossing's
  `flag_seen` stuck at either value changes nothing in simulation, where
  the flag and the toggle cross together. Block 40's clear in the expert
  blocks decoded wrongly costs one stop of about 8 cycles. The tile's ring
  node losing the reset of `served_valid` changes no output in normal
  operation. Case f of run dropped_runs is the only layout that drains a
  tile from SRAM A, and it does so for tile 2 in one batch.
- The write-rate bound over every batch that keeps at least 576 keys rests
  on the specification's derivation and on the bench's layouts, not on a
  proof over all inputs.
- In test mode the reset synchronisers pass `ring_rst_n` straight through,
  and a frame inside the ring then leaves after a ring reset of one edge.
  The interface gives the ring's reset rules for normal operation only.
- Flat timing uses the flow's extraction, which leaves out via resistance.
- The timing views give one clock-to-output arc for each output. The fast
  view holds the earliest arrival, for hold, and the slow and typical views
  the latest, for setup, so fast-corner setup through a view reads a little
  early. The five reset-gated outputs of the slice keep a combinational arc
  from the reset with its latest delay only.
- The timing ECO routes the whole die again after any repair, which costs
  about 25 minutes at the top and took 53 ps of setup on the flow's estimate
  in run top-route-23. It times the nets that its hold repair changes with
  no wire, which costs about 250 more hold buffers than a placement
  estimate. A hold ECO by threshold swaps follows it and moves no wire.
- The `ring_clk` taps spread 33.4 ps over the four tiles (run
  flat-timing-11). No limit is set for them, and the flat timing script
  reports the figure only.
- The tile's flat drop rests on the STA's default activity, 41.3 mW a tile,
  not on a workload.
- The north and south pins stand in a 59 um span over the spine, 1,041 of
  them on the north edge, so the neighbours must bring those buses in from
  directly north and south through a channel (design review DR-24 to
  DR-28).
- The spine's rows and the core stop a row short of the north and south
  edges, which keeps every shape inside the outline at the cost of one spine
  row (design review DR-27). The outline checks compare each shape with the
  die's rectangle only and apply no spacing rule across the edge, so a
  neighbour must still keep the kit's spacing from the pins and from the M6
  and M8 straps that end on the east and west edges.
- The handshake outputs fall through gating logic as soon as `rst_n` falls,
  not on a clock edge (DR-31).
- The top's scan flush runs two-state, in Verilator. Icarus gave no verdict
  within 12 minutes at the top.
- The SRAM model is an abstract with a typical view only, so every path
  through it and its power are estimates.

## Test command

    make ci

`.ci/run` installs the Debian packages that it uses and runs this command.
It runs the sign-off command's lock, design, bench, coverage and mutant
checks on both levels, the reference model's self-test, the four-state
reset check, the tile flow through placement with its early sign-off and
the floorplan check (which must also fail on a turned SRAM and on each kind
of shape planted past the die's edge), and the top's synthesis with its
early sign-off. On commit 4a70fd6 it passed in 9 minutes in a fresh clone
with an empty home folder, while the tile's sign-off shared the machine.

## Building

| Command | Result |
|---|---|
| `make tile` | Tile synthesis to GDS, its netlist, and its LEF and per-corner Liberty views |
| `make top` | Top synthesis, floorplan, scan, H-tree and clock trees, routing, timing ECO and GDS |
| `make signoff` | Both levels to GDS, then `scripts/signoff.sh`: the sign-off command at each level, whose record check compares the main figures with `runs/signoff.csv`, and the project's own checks, then the hand-off views |
| `make record` | Both levels to GDS, then the sign-off command at each level with `--record`, which rewrites `runs/signoff.csv`. Run it only after a change that moves the figures, and commit the file |
| `make views` | The hand-off views in `build/views`, after `make signoff` |
| `make images` | Layout pictures of both levels, and the top's clock trunk and H-tree |
| `make early` | Early sign-off of both levels |
| `make tile-trials` | Trial synthesis of the tile at both merge widths |

Every result is rebuilt from the committed files into `build/`. A stage runs
again when the content of its inputs changes, so a fresh checkout over an
old build folder rebuilds only what changed. The thread count is pinned at
8, so that runs repeat exactly.

The project's own checks cover what the sign-off command does not measure.

| Script | Checks |
|---|---|
| `scripts/check_floorplan.tcl` | Die, utilization, channel, macro places, keep-outs, pin sides, scan flops and gates, and every shape of the database inside the die |
| `scripts/check_outline.py` | Every shape of a level's GDS inside the die, the tiles' layouts included, with a planted shape that must fail |
| `scripts/check_targets.sh` | SLVT share, hold-buffer area, the tile's clock spread and insertion (`scripts/tile_clock.tcl`) and flat static IR drop, each with its planted faults |
| `scripts/flat_timing.sh` | Flat timing of both levels by path class in func and shift at SS and FF, with insertion, skew of both clocks and tap spread |
| `scripts/scan_shift.sh` | A flush through every scan chain of a routed netlist |
| `scripts/reset_xcheck.sh` | The four-state reset simulation |
| `scripts/port_reference.tcl` | The top's port reference per clock, mode and corner, which flat timing takes |
| `scripts/load_views.sh` | Loads the hand-off views as an integrator would and compares them with sign-off, LEF and GDS with the database |
| `scripts/hold_paths.tcl` | Sorts a level's hold buffers by the pins they serve (a report) |

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and OpenROAD, OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`),
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, GNU
make and Tcl. No package named in the requirements was missing.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | The design, its floorplan, clocking and power, with the main sizes derived |
| `doc/interface.rst` | Ports, registers, ring frames, resets and the outcome where requests meet |
| `doc/integration.rst` | Notes for chip integration |
| `doc/design_review.rst` | The review findings, their fixes and the tests that cover them |
| `doc/verification.rst` | The bench's runs and what each checks |
| `runs/` | The table of runs and a record of each run that decided something |
