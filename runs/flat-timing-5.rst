Flat timing of the top of run top-route-14
==========================================

Run flat-timing-5 times both levels flat, from their final netlists and
the flow's extraction, in func and shift at SS and FF (4 minutes). It
fails on hold at FF in func, on two input-port endpoints of the spine's
row store. Every other class and every clock figure passes. Report lines::

  PASS func_slow setup WNS 5.5 ps, TNS 0.0 ps, 0 violating endpoints
  FAIL func_fast hold WNS -1.6 ps, TNS -2.0 ps, 2 violating endpoints
  PASS shift_fast hold WNS 2.3 ps, TNS 0.0 ps, 0 violating endpoints
  PASS func_slow skew 79.5 ps (limit 100 ps)
  PASS func_slow taps_clk 1.0 ps over u_tile_0 to u_tile_3 (limit 20 ps)
  PASS func_slow insertion 484.2 ps, 517.1 ps late (limit 595 ps)

The worst path runs from ``act_rsp_data[205]`` through a hold buffer and
a port buffer to ``u_spine/u_rows/pin_data[205]``. The top alone reads it
at +1.7 ps on the same extraction. Flat timing takes the input delay from
a mean register arrival 3.4 ps earlier (252.1 ps against 255.5 ps), as in
run flat-timing-3, so the path needs a few picoseconds more than the top's
own repair gave it. The ECO repaired it on a placement estimate of its new
hold buffer's nets and read it at 12 ps or more.

==========================  ==================  ==================
Figure                      flat-timing-4       flat-timing-5
==========================  ==================  ==================
Setup at SS, func           +5.5 ps             +5.5 ps
Hold at FF, func            +1.0 ps             -1.6 ps
Hold at FF, shift           +2.3 ps             +2.3 ps
Skew over both levels       79.2 ps             79.5 ps
Tap spread                  0.8 ps              1.0 ps
Insertion delay             484.6 ps            484.2 ps
==========================  ==================  ==================

The miss stands in the pending list under ``flat_timing``. The ``ring_clk``
taps spread 23.6 ps over the four tiles, which the script reports without a
limit.
