Routing of the top, third pass
==============================

Run top-route-3 rebuilds the top from the grid stage on commit 2251ea6
(8 threads), with the M7 straps back to a pair every 21.6 um. M6 keeps a
pair every 5.4 um and the M8 and M9 mesh a pair every 5 um. Run
top-route-2 explains why.

Clock tree and global route
---------------------------

Report lines::

  Scan order by leaf: hops across leaves 7086 to 1227, hop wire 17592 to 24408 um
  Tap arrivals at slow: 292.7 292.7 292.4 292.4 ps
  [INFO RSZ-0032] Inserted 4719 hold buffers.
  Clock tree stage at slow: setup WNS 13.7 ps, TNS 0.0 ps, hold WNS 13.7 ps
  Clock tree stage at fast: setup WNS 221.3 ps, TNS 0.0 ps, hold WNS 6.2 ps
  Total          6147773       1074870           17.48%             0 /  0 /  0
  [INFO RSZ-0032] Inserted 960 hold buffers.
  Repair at global routing at slow: setup WNS 11.3 ps, TNS 0.0 ps, hold WNS 17.8 ps
  Repair at global routing at fast: setup WNS 184.9 ps, TNS 0.0 ps, hold WNS 3.2 ps

Detailed routing
----------------

The first two passes took 35 and 32 minutes, and the next sixteen about
two minutes each, against seven minutes in run top-route-2. The count of
violations after each pass was::

  13158 2517 1917 614 413 369 284 284 228 206 174 160 160 143 139 110
  110 110 62 41 41 31 30 30 30 30 30 28 28 26 26 26 ... 25

From the 30th pass on it stayed at 25 or 26, with four shorts on M2, five
on M4, nine spacing and end-of-line markers on M2 to M4, two cut-spacing
markers and the three rect-only markers on M6 at the clk pin. The
"stubborn tiles" passes took up to 28 minutes each. At 11:24 the route
was still running in its last passes, six and a half hours after it
started, and had written no database.

============================  ==================  ==================
Figure                        top-route-2         top-route-3
============================  ==================  ==================
M7 strap pitch                5.4 um              21.6 um
Global route overflow         0                   0
Hold FF after GR repair       -2.7 ps             +3.2 ps
First two passes              40 and 44 min       35 and 32 min
Violations after 30 passes    47                  26
============================  ==================  ==================

Open
----

* The route has not ended, so the ECO stage, the final stage, the GDS, the
  top's sign-off run and the project checks on this pass have not run.
* Twenty-two of the last markers lie on M2 to M4 and do not move between
  passes. Their places have not been read, since the router writes its
  marker report only at the end.
