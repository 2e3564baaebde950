# ILFRACOMBE-EDP

ILFRACOMBE-EDP is the token-dispatch slice of a mixture-of-experts
accelerator, built in ASAP7 for 1.125 GHz (888.9 ps) at the SS corner. It
takes a batch of up to 4,096 router keys, sorts them by expert and priority,
keeps at most CAPACITY keys for each of 64 experts, and copies each kept
token's 2,048-bit activation shard into the expert buffer at one 512-bit beat
per cycle. Four hardened sorting tiles (`edp_tile`, three SRAMs each) sit in
mirrored pairs around a flat spine in the top `edp_slice`.

![The slice as built in run top-route-21: the four tiles, the spine's cells shaded by density, and the clock trunk and H-tree in red with their buffers in yellow](runs/edp_slice_clock.png)

The design is built and signed off as far as the sign-off command can
serve it. Release 1.0 rests on run release-1, a whole `make signoff` of
commit 8c678cc from a clean checkout (3 hours 18 minutes). The tile
partition `edp_tile` gives SIGNOFF PASS on its own, with `--release` too.
The top `edp_slice` gives SIGNOFF OPEN, with 28 checks passing and only IR
drop open. That check draws each tile's current at the middle of its supply
pins, so it stands as a `tool:` row in `signoff/pending`, and the project's
flat drop check stands in for it (1.99% of VDD and 2.48% of VSS flat,
against 3%). Every project check passes, flat timing over both levels
included. `make views` builds the hand-off views for chip integration, and
the integration notes in `doc/integration.rst` give what the views do not
say.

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

## Toward release 1.1

Release 1.1 is not released yet. It takes the tile's planned clock tree,
every shape inside the outline at both levels, a record check that make
signoff judges, and timing views that give the next level up the earliest
clock-to-output arrival for hold. Its candidate, run candidate-1, built
commit b44dc17 whole from a clean checkout and repeated the tile of run
tile-route-3 exactly. The tile gives SIGNOFF PASS with 29 checks, the lock
and record checks included, and with `--release` too.

On that candidate flat hold at FF missed by 2.0 ps on four tile-to-spine
paths (run flat-timing-8), while the slice alone read them at +12.1 ps.
The tile's timing views kept only the latest arrival at each output and
counted the output load twice. Commit 0415ff4 and the two after it write
the fast view with the earliest arrival, take the load off first, and let
every top stage depend on the views. On them the slice was rebuilt from
placement (run top-route-21, commit a783a88 over the candidate's tile).
Flat timing then passes every class in func and shift at SS and FF (run
flat-timing-9), and the slice's sign-off gives SIGNOFF OPEN with 29 checks
passing and only its `tool:` IR row open (run top-signoff-11). The whole
`make signoff` from a clean checkout remains. The slice's `--release` run
fails only on that IR row, as in release 1.0, and its record check passes
against the committed figures. Two of the slice's four other DRC draws
pass and two had not finished (run drc-seeds-3). The tile's four pass (run
drc-seeds-2).

| Figure | Release 1.0 (release-1) | Toward 1.1 | Run |
|---|---|---|---|
| Tile sign-off command | SIGNOFF PASS, 28 checks, lock not applicable | SIGNOFF PASS, 29 checks, lock and record included, and with `--release` | candidate-1 |
| Tile register arrival spread at SS | 143.5 ps, late arrival (tile-route-1) | 23.5 ps, midway | tile-route-3 |
| Tile insertion, mean over the flops | 194.6 ps at the port registers | 205.6 ps | tile-route-3 |
| Tile setup at SS, sign-off extraction | +1.5 ps | +28.6 ps | candidate-1 |
| Tile hold at FF, sign-off extraction | +2.3 ps | +9.8 ps | candidate-1 |
| Tile hold buffers | 7.90%, 4,091 | 6.94%, 3,597 (6% aimed at, missed) | tile-route-3 |
| Tile utilization, routed | 56.7% | 56.8% | tile-route-3 |
| Shapes past the outline | up to 23 nm, both levels' north and south edges | none, final databases and GDS | candidate-1, top-route-21 |
| Top sign-off command | SIGNOFF OPEN, open `ir` (`tool:`) | SIGNOFF OPEN, 29 checks pass, open `ir` (`tool:`) | top-signoff-11 |
| Top setup at SS, sign-off extraction | +65.4 ps | +63.8 ps | top-signoff-11 |
| Top hold at FF, sign-off extraction | +5.8 ps | +4.2 ps | top-signoff-11 |
| Top hold buffers | 6.43%, 5,302 | 6.74%, 5,554 | top-route-21 |
| Top static drop, flat check | 1.53% VDD, 1.96% VSS | 1.46% VDD, 1.90% VSS | top-route-21 |
| Flat setup at SS, func | +5.5 ps | +28.6 ps | flat-timing-9 |
| Flat hold at FF, func and shift | +2.3 ps | +5.5 ps | flat-timing-9 |
| Skew over every flop, clk | 79.8 ps | 49.7 ps | flat-timing-9 |
| Timer's report_clock_skew | 198.5 ps, pair not named | 213.1 ps, a flop to a clock gate's pin, whose own skew is 154.7 ps | flat-timing-9 |

## RTL freeze

The RTL is frozen at commit 6c657e6, the last commit that changed `rtl/`.
It replaces the freeze at commit 36b586c, on which release 1.0 and the
candidates toward 1.1 were built. The new freeze lets a tile jump over
blocks of rows that hold only an expert it leaves out, lets the spine drop
a full expert's keys from all four tile streams at once, and keeps STATUS
and TILE_STATUS at their reset values through a clk reset and at their
sample through a ring reset (run freeze-2, design review DR-32 to DR-34).
The bench runs dropped_runs and status_reset fail on the old freeze and
pass on the new one. The design was laid out again from synthesis, so no
ECO script or metal change belongs to it. A later RTL change needs a reason
from a report, a review or a failing test, named in its commit.

## Status

Each row names the run behind its figure. Most come from run release-1,
the whole `make signoff` of commit 8c678cc from a clean checkout. All timing
has scan flops, 5% derates and 27 ps of setup uncertainty, with the clock
trees propagated.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Bench, both levels | every run passes | 10 of 10 runs pass at each level | release-1, 8c678cc |
| Row beats per 1,000 cycles | at least 1,000 | 1,000 | release-1, workload run |
| Sort cycles, 4,096 keys | at most 2,304 at W = 4 | 2,194 | release-1, sort_time run |
| Mutants caught, slice | 85% and 70% of control | 96.7% and 90% | release-1 |
| Mutants caught, tile | 85% and 70% of control | 96.7% and 95% | release-1 |
| Line and branch coverage, slice | 90% each | 100% and 99.7% | release-1 |
| Tile cells | about 22,000 planned | 21,883 after synthesis | release-1 |
| Spine cells | about 15,000 planned, 30,000 ceiling | 26,162 after synthesis | release-1 |
| Tile sign-off command | SIGNOFF PASS | SIGNOFF PASS, 28 checks, and with `--release` | release-1 |
| Tile setup and hold, sign-off extraction | 0 ps or better | +1.5 ps at SS, +2.3 ps hold at FF | release-1 |
| Tile static IR drop, sign-off | 1% | 0.53% VDD, 0.57% VSS | release-1 |
| Tile power, workload | none set | 21.9 mW, 18.5 mW of it SRAMs (estimate) | release-1 |
| Tile utilization | 53% | 52.8% placed, 56.7% routed | place-1, tile-route-1 |
| Tile clock arrival at SS | 250 ps target | 194.6 ps mean over its registers, routed | release-1, tile views |
| Channel between tiles | at most 10 um | 8.31 um | place-1 |
| SLVT share, tile and top | at most 35% | 0.60% of tile cells, 6.88% of top cell area | release-1, `scripts/check_cells.tcl` |
| Hold buffers, tile | under 8% of cell area | 7.90%, 4,091 buffers, 4.68% of them on scan hops | release-1, tile-hold-1 |
| Hold buffers, top | under 8% of cell area | 6.43%, 5,302 buffers | release-1, `scripts/check_cells.tcl` |
| Top detailed-route violations | 0 | 0 after 7 passes, 0 after the ECO's 6 | release-1 |
| Top sign-off command | SIGNOFF PASS | SIGNOFF OPEN, 28 checks pass, none fails, open ir (`tool:`) | release-1 |
| Top setup and hold, sign-off extraction | 0 ps or better | +65.4 ps setup, +5.8 ps hold at FF | release-1 |
| Top slew | 0.32 ns | 0 pins over, worst 0.294 ns at SS | release-1 |
| Top clock slew | 60 ps | 0 pins over, worst 43.4 ps at TT | release-1 |
| Top static IR drop, sign-off | 2% | 3.05% VDD, 3.59% VSS, tiles drawn at their centre rows (`tool:` row) | release-1 |
| Top static drop, feed pads to tile pins | 2% | 1.53% VDD, 1.96% VSS, by `scripts/flat_ir.tcl` | release-1 |
| Static IR drop, flat | 3% | 1.99% VDD, 2.48% VSS | release-1, `scripts/flat_ir.tcl` |
| Flat setup at SS, func | 0 ps or better | +5.5 ps, inside a tile | release-1, flat timing |
| Flat hold at FF, func and shift | 0 ps or better | +2.3 ps inside a tile, +4.3 ps at the input ports | release-1, flat timing |
| Tap arrival spread | 20 ps | 1.4 ps at SS | release-1, flat timing |
| Insertion delay, clk pin to any flop | 595 ps | 484.7 ps at SS, 517.5 ps late | release-1, flat timing |
| Skew over both levels, clk | 100 ps | 79.8 ps | release-1, flat timing |
| Skew over both levels, ring_clk | 100 ps | 26.0 ps, insertion 216.7 ps | release-1, flat timing |
| Scan shift, routed netlists | every chain flushes | 5 of 5 tile chains, 9 of 9 top chains | release-1, `scripts/scan_shift.sh` |
| Four-state reset check | no control output unknown | passes | release-1, `scripts/reset_xcheck.sh` |
| Hand-off views, loaded as an integrator would | equal to sign-off | within 0.05 ps of sign-off in 16 sessions, LEF and GDS pins and outlines match | views-1, 7b9fb40 |

Every open item of the sign-off command and of the project's own checks
stands in `signoff/pending` with its figure. Run records and the table of
runs are in `runs/`.

## Known weaknesses

- The sign-off command's IR check draws each tile's power at the middle of
  its supply pins, so the top's share reads 3.05% of VDD and 3.59% of VSS
  against 2% (run release-1). The project's flat check, which draws the
  tile's current along its pins by the tile's own power map, reads 1.53%
  and 1.96%. This stands as a `tool:` row in `signoff/pending`, and the top
  fails `signoff run --release` on it.
- The slice's mutant run passes its bars but leaves two kinds of survivor,
  `full_a` stuck at 0 in the tile's run fetch and `read_issue` stuck at 1 in
  a memory port. Neither changes any output. The first only lets the fetch
  read a few rows sooner, and in every simulation with or without it a run
  queue held at most five rows, but no proof covers all inputs. The second
  adds idle SRAM reads whose data no unit takes. No test from the ports can
  catch either, and the specification's tile section gives the argument.
- In release 1.0, flat hold at FF keeps 2.3 ps inside a tile and 4.3 ps at
  the input ports, and the tile's setup at SS 1.5 ps. The planned tile tree
  gives +28.6 ps setup and +9.8 ps hold at sign-off (run candidate-1).
  Flat timing uses the flow's extraction, which leaves out via resistance.
- The tile's hold buffers take 6.94% of its cell area (run tile-route-3),
  against the requirement's 8% and the 6% aimed at, 5.39% of it on scan
  hops that cross clock leaves. Ordered by leaf after the tree, the chains
  took 2.75% (run tile-route-2), but the sign-off command's RTL check then
  failed to pair 13 registers whose synthesised names differ from the RTL's,
  on a netlist that differs from a passing one only in its scan inputs, so
  the tile keeps its chains in their order by location.
- The timing views give one clock-to-output arc for each output. The fast
  view holds the earliest arrival, for hold, and the slow and typical views
  the latest, for setup, so fast-corner setup through a view reads a little
  early. The five reset-gated outputs of the slice keep a combinational arc
  from the reset with its latest delay only.
- The ECO stage routes the whole die again after any repair, which costs
  about 40 minutes at the top. It times the nets that its hold repair
  changes with no wire, which costs about 250 more hold buffers than a
  placement estimate.
- The `ring_clk` taps spread 17.1 ps over the four tiles (run
  flat-timing-9). No limit is set for them, and the flat timing script reports the figure only.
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
early sign-off. On commit b44dc17 it passed in 12 minutes in a fresh clone
on a newly installed machine with 15 cores and an empty home folder, while
the top's ECO route shared the machine.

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
| `runs/` | The table of runs and a record of each run that decided something |
