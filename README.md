# ILFRACOMBE-EDP

ILFRACOMBE-EDP is the token-dispatch slice of a mixture-of-experts
accelerator, built in ASAP7 for 1.125 GHz (888.9 ps) at the SS corner. It
takes a batch of up to 4,096 router keys, sorts them by expert and priority,
keeps at most CAPACITY keys for each of 64 experts, and copies each kept
token's 2,048-bit activation shard into the expert buffer at one 512-bit beat
per cycle. Four hardened sorting tiles (`edp_tile`, three SRAMs each) sit in
mirrored pairs around a flat spine in the top `edp_slice`.

![The placed slice, run place-2](runs/edp_slice_place.png)

The design is not signed off. The tile partition `edp_tile` gives SIGNOFF
PASS on its own (run tile-signoff-2, routed in run tile-route-1). The top is
placed at 888.9 ps. Its H-tree and clock tree, its routing, flat timing and
its full sign-off run are the next work.

## Status

Figures are from runs place-1 (tile, flow and RTL of commit 0e089b7) and
place-2 (top, the pin order of the commit that adds its record), and from the
bench at commit ad5f6f8, as each row says. Timing is with ideal
clocks, scan flops, 5% derates and 27 ps of uncertainty.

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
| Tile setup WNS at SS, placed | -44 ps or better | +27.3 ps | place-1 |
| Merger loop slack at SS, placed | 0 ps or better | +165.7 ps | place-1 |
| Top setup WNS at SS, placed | -44 ps or better | +135.9 ps | place-2 |
| Top setup WNS at SS, global route | 0 ps or better | +116.5 ps (place-1 missed by 132.3 ps on two port nets) | place-2 |
| Top global-route overflow | 0 | 0 | place-2 |
| Tile utilization | 53% | 52.8% | place-1 |
| Channel between tiles | at most 10 um | 8.31 um | place-1 |
| SLVT share, each level | at most 35% | 0% | place-1 |
| Early sign-off, both levels | no failure | SIGNOFF PARTIAL, no failure | place-1 and CI |
| Tile sign-off command | SIGNOFF PASS | SIGNOFF PASS, 27 checks | tile-signoff-2 |
| Tile setup and hold, sign-off extraction | 0 ps or better | +1.5 ps at SS, +2.3 ps hold at FF | tile-signoff-2 |
| Tile static IR drop | 1% | 0.57% | tile-signoff-2 |
| Tile power, workload | none set | 21.9 mW, 18.5 mW of it SRAMs (estimate) | tile-signoff-2 |
| Tile router violations | 0 | 0 | tile-route-1 |
| Tile clock arrival at SS | 250 ps target | 219.8 ps mean at the port registers, 78.4 ps skew | tile-signoff-2 |
| Insertion delay, skew, tap spread over both levels | 595 ps, 100 ps, 20 ps | not measured, no top clock tree | |
| Static IR drop, top and flat | 2% top, 3% flat | not measured | |
| Hold buffers | under 8% of cell area | 4,091 buffers in the tile, area share not measured | tile-route-1 |

Every open item of the sign-off command stands in `signoff/pending` with its
reason. Run records and the table of runs are in `runs/`.

## Test command

    make ci

`.ci/run` installs the Debian packages that it uses and runs this command.
It runs the sign-off command's lock, design, bench, coverage and mutant
checks on both levels, the reference model's self-test, the four-state
reset check, the tile flow through placement with its early sign-off and
the floorplan check (which must also fail on a planted fault), and the top's
synthesis with its early sign-off. It took 18 minutes on this machine's 15
cores, with an empty home folder.

## Building

| Command | Result |
|---|---|
| `make tile` | Tile synthesis, floorplan, power grid, scan flops, placement and its LEF and Liberty views |
| `make top` | Top synthesis, floorplan, power grid, scan flops, placement and global route |
| `make images` | Layout pictures of both levels |
| `make early` | Early sign-off of both levels |
| `make tile-trials` | Trial synthesis of the tile at both merge widths |

Every result is rebuilt from the committed files into `build/`. The thread
count is pinned at 8, so that runs repeat exactly.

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
