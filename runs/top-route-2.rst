Routing of the top, second pass
===============================

Run top-route-2 routes the top built in run top-cts-2 on commit 436520b
(8 threads), with the denser grid of run top-grid-1.

Cause of the low trunk
----------------------

In run top-route-1 the router took the trunk onto M5 and the H-tree
branches onto M4, not M6 and M7 as the plan asks. The router holds to the
clock layers every non-leaf net typed as a clock, and it types as clocks
all the nets that the timer finds in a clock network when it starts. With
the clock layers at M6 and M7, the spine's 1,400 short tree nets crowded the
layers that the north buses need, so the clock layers had been widened to
M4 to M7.

Fix
---

``flow/top_groute.tcl`` now runs the first global route before the SDC is
read. With no clock defined the router types nothing as a clock, and the
stage types only the eight trunk and H-tree nets so. Those nets keep the
double-width rule and are held to M6 and M7, and the other 2,574 tree nets
route as signals. The stage gives them their type back and reads the SDC
before repair, and the nets that repair touches route again with clock
layers of M4 to M7. A trial on the tree of run top-cts-1 put the trunk and
H-tree on M6 and M7 in its guides, apart from the via stacks down to the
pins, and routed without overflow in five minutes.

Report lines::

  Double width on 8 trunk and H-tree nets, rule taken off 577 tree nets, 2574 other clock nets routed as signals
  [INFO GRT-0019] Found 0 clock nets.
  Total          5782242       1075508           18.60%             0 /  0 /  0
  Global routing at slow: setup WNS 41.9 ps, TNS 0.0 ps, hold WNS -7.4 ps
  Global routing at fast: setup WNS 208.9 ps, TNS 0.0 ps, hold WNS -25.4 ps
  [INFO RSZ-0032] Inserted 430 hold buffers.
  Repair at global routing at slow: setup WNS 49.0 ps, TNS 0.0 ps, hold WNS 12.1 ps
  Repair at global routing at fast: setup WNS 206.3 ps, TNS 0.0 ps, hold WNS -2.7 ps

==============================  ==================  ==================
Figure at global route          top-route-1         top-route-2
==============================  ==================  ==================
Overflow after repair           0                   0
Global route time               5 min               6 min
Setup WNS at SS, after repair   +20.6 ps            +49.0 ps
Hold WNS at FF, after repair    -15.3 ps            -2.7 ps
Hold buffers added              931                 430
M6 and M7 usage                 not recorded        8.6% and 11.6%
==============================  ==================  ==================

Detailed routing
----------------

Detailed routing started at 21:41 and left these violations after each
pass, against 12,979, 2,869, 2,242 and so on down to 3 in 66 minutes in run
top-route-1::

  13933 2676 2188 1097 750 678 520 467 450 445 331 191 190 139 138 134
  134 656 150 137 103 87 70 70 69 69 66 59 49 47 46 46 40 40 40 23 21
  21 21 10 10 10 10 10

The last ten were seven shorts on M2 and three rect-only markers on M6.
The run was stopped with the session during its 45th pass, six and a half
hours in, and wrote no database.

Cause of the slow passes
------------------------

The first two passes took 40 and 44 minutes, and the later ones 2 to 16
minutes each, against 66 minutes for the whole route of run top-route-1.
From the tenth pass on, each pass took about as much processor time as
elapsed time, so a few crowded regions held it on one thread. The pairs of
M7 straps every 5.4 um of the denser grid take almost a quarter of the M7
tracks, where the route put 116 mm of signal wire, and each crossing of an
M6 and an M7 strap holds a V6 array. The M7 pitch goes back to 21.6 um in
run top-route-3, which the trials of run top-grid-1 priced at 0.14 points
more drop (2.13% against 1.99% of VDD from the feed points to the tile
pins).

Open
----

* This run has no routed database, so the ECO stage, the final stage, the
  GDS and the sign-off run of the second pass did not run. Run top-route-3
  rebuilds the top from the grid stage with the M7 pitch relaxed.
