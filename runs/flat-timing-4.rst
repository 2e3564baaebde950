Flat timing of the top of run top-route-11
==========================================

Run flat-timing-4 times both levels flat, from their final netlists and the
flow's extraction, in func and shift at SS and FF (4 minutes). Every session
passed, the input ports included, which failed in run flat-timing-3.
Report lines::

  PASS func_slow setup WNS 5.5 ps, TNS 0.0 ps, 0 violating endpoints
  PASS func_fast hold WNS 1.0 ps, TNS 0.0 ps, 0 violating endpoints
  PASS shift_fast hold WNS 2.3 ps, TNS 0.0 ps, 0 violating endpoints
  PASS func_slow skew 79.2 ps (limit 100 ps)
  PASS func_slow taps_clk 0.8 ps over u_tile_0 to u_tile_3 (limit 20 ps)
  PASS func_slow insertion 484.6 ps, 517.4 ps late (limit 595 ps)

==========================  ==================  ==================
Figure                      flat-timing-3       flat-timing-4
==========================  ==================  ==================
Setup at SS, func           -21.6 ps            +5.5 ps
Hold at FF, func            -5.5 ps             +1.0 ps
Hold at FF, shift           -3.5 ps             +2.3 ps
Skew over both levels       82.0 ps             79.2 ps
Tap spread                  1.4 ps              0.8 ps
Insertion delay             486.8 ps            484.6 ps
==========================  ==================  ==================

The hold margin of 1.0 ps at FF in func is thin. The worst setup path is
inside a tile, whose own margin is 1.5 ps.
