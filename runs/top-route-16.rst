ECO with changed nets timed without wire
========================================

Run top-route-16 ran the ECO stage of commit 8c678cc on the detailed route
of run top-route-11, then the final stage, in a scratch build folder
(8 threads). Sign-off's timing, clock and electrical checks then read the
result (run top-signoff-8).

The hold that sign-off lost after the ECO came from the nets that the
repair itself changed. The stage times those nets on their placement
estimate, which read 8.7 ps more delay than the routed wires on the worst
input-port path of run top-route-14. The reference register of the port
budgets was not the cause. The one that the stage takes with both corners
loaded sits 0.1 ps from the FF mean. The hold repair now runs with a wire
model of almost no resistance and capacitance, so that a changed net counts
on no wire delay that routing may not give, and the stage restores the
platform's model after it. The margin stays at 12 ps. The clock leaf split
now starts at 50 ps, since a leaf under 55 ps rose to 57.8 ps after the die
was routed again (run top-signoff-7). Report lines::

  Routed: 8 clock leaf nets over 50 ps
  Split clknet_3_3__leaf_u_spine\/u_rows\/second_clk (68.2 ps, 10 sinks) into 2 groups
  [INFO RSZ-0032] Inserted 991 hold buffers.
  Repair at fast: setup WNS 230.7 ps, TNS 0.0 ps, hold WNS 12.0 ps
  [INFO DRT-0199]   Number of violations = 0.
  Extracted at fast: setup WNS 218.8 ps, TNS 0.0 ps, hold WNS 5.8 ps

==================================  ================  ================
Figure                              top-route-14      top-route-16
==================================  ================  ================
Clock leaves split                  3                 8
Hold buffers added by the ECO       745               991
Hold buffers, share of cell area    6.25%             6.43%
Markers after the ECO's route       0                 0
Route time of the ECO               34 min            41 min
Setup at SS, final extraction       +66.7 ps          +71.4 ps
Hold at FF, final extraction        +5.7 ps           +5.8 ps
Setup, sign-off                     +61.1 ps          +65.4 ps
Hold at FF, sign-off                +1.6 ps           +5.8 ps
Clock slew at TT, sign-off          57.8 ps           43.4 ps
Data slew at SS, sign-off           0.294 ns          0.294 ns
==================================  ================  ================

The hold margin is 12 ps because a repair to 12 ps left 5.7 to 5.8 ps on
the final extraction both times, and sign-off now agrees with the final
extraction within a picosecond on the worst path. The leaf threshold is
50 ps because routing again raised a leaf by 2.8 ps, and 5 ps below the
55 ps goal covers that twice. Neither is a limit. The run was a preview of
the release build's ECO on the same route, so no GDS, DRC or LVS was run
on it.
