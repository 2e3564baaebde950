ECO with the whole die routed again
===================================

Run top-eco-2 is the ECO stage of commit 6a58e35 on the route of run
top-route-9, in the build with 8 threads. After its repair the stage now
takes the wires off every signal net and routes the whole die again inside
the guides that the route stage saved, instead of routing the changed nets
among the standing wires, which had stuck at 1,116 markers.

The repair read the route stage's SPEF and met both corners with the new
6 ps margins. Report lines::

  Routed at slow: setup WNS -17.6 ps, TNS -18.1 ps, hold WNS 9.8 ps
  Routed at fast: setup WNS 181.8 ps, TNS 0.0 ps, hold WNS -2.6 ps
  [INFO RSZ-0038] Inserted 18 buffers in 36 nets.
  [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
  [INFO RSZ-0032] Inserted 48 hold buffers.
  Repair at slow: setup WNS 12.0 ps, TNS 0.0 ps, hold WNS 13.0 ps
  Repair at fast: setup WNS 184.5 ps, TNS 0.0 ps, hold WNS 6.0 ps
  Unrouted 71 nets of 70 new, resized or moved cells
  Unrouted the other 37992 nets

The detailed route followed the route stage's own course. Its first pass
ended at 11,398 markers in 14 minutes (the route stage's, 11,782 in 17), and
its second pass stood at 8,445 markers at 40% when the run was stopped, to
free the memory (25 GB) for the route of run top-route-10, whose pins had
moved. No database was written.

==========================  ================  ================
Figure                      Route stage       This ECO
==========================  ================  ================
Setup at SS, flow's SPEF    -17.6 ps          +12.0 ps (repair)
Hold at FF, flow's SPEF     -2.6 ps           +6.0 ps (repair)
Slew misses                 48                16 (repair)
Markers after pass 0        11,782            11,398
==========================  ================  ================

Not done: the rest of the route, and any timing after it. Whether the
re-route keeps the repair's slack is left to the ECO stage of the next
build that needs one. The 16 slew misses left by the repair are the long
port nets over the tiles, which no buffer in the spine can shorten.
