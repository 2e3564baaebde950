Runs
====

Each row is one run of the flow that decided something. Figures are at the
SS corner (0.63 V, 100 C) and 888.9 ps, with scan flops, clock gates, 5%
derates and 27 ps of setup uncertainty. Rows before a level's clock tree
stage use ideal clocks and show hold at FF before any hold repair. The SRAM
has a typical timing view only, so every path through it is an estimate.

===============  ========  ============  =========  =========  ========  ===========  =====  ======  ===============
Run              Level     Stage         WNS (ps)   TNS (ps)   Hold FF   Overflow     DRC    Cells   Record
===============  ========  ============  =========  =========  ========  ===========  =====  ======  ===============
trial-w4         tile      synthesis     not timed  not timed  none      none         none   21,883  trial-synthesis
trial-w2         tile      synthesis     not timed  not timed  none      none         none   19,664  trial-synthesis
place-1          tile      placement     +27.3      0          -13.5     not routed   none   20,911  place-1
place-1          top       placement     +103.0     0          +0.2      not routed   none   29,407  place-1
place-1          top       global route  -132.3     -196.4     not run   0            none   29,407  place-1
place-2          top       placement     +135.9     0          -0.0      not routed   none   28,978  place-2
place-2          top       global route  +116.5     0          not run   0            none   28,978  place-2
tile-route-1     tile      clock tree    +12.5      0          +6.1      not routed   none   27,820  tile-route-1
tile-route-1     tile      global route  +0.6       0          +6.5      0            none   27,981  tile-route-1
tile-route-1     tile      route         +1.5       0          +2.3      0            0      27,981  tile-route-1
tile-signoff-1   tile      sign-off      +1.5       0          +2.3      none         0      26,124  tile-signoff-1
tile-signoff-2   tile      sign-off      +1.5       0          +2.3      none         0      26,124  tile-signoff-1
tile-signoff-3   tile      sign-off      +1.5       0          +2.3      none         0      26,124  tile-signoff-1
top-cts-1        top       clock tree    +14.2      0          +8.0      not routed   none   46,073  top-cts-1
top-route-1      top       global route  +20.6      0          -15.3     0            none   47,024  top-route-1
top-route-1      top       route         +24.6      0          -12.2     0            3      47,024  top-route-1
top-signoff-1    top       sign-off      not done   not done   -12.2     none         3      47,024  top-signoff-1
flat-timing-1    both      flat timing   +5.5       0          -13.7     none         none   none    flat-timing-1
tile-signoff-4   tile      sign-off      +1.5       0          +2.3      none         0      26,124  tile-signoff-1
top-cts-2        top       clock tree    +9.4       0          +8.6      not routed   none   40,534  top-cts-2
top-route-2      top       global route  +49.0      0          -2.7      0            none   41,251  top-route-2
top-route-3      top       clock tree    +13.7      0          +6.2      not routed   none   36,721  top-route-3
top-route-3      top       global route  +11.3      0          +3.2      0            none   37,708  top-route-3
top-route-4      top       route         not run    not run    not run   0            30     37,708  top-route-4
tile-signoff-5   tile      sign-off      +1.5       0          +2.3      none         0      26,124  tile-signoff-1
top-route-5      top       global route  +2.3       0          -13.7     0            none   38,544  top-route-5
top-route-5      top       route         not run    not run    not run   0            2,639  38,544  top-route-5
top-route-6      top       global route  +11.3      0          +3.2      0            none   37,708  top-route-6
top-route-6      top       route         +9.2       0          -14.4     0            30     37,708  top-route-6
top-signoff-2    top       sign-off      -9.0       -18.4      -0.9      none         30     37,708  top-signoff-2
flat-timing-2    both      flat timing   -11.8      -27.0      -7.7      none         none   none    flat-timing-2
top-route-7      top       global route  -24.6      -38.3      -25.8     72           none   none    top-route-7
top-route-8A     top       global route  -18.9      -41.1      -35.7     53           none   none    top-route-8
top-route-8B     top       global route  -73.4      -105.8     -27.1     136          none   none    top-route-8
top-route-9      top       global route  +18.2      0          +3.7      0            none   37,362  top-route-9
top-route-9      top       route         -17.6      -18.1      -2.6      0            0      37,362  top-route-9
top-signoff-3    top       sign-off      -17.5      -17.8      -2.8      none         0      37,362  top-signoff-3
flat-timing-3    both      flat timing   -21.6      -26.0      -5.5      none         none   none    flat-timing-3
top-vt-1         top       route         +12.0      0          -1.0      0            0      37,362  top-vt-1
top-eco-1        top       ECO route     +12.0      0          +2.2      0            159    37,362  top-eco-1
top-eco-2        top       ECO repair    +12.0      0          +6.0      0            none   37,428  top-eco-2
top-pins-1       top       global route  +45.6      0          +4.0      0            none   33,518  top-pins-1
top-route-10     top       global route  +45.6      0          +4.0      0            none   33,518  top-route-10
top-route-10     top       route         +60.0      0          -9.7      0            1      33,518  top-route-10
top-route-11     top       global route  +44.0      0          +4.4      0            none   36,229  top-route-11
top-route-11     top       route         +62.7      0          -3.9      0            0      36,229  top-route-11
top-route-11     top       ECO route     +63.9      0          +3.8      0            0      36,324  top-route-11
top-signoff-4    top       sign-off      +58.6      0          +3.8      none         0      36,324  top-signoff-4
top-route-12     top       ECO route     +60.8      0          -2.7      0            0      36,544  top-route-12
top-signoff-5    top       sign-off      +60.8      0          -2.7      none         0      36,544  top-route-12
top-route-13     top       ECO route     +46.7      0          -2.4      0            0      37,384  top-route-13
top-signoff-6    top       sign-off      +52.3      0          -2.4      none         0      37,384  top-route-13
top-route-14     top       ECO route     +66.7      0          +5.7      0            0      37,112  top-route-14
top-signoff-7    top       sign-off      +61.1      0          +1.6      none         0      37,112  top-signoff-7
flat-timing-5    both      flat timing   +5.5       0          -1.6      none         none   none    flat-timing-5
flat-timing-4    both      flat timing   +5.5       0          +1.0      none         none   none    flat-timing-4
flat-timing-6    both      flat timing   +5.5       0          +2.3      none         none   none    flat-timing-6
top-route-15     top       ECO repair    not run    not run    not run   0            none   none    top-route-15
top-route-16     top       ECO route     +71.4      0          +5.8      0            0      37,280  top-route-16
top-signoff-8    top       sign-off      +65.4      0          +5.8      none         none   37,280  top-signoff-8
tile-hold-1      tile      report        not timed  not timed  +2.3      none         none   none    tile-hold-1
release-1        tile      sign-off      +1.5       0          +2.3      none         0      26,124  release-1
release-1        top       ECO route     +71.4      0          +5.8      0            0      37,280  release-1
release-1        top       sign-off      +65.4      0          +5.8      none         0      37,280  release-1
release-1        both      flat timing   +5.5       0          +2.3      none         none   none    release-1
views-1          both      views         +65.4      0          +5.8      none         none   none    views-1
tile-route-2     tile      clock tree    +32.5      0          +10.0     not routed   none   none    tile-route-2
tile-route-2     tile      global route  +23.9      0          +10.3     0            none   none    tile-route-2
tile-route-2     tile      route         +37.9      0          +9.9      0            0      23,513  tile-route-2
tile-route-2     tile      sign-off      +37.9      0          +9.9      none         0      23,513  tile-route-2
tile-route-3     tile      clock tree    +39.3      0          +9.0      not routed   none   none    tile-route-3
tile-route-3     tile      global route  +25.4      0          +9.4      0            none   none    tile-route-3
tile-route-3     tile      route         +28.6      0          +9.8      0            0      25,743  tile-route-3
tile-signoff-6   tile      sign-off      +28.6      0          +9.8      none         0      25,743  tile-signoff-6
top-route-17     top       ECO route     +74.4      0          +12.0     0            0      36,614  top-route-17
top-route-17     top       route         +58.1      0          +6.5      0            0      36,614  top-route-17
top-signoff-9    top       sign-off      +58.1      0          +6.5      none         0      36,614  top-signoff-9
flat-timing-7    both      flat timing   +37.9      0          +4.9      none         none   none    flat-timing-7
top-route-18     top       ECO route     +8.6       0          +12.0     0            0      36,749  top-route-18
top-route-18     top       route         -40.4      -403.0     +3.4      0            0      36,749  top-route-18
top-route-19     top       global route  +17.9      0          not kept  0            none   none    top-route-19
top-route-20     top       global route  +50.5      0          +3.0      0            none   none    top-route-20
top-route-20     top       route         +35.7      0          -5.5      0            0      none    top-route-20
top-route-20     top       ECO route     +57.1      0          +12.0     0            0      36,771  top-route-20
top-route-20     top       final         +42.4      0          +3.5      0            0      36,771  top-route-20
candidate-1      tile      sign-off      +28.6      0          +9.8      none         0      25,743  candidate-1
top-signoff-10   top       sign-off      +42.4      0          +5.1      none         0      36,771  top-signoff-10
flat-timing-8    both      flat timing   +28.6      0          -2.0      none         none   none    flat-timing-8
drc-seeds-2      tile      DRC draws     not timed  not timed  none      none         0      none    drc-seeds-2
top-route-21     top       final         +63.8      0          +4.2      0            0      37,459  top-route-21
top-signoff-11   top       sign-off      +63.8      0          +4.2      none         0      37,459  top-signoff-11
flat-timing-9    both      flat timing   +28.6      0          +5.5      none         none   none    flat-timing-9
views-2          both      views         +63.8      0          +4.2      none         none   none    views-2
drc-seeds-3      top       DRC draws     not timed  not timed  none      none         0      none    drc-seeds-3
tile-route-4     tile      route         +41.1      0          +5.8      0            0      none    tile-route-4
tile-signoff-7   tile      sign-off      not kept   not kept   not kept  none         none   none    tile-route-4
tile-route-5     tile      route         +35.4      0          +7.1      0            0      30,271  tile-route-5
tile-signoff-8   tile      sign-off      +35.4      0          +7.8      none         0      30,271  tile-route-5
top-route-22     top       global route  +59.3      0          -0.7      0            none   28,970  top-route-22
top-route-22     top       final         +24.3      0          -15.5     0            0      none    top-route-22
top-route-22     top       hold ECO      +24.3      0          +3.5      0            0      none    top-route-22
flat-timing-10   both      flat timing   +24.3      0          -2.7      none         none   none    top-route-22
top-signoff-12   top       sign-off      +24.3      0          +3.2      none         0      none    top-signoff-12
freeze-3         both      bench         not timed  not timed  none      none         none   none    freeze-3
tile-route-6     tile      clock tree    +39.2      0          +13.1     not routed   none   none    tile-route-7
tile-route-7     tile      placement     +62.1      0          +12.0     not routed   none   25,020  tile-route-7
tile-route-7     tile      clock tree    +36.6      0          +12.9     not routed   none   27,782  tile-route-7
tile-route-7     tile      route         +45.8      0          +12.2     0            0      27,855  tile-route-7
tile-signoff-9   tile      sign-off      +45.8      0          +12.2     none         0      27,855  tile-route-7
tile-signoff-10  tile      sign-off      +45.8      0          +12.2     none         0      27,855  tile-route-7
tile-signoff-11  tile      sign-off      +45.8      0          +12.2     none         0      27,855  tile-route-7
tile-signoff-12  tile      sign-off      +45.8      0          +12.2     none         0      27,855  tile-route-7
tile-signoff-13  tile      sign-off      +45.8      0          +12.2     none         0      27,855  tile-route-7
tile-signoff-14  tile      sign-off      +45.8      0          +12.2     none         0      27,855  tile-route-7
top-route-23     top       placement     +55.2      0          +16.3     not routed   none   28,986  top-route-23
top-route-23     top       global route  +73.2      0          -4.4      0            none   none    top-route-23
top-route-23     top       final         +20.6      0          +4.5      0            0      37,517  top-route-23
top-route-23     top       hold ECO      +21.7      0          +8.2      0            0      37,517  top-route-23
top-signoff-13   top       sign-off      +21.1      0          +8.2      none         0      37,517  top-route-23
top-signoff-14   top       sign-off      +21.1      0          +8.2      none         0      37,517  top-route-23
flat-timing-11   both      flat timing   +21.4      0          +8.2      none         none   none    top-route-23
views-3          both      views         +21.1      0          +8.2      none         none   none    top-route-23
top-signoff-15   top       sign-off      not kept   not kept   not kept  none         none   37,517  top-route-23
top-signoff-16   top       sign-off      +21.1      0          +8.2      none         0      37,517  top-route-23
===============  ========  ============  =========  =========  ========  ===========  =====  ======  ===============

Cells count every standard cell of the level, taps and buffers included, and
leave out the SRAMs and the tiles. The top's cells are the spine's. DRC is
"none" where no detailed routing has run.

The rows of tile-route-1 are timed with the built clock tree, propagated, and
their hold at FF is after repair with a 10 ps margin. Its routed row is
timed with the flow's own extraction, and its cells leave out the fillers.

The rows of top-cts-1 and top-route-1 are timed with the top's clock
trees propagated and placement or global-route parasitics, and their hold
at FF is after repair. The top's cells include 9,690 hold buffers, 877 delay buffers and its
taps, and leave out the tiles. The routed row of top-route-1 is timed with
the flow's extraction after fill. Run top-signoff-1 stopped before its
verdict, and flat-timing-1 times both levels flat, so their figures are in
their records.

Runs tile-signoff-1 and tile-signoff-2 are the sign-off command's own
figures, with its extraction, at every mode and corner. The first ended in
FAIL on stale open items, two unlisted crossings and the unread test_mode of
the tile. The second, with those mended, ended in SIGNOFF PASS and recorded
its figures in ``runs/signoff.csv``. Run tile-signoff-3 repeated it on
commit ba9fa1d, with the tile's views rebuilt from its routed database, and
ended in SIGNOFF PASS with the same recorded figures.

Run tile-signoff-4 repeated the tile's sign-off with the installed command
(version 1.6d) on the same database and ended in SIGNOFF PASS with the same
recorded figures. Run top-cts-2 rebuilt the top from synthesis with its scan
segments ordered by clock leaf and the denser grid of the trials in
top-grid-1, and top-route-2 routed it with the trunk and H-tree held to M6
and M7. Its detailed route was stopped at 10
violations after 44 passes. Run top-route-3 rebuilt the top from the grid stage with
the M7 straps at 21.6 um, and its detailed route stood at 25 violations
after 49 passes when it was stopped with the session. Run top-route-4
routed the same global route with the detailed route capped at 22 passes
and ended it at 30 violations, all but the three at the clk pin in one spot
beside the act_rsp_data pins. Its row is not timed, since the route stage
runs no timing, and its cells are those of the global route.

Run tile-signoff-5 rebuilt the tile from an empty build folder on commit
7e58ccc and ran its sign-off again (6 cores, 10 minutes). The tile's flow
repeated every earlier figure, its mean clock arrival included, and the
command gave SIGNOFF PASS with the same recorded figures. The project's
floorplan check and scan flush of the tile passed on the rebuilt database.

Run top-route-5 rebuilt the top with its pins spread over the free
stretches between the M7 straps. Its global route had no overflow but left
hold misses at FF, and its detailed route stood at 2,639 violations after
10 passes, against 206 in run top-route-3, when it was stopped. The pins
went back to the even spread.

Run top-route-6 rebuilt the top from the grid stage with the even pin
spread and repeated the global route of run top-route-3 and the capped
route of run top-route-4 exactly. Its ECO stage failed in routing, so its
final database, GDS and netlist were made from the route by hand. Its
routed row is timed with the flow's extraction after fill, before any ECO.

Run top-signoff-2 is the sign-off command's full run on that database, with
its own extraction, and ended in SIGNOFF FAIL. Run flat-timing-2 times both
levels flat on the same netlists. Their figures and misses are in their
records.

Runs top-route-7 and top-route-8 tried the 160 nm clock rule, a wider clk
pin and padded port and hold buffers, and were stopped in their global
routing stages. Their rows show the global route before repair, timed with
the SDC read after the wire estimate, as sign-off reads it. The 160 nm rule
caused the overflow, so the clock wires went to 96 nm.

Run top-route-9 rebuilt the top with 96 nm clock wires and one site of
padding on the port and hold buffers. Its detailed route ended clean after
seven passes. Its route row is timed with the flow's extraction before any
ECO, with the SDC read after the parasitics. The ECO stage's routing stuck
at 1,116 violations, so the final database was made from the route by hand.

Run top-signoff-3 is the sign-off command's full run on the top of run
top-route-9. It found no router marker, LVS short or judged DRC marker, and
ended in SIGNOFF FAIL on the unrepaired setup, hold and slew misses, on
rows of ``signoff/pending`` that no longer failed, and on IR drop read with
the tiles drawn at their centre rows. Run flat-timing-3 times both levels
flat on the same netlists.

Run top-vt-1 is a trial of swaps between flavours on the route of run
top-route-9, timed with the flow's extraction. Its database was not
written.

Run top-eco-1 is a trial of the ECO stage without its sweep of the changed
cells' neighbours. Its timing is the repair's, before routing, and its
route stuck at 159 violations.

Run top-pins-1 is a trial of the top from its power grid to global route
with every north and south pin over the spine, in a scratch folder with 6
threads. Its figures are after the global-route repair.

Run top-eco-2 is the ECO stage that routes the whole die again, on the
route of run top-route-9. Its figures are the repair's, before routing, and
it was stopped in its second routing pass.

Run top-route-10 is the first build with the pins over the spine. Its routed
row is timed with the flow's extraction, and it was stopped in its ECO stage.

Run top-route-11 is the first top that ``make top`` built unattended, its
ECO included. Its ECO row is timed with the final stage's extraction. Run
top-signoff-4 is the sign-off command's run on it, and flat-timing-4 times
both levels flat on the same netlists.

Runs top-route-12 to top-route-14 ran the ECO stage again on the detailed
route of run top-route-11, with the clock leaf split and the wider slew
margin. Their ECO rows are timed with the final stage's extraction. Run
top-signoff-7, on run top-route-14, is the first sign-off of the top with
no failing check.

Runs tile-route-2 and tile-route-3 start from the placement of run place-1
with the planned tile clock tree, the first with its scan chains ordered by
clock leaf and the second with them by location. Their clock tree rows come
after the stage's repair. Run top-route-17 is built on the tile of run
tile-route-2, and its ECO row is the repair's estimate before routing.

Run top-route-18 is the slice on the tile of run tile-route-3. Run
top-route-19 started again from its clock tree with 30 ps of setup margin
at global route and was stopped in detailed routing, so its hold at FF was
not kept. Run top-route-20 did the same with 60 ps and ran to GDS. Its
final row is timed with the final stage's extraction, and its cells leave
out fill and taps.

Run candidate-1 is ``make -j2 tile top`` of commit b44dc17 from a clean
checkout on a newly installed machine. Its tile and slice repeat runs
tile-route-3 and top-route-20, and its rows are the sign-off command's own.
Run flat-timing-8 times it flat, and fails hold at FF by 2.0 ps.

Run top-route-21 rebuilds the slice from placement on the candidate's tile,
with the tile's timing views written again so that the fast view gives the
earliest arrival at each output. Its final row is timed with the final
stage's extraction. Run top-signoff-11 is the sign-off command's run on it,
and flat-timing-9 times it flat. Run views-2 writes the hand-off views
from it and loads them as an integrator would.

Run freeze-2 is the bench on the RTL freeze that replaces commit 36b586c.
Runs tile-route-4 and tile-route-5 build the tile of that freeze. The first
failed sign-off's electrical check (tile-signoff-7, stopped before DRC), and
the second gives SIGNOFF PASS (tile-signoff-8). Their route rows are timed
with the final stage's extraction.
Run top-route-22 builds the slice on that tile. Its final row is the first
final stage's, from the timing ECO's database, timed with the final stage's
extraction. Its hold ECO row is the stage's own timing after the threshold
swaps, and flat-timing-10 times the slice built from it flat.

Run freeze-3 is the bench on the RTL freeze of commit 56be214, which mends
the drain's jump. Run tile-route-7 builds the tile of that freeze, with the
chains ordered by clock leaf, the flops' output inverters shrunk and a new
M5 grid. Run tile-route-6, the same without the inverters, was stopped in
detailed routing. Run tile-signoff-9 failed the gate-level bench on a race
in the bench, and tile-signoff-10 gives SIGNOFF PASS, as does
tile-signoff-11 with ``--release``. Run top-route-23 builds the slice on
that tile, with 10 ps more hold asked at its north inputs in the flow. Its
global route and final rows include that extra hold, and its hold ECO row is
the stage's own timing with the test pins held. Run top-signoff-13 gives
SIGNOFF OPEN with the ``tool:`` IR row alone open, and top-signoff-14, with
``--release``, fails on that row. Runs flat-timing-11 and views-3 time the
slice flat and load its hand-off views. After case f joined the bench, runs
tile-signoff-12 to tile-signoff-14 and top-signoff-16 judged the same
layouts again. Run top-signoff-15 read the tile's folder while a tile run
had emptied it and judged nothing.
