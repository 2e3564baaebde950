ECO on placement estimates for the changed nets
===============================================

Run top-route-14 ran the ECO stage of commit d966a2a on the detailed route
of run top-route-11 and went on to GDS through ``make top`` (8 threads).
The stage now estimates every net from placement before it reads the
routed extraction, so that the nets its repairs change are timed on their
placement estimate instead of a wire-load model (run top-route-13).

The slew repair and the clock leaf split gave the same cells as in run
top-route-13. The hold repair now saw the scan hop that sign-off had
failed, and repaired 835 endpoints with 745 buffers in place of 1,018. The
route ended clean after 7 passes in 34 minutes. The final stage's
extraction agrees with the repair within a few picoseconds. Report lines::

  Split clknet_3_3__leaf_u_spine\/u_rows\/second_clk (68.2 ps, 10 sinks) into 2 groups
  [INFO RSZ-0038] Inserted 132 buffers in 117 nets.
  [INFO RSZ-0032] Inserted 745 hold buffers.
  Repair at fast: setup WNS 230.7 ps, TNS 0.0 ps, hold WNS 12.0 ps
  [INFO DRT-0199]   Number of violations = 0.
  Extracted at slow: setup WNS 66.7 ps, TNS 0.0 ps, hold WNS 15.7 ps
  Extracted at fast: setup WNS 218.5 ps, TNS 0.0 ps, hold WNS 5.7 ps

==================================  ================  ================  ================
Figure, final stage's extraction    top-route-11      top-route-13      top-route-14
==================================  ================  ================  ================
Setup at SS                         +63.9 ps          +46.7 ps          +66.7 ps
Hold at FF                          +3.8 ps           -2.4 ps           +5.7 ps
Buffers added by the ECO            95                1,155             883
Hold buffers, share of cell area    5.42%             6.48%             6.25%
Markers after the ECO's route       0                 0                 0
Wire length                         478,120 um        479,360 um        479,110 um
==================================  ================  ================  ================

The ECO's own figures still read better than the final ones on the
changed nets, since their placement estimate leaves out the router's
detours. One input-port path that the repair left at 12 ps or more reads
+1.7 ps at the top and -1.6 ps flat (run flat-timing-5). Sign-off's figures
are in run top-signoff-7.
