Routing of the top to GDS, sixth pass
=====================================

Run top-route-9 rebuilds the top from the power grid stage (8 threads) with
the trunk and H-tree at 96 nm, the clk pin as wide, the port and hold
buffers padded by one site, the SDC read after the wire estimate at global
routing, and the ECO stage reading the route stage's own SPEF. It is the
first top that ``make top`` takes to GDS.

Global route
------------

The global route has no overflow, and its usage is lower than in run
top-route-6, since the padded buffers no longer crowd the spine's corners.
With the SDC read after the estimate, the input paths read as sign-off
reads them, and repair added 627 hold buffers. Report lines::

  Total          6147780       1062357           17.28%             0 /  0 /  0
  Global routing at slow: setup WNS 31.3 ps, TNS 0.0 ps, hold WNS -24.8 ps
  Global routing at fast: setup WNS 230.4 ps, TNS 0.0 ps, hold WNS -37.6 ps
  [INFO RSZ-0032] Inserted 627 hold buffers.
  Repair at global routing at fast: setup WNS 190.6 ps, TNS 0.0 ps, hold WNS 3.7 ps

Detailed route
--------------

The detailed route ended clean after seven passes, in 47 minutes, where
run top-route-6 stopped at 30 violations after 22 passes. The 27 markers
at the spine's northwest corner are gone with the pile of buffers there.
Report lines::

  [INFO DRT-0199]   Number of violations = 11782.
  [INFO DRT-0199]   Number of violations = 1233.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 05:49:32, elapsed time = 00:46:33, memory = 22156.30 (MB), peak = 25334.48 (MB)

ECO stage
---------

The flow's extraction of the routed wires found two input paths 17.6 ps
short at SS, hold 2.6 ps short at FF and 48 slew misses. Repair swapped
two cells to a faster flavour and added 18 slew and 5 hold buffers::

  Routed at slow: setup WNS -17.6 ps, TNS -18.1 ps, hold WNS 9.8 ps
  Routed at fast: setup WNS 181.8 ps, TNS 0.0 ps, hold WNS -2.6 ps
  Routed: 48 slew and 0 load misses
  Repair at slow: setup WNS 12.0 ps, TNS 0.0 ps, hold WNS 13.0 ps
  Repair at fast: setup WNS 184.5 ps, TNS 0.0 ps, hold WNS 2.2 ps

The earlier failure, pins lost across 5,431 nets, did not come back once
the stage read the route stage's SPEF instead of extracting in its own
session. Its routing still fails, in two ways.

The first detailed route of the stage stopped with DRT-1231 on the scan
enable pin of ``u_spine/u_kept/u_fifo/g_entry[14].entry[18]``, an old flop
whose nets the repair had not touched. Clearing the wires of the 745 cells
within 1 um of the 27 changed cells beforehand did not prevent it. The
stage's retry cleared that flop's nets and its neighbours' and routed again,
but the 1,200 cleared nets, routed among the standing wires, stuck at 1,116
violations from the fifth pass to the twentieth, most of them shorts::

  Unrouted 28 nets of 27 new, resized or moved cells
  Unrouted 1172 more nets of 745 cells within 1 um of them
  No access point at u_spine/u_kept/u_fifo/g_entry\[14\].entry\[18\]$_DFF_P_/SE, routing its cell's nets again
  [INFO DRT-0199]   Number of violations = 5275.
  [INFO DRT-0199]   Number of violations = 1116.

The final stage then stopped on two overlaps. Both were cells that repair
had upsized and the stage had held in place while it legalised the new
ones. The stage now holds only cells whose master is unchanged, which has
not run yet.

Final stage
-----------

Since the ECO database is unusable, the final stage, GDS and netlist were
made from the clean detailed route by hand, with ``FINAL_INPUT`` naming the
route stage's database and the commands of the build file, as in run
top-route-6. The misses that the ECO stage found stand unrepaired.

==============================  ==================  ==================
Figure                          top-route-6         top-route-9
==============================  ==================  ==================
Global-route overflow           0                   0
Route passes and time           22, 68 min          7, 47 min
Violations at the route's end   30                  0
Setup SS, flow's extraction     +9.2 ps (early      -17.6 ps (sign-off's
                                reference)          reference)
Hold FF, flow's extraction      -14.4 ps            -2.6 ps
Slew misses, flow's extraction  18                  48
ECO stage                       crashed             stuck at 1,116
Final database and GDS          by hand             by hand
==============================  ==================  ==================

Open
----

* ``make top`` does not yet give a usable top. Its ECO stage ends with
  1,116 route violations and its database stopped the final stage, so this
  run's final database was made by hand from the route.
* The setup, hold and slew misses of the routed top are unrepaired.
