The slice on the new tile, with every shape inside the outline
==============================================================

Run top-route-17 built the slice from synthesis to GDS (``make top``,
8 threads) on the tile of run tile-route-2, whose scan chains are ordered by
clock leaf, with the floorplan of commit fea7f54: the spine's rows and the
core stop a row short of the north and south edges. Run flat-timing-7 times
both levels flat on it. The tile of run tile-route-3, the one that the next
release builds, differs from this run's tile in its scan order and its hold
buffers only, and the slice has not yet been built on it.

Floorplan
---------

The floorplan dropped the rows on both die edges and shrank the core, which
costs one spine row of 1,074 sites::

    Dropped row ROW_0 at y 0.000 um on the die edge
    Dropped row ROW_1378 at y 372.060 um on the die edge
    Core y 0.270 to 372.060 um

Both outline checks pass on the final database and on the GDS with the
tiles merged::

    note outline: 704552 shapes checked one by one, with 37314 routed nets and 0 of 579854 placed instances near the edge, in 10 s
    pass no shape past the die outline
    note top cell edp_slice, die 222.048 x 372.330 um, 165 cells, 48 layers
    pass no shape past the die outline

Clock trees and routing
-----------------------

The spine's tree balanced its register groups to the latest group and the
taps to the tile's new register arrival::

    Tap arrivals at slow: 292.8 292.8 292.5 292.5 ps
    Group means after balancing: 460.8 to 486.6 ps against target 474.0 ps, spine mean 444.2 ps

======================  ========  ========  ==================
Stage                   Setup SS  Hold FF   Source
======================  ========  ========  ==================
Clock tree, repaired    +28.2     +10.0     placement estimate
Global route, repaired  +58.9     +2.0      global routes
Routed, before the ECO  +45.7     -4.8      flow extraction
ECO, repaired           +74.4     +12.0     flow extraction
Final                   +58.1     +6.5      flow extraction
======================  ========  ========  ==================

Detailed routing ended with no violation, and the ECO's routing too. The
cell check on the final database::

    pass SLVT share 6.87% by area, the stricter reading (5.04% by count, 6.87% by area), limit 35%
    pass hold buffers 4731, 344.9 um2, 5.80% of 5944.7 um2 of standard cells, limit under 8%

Against run release-1 the top's hold buffers fell from 5,302 (6.43%) to
4,731 (5.80%).

What was not checked
--------------------

The sign-off command's run on this slice is run top-signoff-9. The shift
mode of flat timing, the scan flush, the reset check and the views were not
run on this build.
