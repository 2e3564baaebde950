Release build from a clean checkout
===================================

Run release-1 is ``make -j2 signoff`` of commit 8c678cc in a fresh clone,
with ``build/`` pointing at an empty folder and the thread count pinned at 8.
It built both levels to GDS, the H-tree from the floorplan included, ran the
sign-off command on each level and then every project check. It started at
19:16 and ended at 22:34, 3 hours 18 minutes. The hand-off views were then
built in the same folder with ``make -j2 views`` at commit 7b9fb40, whose
changes since 8c678cc touch no stage's inputs, so make rebuilt nothing
before them.

=====================================  ==============  ==========
Stage                                  Ended           Time
=====================================  ==============  ==========
Tile and top synthesis, side by side   19:17           1 min
Tile, floorplan to GDS and views       20:13           56 min
Top, floorplan to clock trees          20:21           8 min
Top, global route                      20:24           3 min
Top, detailed route                    20:56           33 min
Top, ECO and its whole-die route       21:36           40 min
Top, final stage, GDS and netlist      21:40           4 min
Sign-off command, tile                 21:47           7 min
Sign-off command, top                  22:12           25 min
Project checks                         22:34           20 min
=====================================  ==============  ==========

The ECO stage split eight clock leaves, added 132 slew buffers and 991
hold buffers, and routed clean after 6 passes. Its results equal those of
run top-route-16, which ran the same stage on the same route, so the flow
repeats exactly at 8 threads.

Sign-off
--------

The tile gives SIGNOFF PASS with 28 checks. The top gives SIGNOFF OPEN with
28 checks passing and only ``ir`` open, which stands as a ``tool:`` row in
``signoff/pending``. Report lines::

  SIGNOFF PASS edp_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN edp_slice (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, record
  figures: ... cell_area_um2=6012.4 wire_length_um=4.7949e+05 power_mw=110.95 period_ns=0.8889 setup_slack_ns=0.065374 hold_slack_ns=0.005778

The ``lock`` check is not applicable in a clone outside the project's
folder. ``signoff lock`` passes in the project's own checkout and in CI.

The IR row was tried again and reads as before, 3.05% of VDD and 3.59% of
VSS at ``u_tile_3`` against 2%. The command gives the solver one power
figure for each instance, the whole tile included, in these lines of its
own IR script::

  foreach inst [$block getInsts] {
      set name [string map {\\ {}} [$inst getName]]
      if {[dict exists $::so::watts $name]} { psm::set_inst_power $inst [sta::cmd_scene] [dict get $::so::watts $name] }
  }

The solver draws a block's power where the block meets the grid nearest its
middle, so 27.5 of the tile's 31 mA enter within 10 um of the tile's centre
row. ``scripts/flat_ir.tcl`` stands in, drawing the tile's current along
its pins by the tile's own power map.

Project checks
--------------

Every project check passes.

==================================  ================================  ==============
Check                               Figure                            Limit
==================================  ================================  ==============
Floorplan, tile and top             pass                              as specified
SLVT share, tile and top            0.60% and 6.88%                   35%
Hold buffers, tile                  7.90%, 4,091 buffers              under 8%
Hold buffers, top                   6.43%, 5,302 buffers              under 8%
Static IR drop, tile share          0.46% VDD, 0.53% VSS              1%
Static IR drop, top share           1.53% VDD, 1.96% VSS              2%
Static IR drop, flat                1.99% VDD, 2.48% VSS              3%
Flat setup at SS, func              +5.5 ps, inside a tile            0 ps
Flat hold at FF, func and shift     +2.3 ps, inside a tile            0 ps
Flat hold at FF, input ports        +4.3 ps func, +5.1 ps shift       0 ps
Insertion, clk pin to any flop      484.7 ps at SS, 517.5 ps late     595 ps
Skew over both levels, clk          79.8 ps                           100 ps
Skew over both levels, ring_clk     26.0 ps                           100 ps
Insertion, ring_clk pin             216.7 ps                          reported only
Tap spread, clk                     1.4 ps                            20 ps
Tap spread, ring_clk                24.2 ps                           reported only
Scan shift, tile and top            5 and 9 chains flush              every chain
Four-state reset check              pass                              no unknown
==================================  ================================  ==============

Flat hold at FF in func, by path class::

  Class                  WNS (ps)     TNS (ps)  Violating  Endpoints
  inside a tile               2.3          0.0          0      36972
  tile to spine               3.8          0.0          0        189
  spine to tile              47.5          0.0          0        642
  tile to tile               79.8          0.0          0        110
  inside the spine            5.6          0.0          0      17764
  input to register           4.3          0.0          0       1080
  register to output         34.6          0.0          0        602

Flat setup at SS in func, by path class::

  inside a tile               5.5          0.0          0      36976
  tile to spine             507.5          0.0          0        189
  spine to tile             256.3          0.0          0        642
  tile to tile              307.2          0.0          0        110
  inside the spine           72.9          0.0          0      17787
  input to register         125.5          0.0          0       1086
  register to output         76.8          0.0          0        602

The port references that flat timing took from the top alone are
435.6 ps at SS and 275.1 ps at FF for ``clk`` in func, and 209.3 ps and
136.0 ps for ``ring_clk``.

Against the last build
----------------------

===============================  =====================  =====================
Figure                           top-signoff-7,         release-1
                                 flat-timing-5
===============================  =====================  =====================
Top setup, sign-off              +61.1 ps               +65.4 ps
Top hold at FF, sign-off         +1.6 ps                +5.8 ps
Top clock slew at TT             57.8 ps                43.4 ps
Flat hold at FF, func            -1.6 ps                +2.3 ps
Flat hold at FF, input ports     -1.6 ps                +4.3 ps
Hold buffers, top                6.25%                  6.43%
Wire length, top                 479,110 um             479,490 um
===============================  =====================  =====================

Not run or not checked
----------------------

The layout pictures are not part of ``make signoff``. They were drawn from
this run's final databases with ``flow/layout_image.py`` and
``flow/clock_image.py`` of commit 7b9fb40. The sign-off DRC ran on a sample
of windows, as it does by default (36 of the tile's 171 and 175 of the
top's 874).

Release runs
------------

``signoff run --release`` on each level of this build (6 jobs): the tile
gives SIGNOFF PASS with 28 checks. The top gives SIGNOFF FAIL with 29 checks
passing and ``ir`` failing, since the release bars allow no open item::

  SIGNOFF PASS edp_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL edp_slice (not signed off): 29 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt
