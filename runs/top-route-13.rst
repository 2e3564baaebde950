ECO with distinct names and a 12 ps hold margin
===============================================

Run top-route-13 ran the ECO stage of run top-route-12 again on the same
detailed route, with the clock leaf buffers and their nets on different
stems and hold repaired to 12 ps. It went on to GDS and a full sign-off run
(top-signoff-6, version 1.6d, 8 jobs, 40 minutes).

The names fixed every check that reads the netlist, and sign-off now finds
no data or clock pin over its slew limit. It fails only on the two stale
pending rows for slew, now removed, and on the same scan hop as before,
``u_kept/u_fifo/read_pointer[6]`` to ``u_intake/beat_data[400]/SI``, which
missed hold at FF by 2.4 ps. Report lines::

  [INFO RSZ-0038] Inserted 131 buffers in 117 nets.
  [INFO RSZ-0032] Inserted 1018 hold buffers.
  Repair at fast: setup WNS 230.7 ps, TNS 0.0 ps, hold WNS 12.0 ps
  Extracted at fast: setup WNS 200.7 ps, TNS 0.0 ps, hold WNS -2.4 ps
  SIGNOFF FAIL edp_slice (not signed off): 26 passed; failed: slack, clocks, electrical; open: ir

The hold miss did not come from routing. The slew repair moved 12 of the
flop's 14 loads behind a new buffer and left the scan input on the flop's
output, so its net fell from 17.7 fF to 5.0 fF and the flop's output 24 ps
faster. The ECO session had read the routed extraction and set no
estimate, so the timer gave each changed net a wire-load model, which read
this net's wire at 10.5 fF where the router laid 3.9 fF. The hold repair
therefore saw 14.8 ps of slack on the hop and left it. A trial of the stage
that estimates every net from placement before it reads the extraction
gives the changed net 4.0 fF, reads the hop at -1.8 ps after the slew
repair, and repairs it to +20.3 ps. The other nets keep their extracted
values, since the routed slack read the same before the repair (+62.7 ps
setup at SS, -3.9 ps hold at FF).

==================================  ================  ================
Figure                              top-signoff-5     top-signoff-6
==================================  ================  ================
Checks ending in error              6                 0
Setup at SS, sign-off               +60.8 ps          +52.3 ps
Hold at FF, sign-off                -2.7 ps           -2.4 ps
Data slew misses                    0                 0
Clock slew misses                   0                 0
Hold buffers in the ECO             178               1,018
Hold buffers, share of cell area    not measured      6.48%
Checks passing                      19                26
==================================  ================  ================

The project's checks on this database pass except flat timing, which
reads the same hop at -2.4 ps in func and shift at FF. Flat setup is
+5.5 ps inside a tile, skew 79.4 ps and insertion delay 517.0 ps. Run
top-route-14 is the build with the placement estimate in the ECO stage.
