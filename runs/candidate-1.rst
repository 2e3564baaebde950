Release 1.1 candidate from a clean checkout
===========================================

Run candidate-1 built commit b44dc17 whole in a fresh clone, with
``build/`` pointing at an empty folder on a newly installed machine and the
thread count pinned at 8 (``make -j2 tile top``). It is the build that
release 1.1 was to rest on. The sign-off command then ran on each level
with the lock in place, the top's run with ``--record`` (run
top-signoff-10), and the project's checks ran one by one. Flat hold at FF
fails by 2.0 ps on four tile-to-spine paths (run flat-timing-8), which
release 1.0 met, so this build is not released and ``make signoff`` was not
run on it.

=====================================  ==============  ==========
Stage                                  Ended           Time
=====================================  ==============  ==========
Tile and top synthesis, side by side   14:40           3 min
Tile, floorplan to clock tree          14:56           16 min
Tile, routing                          16:21           85 min
Tile, final stage, GDS, views          16:25           4 min
Top, floorplan to clock trees          16:40           15 min
Top, global route                      16:46           6 min
Top, detailed route                    17:52           66 min
Top, ECO and its whole-die route       18:57           65 min
Top, final stage, GDS and netlist      19:03           6 min
=====================================  ==============  ==========

The build took 4 hours 26 minutes. Detailed routing took about twice as
long as in run release-1 on the earlier machine. The tile gives the figures
of run tile-route-3 and the slice those of run top-route-20 at every stage,
so the flow repeats exactly at 8 threads on this machine too::

    tile  Extracted at slow: setup WNS 28.6 ps, TNS 0.0 ps, hold WNS 23.5 ps
    tile  Extracted at fast: setup WNS 221.9 ps, TNS 0.0 ps, hold WNS 9.8 ps
    top   Extracted at slow: setup WNS 42.4 ps, TNS 0.0 ps, hold WNS 20.1 ps
    top   Extracted at fast: setup WNS 219.8 ps, TNS 0.0 ps, hold WNS 3.5 ps

Sign-off
--------

The tile gives SIGNOFF PASS with 29 checks, the lock and record checks
among them, and the same with ``--release`` (6 jobs each, beside the top's
build)::

    SIGNOFF PASS edp_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top gives SIGNOFF OPEN with 29 checks passing and only ``ir`` open on
its ``tool:`` row, +42.4 ps setup at SS and +5.1 ps hold at FF (run
top-signoff-10)::

    SIGNOFF OPEN edp_slice (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, record

Project checks
--------------

The checks of ``scripts/signoff.sh`` ran one at a time with the logs of
their own, all but the planted GDS outline fault, which was not run.

==================================  ================================  ==============
Check                               Figure                            Limit
==================================  ================================  ==============
Floorplan, tile and top             pass, every shape inside the die  as specified
GDS outline, tile and top           pass                              inside the die
SLVT share, tile and top            0.53% and 6.99%                   35%
Hold buffers, tile                  6.94%, 3,597 buffers              under 8%
Hold buffers, top                   5.93%, 4,851 buffers              under 8%
Tile clock spread and insertion     23.5 ps and 205.6 ps              60 and 250 ps
Static IR drop, tile share          0.61% VDD, 0.53% VSS              1%
Static IR drop, top share           1.46% VDD, 1.90% VSS              2%
Static IR drop, flat                2.06% VDD, 2.43% VSS              3%
Flat setup at SS, func              +28.6 ps, inside a tile           0 ps
Flat hold at FF, func and shift     -2.0 ps, tile to spine (FAIL)     0 ps
Insertion, clk pin to any flop      457.0 ps at SS, 489.6 ps late     595 ps
Skew over both levels, clk          58.6 ps                           100 ps
Skew over both levels, ring_clk     21.8 ps                           100 ps
Tap spread, clk                     1.2 ps                            20 ps
Scan shift, tile and top            5 and 9 chains flush              every chain
Four-state reset check              pass                              no unknown
==================================  ================================  ==============

Each planted fault of ``scripts/check_targets.sh`` failed as it must.

Not run or not checked
----------------------

``make signoff`` and ``make views`` were not run, since flat timing fails.
The top's ``signoff run --release`` was not run. The top's four other DRC
draws were started beside the sign-off run and stopped a third of the way
through, so the top has only the sign-off run's own draw (run drc-seeds-2).
The first recording run of the top was stopped by mistake after 49 minutes
with every check but DRC, mutants and the level checks done, and was run
again whole.
