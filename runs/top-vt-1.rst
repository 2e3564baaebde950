Vt swaps on the routed top
==========================

Run top-vt-1 is a trial in a scratch session on the detailed route of run
top-route-9, with the route stage's SPEF and the SDC read after it (4
threads, a minute). It asks how far the misses that the ECO stage could not
route can be closed by swapping cells between flavours, which keeps every
footprint and needs no routing. Nothing of it is in the build.

``repair_timing -setup -sequence vt_swap`` stopped with a segmentation
fault on the two setup endpoints. Swapping by script instead took every
non-scan cell on the failing paths to SLVT for setup, and then every LVT
or SLVT cell on the failing hold paths at FF to RVT. Report lines::

  Routed at slow: setup WNS -17.6 ps, TNS -18.1 ps, hold WNS 9.8 ps
  Routed at fast: setup WNS 181.8 ps, TNS 0.0 ps, hold WNS -2.6 ps
  After setup swaps (8) at slow: setup WNS 12.0 ps, TNS 0.0 ps, hold WNS 9.8 ps
  After hold swaps (3) at fast: setup WNS 184.5 ps, TNS 0.0 ps, hold WNS -1.0 ps

==========================  ==================  ==================
Figure, flow's extraction   Routed              After 11 swaps
==========================  ==================  ==================
Setup at SS                 -17.6 ps (2)        +12.0 ps
Hold at FF                  -2.6 ps             -1.0 ps
Slew misses                 48                  not rerun
==========================  ==================  ==================

Open
----

* The eight setup swaps are hold and input buffers, and the three hold
  swaps are input buffers. The rest of each hold path is RVT already, so
  the last picosecond of hold needs a buffer and routing.
* The slew misses at the hold buffers' inputs need routing too.
* The swapped database was not written, and sign-off did not run on it.
