Top to GDS with the pins over the spine and the whole-die ECO
=============================================================

Run top-route-11 built the top from its power grid to GDS by ``make top``
on commit 35e5033 (8 threads), with the pins kept two tracks
from every supply strap. It is the first build in which every stage of
``make top`` ran unattended, the ECO included.

Its global-route stage first repaired hold with a 20 ps margin. That put
11,094 endpoints under repair, whose first pass had not ended after 10
minutes, so the run was stopped and the stage went back to 5 ps. The
routed misses were left to the ECO stage.

The detailed route ended clean after 7 passes in 34 minutes. The ECO stage
read the routed parasitics, found hold 3.9 ps short at FF and one slew
miss, inserted 10 buffers and 85 hold buffers, took the wires off every
signal net and routed the die again inside the saved guides. That route
ended clean after 5 passes in 27 minutes, and the final stage's
extraction kept the repair's slack. Report lines::

  [INFO DRT-0199]   Number of violations = 0.
  Routed at slow: setup WNS 62.7 ps, TNS 0.0 ps, hold WNS 3.3 ps
  Routed at fast: setup WNS 225.5 ps, TNS 0.0 ps, hold WNS -3.9 ps
  Routed: 1 slew and 0 load misses
  [INFO RSZ-0032] Inserted 85 hold buffers.
  Repair at fast: setup WNS 225.6 ps, TNS 0.0 ps, hold WNS 6.0 ps
  Unrouted the other 36819 nets
  [INFO DRT-0199]   Number of violations = 0.
  Extracted at slow: setup WNS 63.9 ps, TNS 0.0 ps, hold WNS 10.2 ps
  Extracted at fast: setup WNS 215.7 ps, TNS 0.0 ps, hold WNS 3.8 ps

==================================  ================  ================
Figure, flow's extraction           top-route-9       top-route-11
==================================  ================  ================
Setup at SS after the route         -17.6 ps          +62.7 ps
Hold at FF after the route          -2.6 ps           -3.9 ps
Slew misses after the route         48                1
Markers after the route             0                 0
ECO                                 failed            0 markers
Setup at SS, final                  by hand           +63.9 ps
Hold at FF, final                   by hand           +3.8 ps
Wire length                         623,337 um        478,120 um
==================================  ================  ================

The final stage reads its SDC before the parasitics, so its port budgets
take their reference register from unextracted clock arrivals, and its
hold figure at FF is 2.2 ps under the ECO's own. Sign-off's figures are in
run top-signoff-4.
