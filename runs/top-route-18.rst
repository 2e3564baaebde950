The slice on the release tile, missing setup in the kept queue
==============================================================

Run top-route-18 built the slice from its floorplan to GDS (``make top``,
8 threads) on the tile of run tile-route-3, in the same build folder as that
tile, from commit fea7f54. It is the first slice on the tile that the next
release builds. It misses setup at SS on the flow's extraction, so the
sign-off command was not run on it.

Result
------

======================  ========  ========  ==================
Stage                   Setup SS  Hold FF   Source
======================  ========  ========  ==================
Clock tree, repaired    +45.2     +8.5      placement estimate
Global route, repaired  +0.9      +3.0      global routes
Routed, before the ECO  -19.7     -7.1      flow extraction
ECO, repaired           +8.6      +12.0     repair's estimate
Final                   -40.4     +3.4      flow extraction
======================  ========  ========  ==================

::

    Extracted at slow: setup WNS -40.4 ps, TNS -403.0 ps, hold WNS 20.2 ps
    Extracted at fast: setup WNS 223.4 ps, TNS 0.0 ps, hold WNS 3.4 ps

Ten endpoints miss, all the ``out_data`` register of the spine's kept queue,
from its read pointer. The worst path::

     8   11.3  146.2  123.9  584.0 ^ u_spine/u_kept/u_fifo/read_pointer[0]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
    26   19.0  129.3   76.2  660.2 v u_spine/u_kept/u_fifo/_06551_/Y (INVx2_ASAP7_75t_L)
    75   59.3   50.2   37.7  835.3 v u_spine/u_kept/u_fifo/wire12180/Y (BUFx16f_ASAP7_75t_R)
    60   46.1  104.3  143.9  979.2 v u_spine/u_kept/u_fifo/place6177/Y (BUFx5_ASAP7_75t_L)
     1    0.9   24.2  129.6 1108.8 v u_spine/u_kept/u_fifo/_10263_/Y (OA211x2_ASAP7_75t_R)
                      460.1  460.1   clock network delay (propagated)   (launch)
                      402.6 1291.5   clock network delay (propagated)   (capture)

Cause
-----

The read pointer's low bit selects among the queue's entries. Its net fans
out through a tree of buffers to more than a hundred mux inputs, and its last
BUFx5 drives 60 of them and 46 fF with a 104 ps slew, which costs 144 ps in
the buffer and 130 ps in the mux behind it. The capture register also sits
57 ps earlier on the tree than the read pointer. The ECO's repair judged the
path at +8.6 ps on its estimate, and the routes that its whole-die reroute
gave were 49 ps slower. The same path passed by a wide margin in run
top-route-17, whose placement differs, so the path is sensitive to where the
placer puts the select tree rather than to the tile.

The fix is for the next session: repair the select tree's fan-out and size
at the ECO with a setup margin that covers the gap between the repair's
estimate and the extraction, and read the path again on the routed
database before the release build.

What else was measured
----------------------

::

    pass hold buffers 4837, 352.6 um2, 5.92% of 5957.1 um2 of standard cells, limit under 8%
    pass no shape past the die outline

The sign-off command, flat timing, the scan flush and the views were not run
on this slice.
