# ILFRACOMBE-EDP

ILFRACOMBE-EDP is the token-dispatch slice of a mixture-of-experts
accelerator, built in ASAP7 for 1.125 GHz (888.9 ps) at the SS corner. It
takes a batch of up to 4,096 router keys, sorts them by expert and priority,
keeps at most CAPACITY keys for each of 64 experts, and copies each kept
token's 2,048-bit activation shard into the expert buffer at one 512-bit beat
per cycle. Four hardened sorting tiles (`edp_tile`, three SRAMs each) sit in
mirrored pairs around a flat spine in the top `edp_slice`.

![The slice after its clock tree stage, run top-cts-1](runs/edp_slice_cts.png)

The design is not signed off. The tile partition `edp_tile` gives SIGNOFF
PASS on its own (runs tile-signoff-2 to tile-signoff-5, routed in run
tile-route-1). The top's north and south pins stand over the spine
(DR-19), which took 24% of the wire out of the top and closed the port
paths. `make top` builds the top to GDS unattended. Its ECO stage repairs
on the routed wires, splits slow clock leaves, and routes the whole die
again (run top-route-14). The top's sign-off run (top-signoff-7) passes 29
checks and fails none, so it ends in SIGNOFF OPEN. The one open check is IR
drop, read with the tiles' current drawn at the middle of their supply pins
(a `tool:` row, with the project's flat drop check standing in). Flat
timing misses hold at FF by 1.6 ps on two input-port paths (run
flat-timing-5), and every other project check passes. `signoff/pending`
lists every open item with its figure.

![The routed slice, run top-route-14](runs/edp_slice_route.png)

## RTL freeze

The RTL is frozen at commit 36b586c, the last commit that changed `rtl/`.
A later RTL change needs a reason from a report, a review or a failing test,
named in its commit.

## Status

Each row names the run behind its figure. Runs before a level's clock tree
are timed with ideal clocks, and later runs with the trees propagated. All
timing has scan flops, 5% derates and 27 ps of setup uncertainty.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Bench, both levels | every run passes | 10 of 10 runs pass | `signoff --only bench`, ad5f6f8 |
| Row beats per 1,000 cycles | at least 1,000 | 1,000 | workload run, ad5f6f8 |
| Sort cycles, 4,096 keys | at most 2,304 at W = 4 | 2,194 | sort_time run, ad5f6f8 |
| Mutants caught, slice | 85% and 70% of control | 93.3% and 90% | `signoff --only mutants`, ad5f6f8 |
| Mutants caught, tile | 85% and 70% of control | 96.7% and 95% | `signoff --only mutants`, ad5f6f8 |
| Line and branch coverage, slice | 90% each | passes | `signoff --only coverage`, ad5f6f8 |
| Tile cells | about 22,000 planned | 21,883 after synthesis | trial-synthesis, 0e089b7 |
| Spine cells | about 15,000 planned, 30,000 ceiling | 26,156 after synthesis | place-1 |
| Tile sign-off command | SIGNOFF PASS | SIGNOFF PASS, 27 checks | tile-signoff-5, 7e58ccc |
| Tile setup and hold, sign-off extraction | 0 ps or better | +1.5 ps at SS, +2.3 ps hold at FF | tile-signoff-2 |
| Tile static IR drop | 1% | 0.57% | tile-signoff-2 |
| Tile power, workload | none set | 21.9 mW, 18.5 mW of it SRAMs (estimate) | tile-signoff-2 |
| Tile utilization | 53% | 52.8% placed, 56.7% routed | place-1, tile-route-1 |
| Tile clock arrival at SS | 250 ps target | 194.6 ps mean over its registers, routed | tile views, 342beb5 |
| Tile scan shift, routed netlist | every chain flushes | 5 of 5 chains | `scripts/scan_shift.sh`, ade04f9 |
| Channel between tiles | at most 10 um | 8.31 um | place-1 |
| SLVT share, tile | at most 35% | 0.60% of cells | `scripts/check_cells.tcl` on tile-route-1 |
| Hold buffers, tile | under 8% of cell area | 7.90%, 4,091 buffers | `scripts/check_cells.tcl` on tile-route-1 |
| Top setup and hold at global route | 0 ps or better | +44.0 ps at SS, +4.4 ps hold at FF, after repair | top-route-11, 35e5033 |
| Top global-route overflow | 0 | 0 | top-route-11, 35e5033 |
| Top detailed-route violations | 0 | 0 after 7 passes, 0 after the ECO's 7 | top-route-11, top-route-14, d966a2a |
| Top spine scan hops across clock leaves | none set | 1,226 of 9,359, from 7,090 | top-cts-2, 436520b |
| Top static drop, feed pads to tile pins | 2% | 1.53% VDD, 1.96% VSS, by `scripts/flat_ir.tcl` | top-signoff-7 database |
| Top router violations, sign-off | 0 | 0 | top-signoff-7, d966a2a |
| Top setup and hold, sign-off extraction | 0 ps or better | +61.1 ps setup, +1.6 ps hold | top-signoff-7 |
| Top slew | 0.32 ns | 0 pins over, worst 0.294 ns at SS | top-signoff-7 |
| Top clock slew | 60 ps | 0 pins over, worst 57.8 ps at TT | top-signoff-7 |
| Top sign-off command | SIGNOFF PASS | SIGNOFF OPEN, 29 checks pass, none fails, open ir (`tool:`) | top-signoff-7, d966a2a |
| Top static IR drop, sign-off | 2% | 3.05% VDD, 3.59% VSS, tiles drawn at their centre rows (`tool:` row) | top-signoff-7 |
| Top clocks, sign-off | ports within 5% of the period of the mean | passes | top-signoff-7 |
| Flat setup at SS, func | 0 ps or better | +5.5 ps, inside a tile | flat-timing-5 |
| Flat hold at FF, func and shift | 0 ps or better | -1.6 ps func on 2 input-port paths, +2.3 ps shift | flat-timing-5 |
| Tap arrival spread | 20 ps | 1.0 ps at SS | flat-timing-5 |
| Insertion delay, clk pin to any flop | 595 ps | 484.2 ps at SS, 517.1 ps late | flat-timing-5 |
| Skew over both levels | 100 ps | 79.5 ps | flat-timing-5 |
| SLVT share, top | at most 35% | 6.85% by area | `scripts/check_cells.tcl`, top-signoff-7 database |
| Hold buffers, top | under 8% of cell area | 6.25%, 5,144 buffers | `scripts/check_cells.tcl`, top-signoff-7 database |
| Static IR drop, flat | 3% | 1.99% VDD, 2.48% VSS | `scripts/flat_ir.tcl`, top-signoff-7 database |
| Scan shift, routed top | every chain flushes | 9 of 9 chains, two-state simulation | `scripts/scan_shift.sh`, top-signoff-7 database |

Every open item of the sign-off command and of the project's own checks
stands in `signoff/pending` with its figure. Run records and the table of
runs are in `runs/`.

## Known weaknesses

- The slice's mutant run passes its bars (29 of 30 and 18 of 20 caught)
  but leaves two kinds of survivor. With `full_a` stuck at 0 in the tile's
  run fetch, a read may go to run A while its queue is full. In 2.7 million
  random merge passes the queue never held more than 5 rows, so the mutant
  only lets a sort finish a few cycles sooner, within the specified bound.
  With `read_issue` stuck at 1 in a memory port, the SRAM also reads in idle
  cycles, and no unit takes that data. A bench assertion on each rule catches
  both in RTL simulation, but the bench may not reach inside the design, and
  the mutant check runs it on a flattened netlist, so neither counts. That
  the queue cannot overflow rests on simulation alone.
- The ECO stage routes the whole die again after any repair, which costs
  about 35 minutes at the top. It repairs on the routed extraction, with
  the nets that it changes timed on placement estimates, which leave out
  the router's detours. One input-port path that it read at 12 ps or more
  of hold ends at +1.7 ps at the top and -1.6 ps flat (run flat-timing-5).
- The top's hold margin at FF in sign-off is 1.6 ps, and its worst clock
  slew 57.8 ps at TT against 60 ps, on a leaf that read under the ECO
  stage's 55 ps threshold before the die was routed again (run
  top-signoff-7).
- The `ring_clk` taps spread 23.6 ps over the four tiles. No limit is set
  for them, and the flat timing script reports the figure only.
- The north and south pins stand in a 59 um span over the spine, 1,041 of
  them on the north edge, so the neighbours must bring those buses in from
  directly north and south.
- The sign-off command's IR check draws each tile's power at the middle of
  its supply pins, so the top's share reads 3.05% of VDD and 3.59% of VSS
  against 2%. The project's flat check, which draws the tile's current
  along its pins by the tile's own power map, reads 1.53% and 1.96%. This
  stands as a `tool:` row in `signoff/pending`.
- The top's scan flush runs two-state, in Verilator. Icarus gave no verdict
  within 12 minutes at the top.

## Test command

    make ci

`.ci/run` installs the Debian packages that it uses and runs this command.
It runs the sign-off command's lock, design, bench, coverage and mutant
checks on both levels, the reference model's self-test, the four-state
reset check, the tile flow through placement with its early sign-off and
the floorplan check (which must also fail on a planted fault), and the top's
synthesis with its early sign-off. On commit 4feade5 it passed in 9
minutes in a fresh clone on this machine's 15 cores, with an empty home
folder.

## Building

| Command | Result |
|---|---|
| `make tile` | Tile synthesis to GDS, its netlist, and its LEF and per-corner Liberty views |
| `make top` | Top synthesis, floorplan, scan, H-tree and clock trees, routing, timing ECO and GDS |
| `make signoff` | Both levels to GDS, then `scripts/signoff.sh`: the sign-off command at each level and the project's own checks |
| `make images` | Layout pictures of both levels |
| `make early` | Early sign-off of both levels |
| `make tile-trials` | Trial synthesis of the tile at both merge widths |

Every result is rebuilt from the committed files into `build/`. A stage runs
again when the content of its inputs changes, so a fresh checkout over an
old build folder rebuilds only what changed. The thread count is pinned at
8, so that runs repeat exactly.

The project's own checks cover what the sign-off command does not measure.

| Script | Checks |
|---|---|
| `scripts/check_floorplan.tcl` | Die, utilization, channel, macro places, keep-outs, pin sides, scan flops and gates |
| `scripts/check_targets.sh` | SLVT share, hold-buffer area and flat static IR drop, each with its planted faults |
| `scripts/flat_timing.sh` | Flat timing of both levels by path class in func and shift at SS and FF, with insertion, skew and tap spread |
| `scripts/scan_shift.sh` | A flush through every scan chain of a routed netlist |
| `scripts/reset_xcheck.sh` | The four-state reset simulation |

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
