First route with the pins over the spine
========================================

Run top-route-10 built the top from its power grid on commit 8e8df67, the
first with every north and south pin over the spine (trial top-pins-1), in
the build with 8 threads. Its global route repeated the trial's figures
exactly. Detailed routing took 38 minutes against 47 in run top-route-9, on
24% less wire, and ended at one marker after 22 passes (four after pass 6).
Report lines::

  [INFO DRT-0199]   Number of violations = 9588.
  [INFO DRT-0199]   Number of violations = 1.
  Total wire length = 470702 um.
  violation type: Metal Spacing
          srcs: net:VDD net:act_rsp_data[504]
          bbox = (125.9520, 372.0850) - (126.0000, 372.3300) on Layer M5
  Routed at slow: setup WNS 60.0 ps, TNS 0.0 ps, hold WNS -2.9 ps
  Routed at fast: setup WNS 238.5 ps, TNS 0.0 ps, hold WNS -9.7 ps
  Routed: 0 slew and 0 load misses

The marker is an M5 pin placed exactly one track pitch (48 nm) from a
120 nm supply strap, which the wide-wire spacing rule does not allow. The
pin placer now keeps two pitches from every strap.

The slew misses are gone, and setup at SS has 60 ps to spare. Hold fell
from +4.0 ps at global route to -9.7 ps at FF, on 103 endpoints, at input
ports whose buffers now stand beside their pins. The worst path is
``key_data[278]`` through ``input741`` straight to
``u_spine/u_intake/beat_data[278]``, where the capture clock arrives 29 ps
after the port budget's reference register. The global-route stage now
repairs hold with 20 ps to spare instead of 5 ps, so that the routed top
needs no ECO, and the ECO stage starts only below 3 ps at either corner.

==============================  ================  ================
Figure                          top-route-9       top-route-10
==============================  ================  ================
Wire length, detailed route     623,337 um        470,702 um
Detailed route time             47 min            38 min
Markers after the route         0                 1
Setup at SS, flow's SPEF        -17.6 ps          +60.0 ps
Hold at FF, flow's SPEF         -2.6 ps           -9.7 ps
Slew misses                     48                0
==============================  ================  ================

The run was stopped in its ECO stage, which had inserted 102 hold buffers
and begun to route the die again, because the pin fix needed a new build
from the power grid in any case. No final database, GDS or sign-off came
from it.
