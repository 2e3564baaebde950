Routing of the top, fourth pass
===============================

Run top-route-4 routes the top again from the global route that run
top-route-3 saved, on commit 07420c6 (8 threads). Run top-route-3 spent 21
passes and more than two hours on its last six markers, so the detailed
route now stops after 22 passes. The stage then reads the router's marker
report, takes the wires off each signal net that a marker names, and routes
those nets again from their guides with a second cap of 20 passes.

Detailed routing
----------------

With the same input and thread count, the first 22 passes repeat run
top-route-3 exactly. The count of violations after each pass was::

  13158 2517 1917 614 413 369 284 284 228 206 174 160 160 143 139 110
  110 110 62 41 41 31 30

The capped route took 2 hours 22 minutes and wrote its database before the
reroute. Report lines::

  [INFO DRT-0267] cpu time = 12:18:32, elapsed time = 02:21:58, memory = 22372.66 (MB)
  Unrouted 28 nets at 30 marked nets

The reroute of the marked nets began with a full first pass of its own,
which took 33 minutes over the whole die and left 273 violations. Report
lines::

  [INFO DRT-0199]   Number of violations = 273.
  [INFO DRT-0267] cpu time = 04:12:48, elapsed time = 00:33:12, memory = 23426.86 (MB)

Its later passes had not ended when this record was written.

Where the markers lie
---------------------

The marker report now exists, and it shows one crowded spot. All 27 signal
markers lie within 2 um by 5 um at x 87 to 89 um, y 367 to 372 um, just
below the top edge of the die (372.3 um). The nets there are the
``act_rsp_data`` input pins and the buffers behind them. The other three
markers are the rect-only markers on M6 at the clk pin, which the ECO stage
takes the rule off.

The pin script spreads the 1,041 north pins evenly over the edge and moves
each pin that falls on an M7 strap to the next free track. The pins that a
strap pair displaces therefore pile up on adjacent tracks beside it. Bits
165 to 174 sit on ten tracks in a row, 64 nm apart, and the bits before them
0.19 to 0.26 um apart, against 0.21 um on average. The fix is to spread the
pins over the free stretches of the edge only. A trial of that change on the
saved grid database of run top-route-3 left 3 gaps under 0.1 um between
adjacent north pins, against 94 with the current script. It changes the
floorplan, so the top would be placed and routed again after it, and it is
not yet in the flow.

============================  ==================  ==================
Figure                        top-route-3         top-route-4
============================  ==================  ==================
Passes of the first route     49, not ended       22
Time of the first route       more than 6 hours   2 h 22 min
Violations at its end         25                  30
Marker report                 not written         written
============================  ==================  ==================

Checks on the global route
--------------------------

While the route ran, ``scripts/check_targets.sh`` read the saved global
route of run top-route-3 in place of a final database. Report lines::

  pass SLVT share 6.81% by area, the stricter reading (4.93% by count, 6.81% by area), limit 35%
  pass hold buffers 5679, 414.0 um2, 6.90% of 6003.0 um2 of standard cells, limit under 8%
  FAIL the solver drew 192.00 mW, 210.23 mW expected

The flat IR check stopped, as it must when the solver's power falls short
of the STA power. The likely cause is that the final stage, not the earlier
ones, joins the open supply pins of the script-made clock cells, so part of
the top's power has no rail in this database. That cause has not been
confirmed, and the check has not yet run on a final database of this pass.

Open
----

* The reroute of the 28 marked nets, the ECO stage, the final stage, the
  GDS, the top's sign-off run and the project checks on this pass had not
  ended when this record was written.
* The pin fix above is not yet made or tried. That the piled pins cause the
  markers rests on where the markers lie, not on a run without them.
