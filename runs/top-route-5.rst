Routing of the top with pins on free stretches
==============================================

Run top-route-5 rebuilds both levels from an empty build folder on commit
7e58ccc (8 threads). The tile repeats its earlier figures (run
tile-signoff-5). The top carries the pin change that run top-route-4
proposed. The pins of each edge are spread over its free stretches between
the M7 straps, not over the whole edge, and the reroute of marked nets
after the detailed route is gone.

Pins
----

The change did what it was meant to do at the edge. Report lines::

  Placed 1041 pins on the top edge, M7, over 204.9 um free from 1.0 to 221.0 um
  Placed 545 pins on the bottom edge, M7, over 204.9 um free from 1.0 to 221.0 um
  north pins 1041, min gap 128 nm, gaps under 0.1 um 0

Run top-route-4 counted 94 gaps under 0.1 um between adjacent north pins
and a smallest gap of 64 nm. The average gap falls from 0.21 um to 0.20 um,
since the pins now share the free length only.

Clock tree and global route
---------------------------

The clock tree stage came out close to run top-route-3. Global routing had
no overflow, but its repair added 96 hold buffers against 960, and it left
hold misses at FF. Report lines::

  [INFO RSZ-0032] Inserted 4627 hold buffers.
  Clock tree stage at fast: setup WNS 224.5 ps, TNS 0.0 ps, hold WNS 6.4 ps
  Total          6147744       1083208           17.62%             0 /  0 /  0
  [INFO RSZ-0032] Inserted 96 hold buffers.
  Repair at global routing at slow: setup WNS 2.3 ps, TNS 0.0 ps, hold WNS 11.8 ps
  Repair at global routing at fast: setup WNS 207.1 ps, TNS 0.0 ps, hold WNS -13.7 ps

The repair itself ended at +5.0 ps with its 5 ps margin. The miss appears
after legalisation and the incremental global route. Timed again from the
saved database, nine endpoints at FF miss hold, the worst by 10.8 ps at
``u_spine/u_intake/beat_data[120]``, all in the spine's intake and row
registers.

Detailed routing
----------------

The first pass took 16.5 minutes, against 35 minutes for the same pass in
run top-route-3 on the machine used before. The count of violations fell
far more slowly than in run top-route-3::

  top-route-5  14861 4669 4552 3410 3281 3189 2970 2789 2733 2639
  top-route-3  13158 2517 1917  614  413  369  284  284  228  206

After the tenth pass, most markers were shorts and end-of-line keep-out
markers on M2 to M5::

  Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  Short              289     21    232      5    187      5     49      0     34      5      6
  eolKeepOut         192      0    275      0    464      0    153      0     36      0      3

The route was stopped in its eleventh pass, after 64 minutes, because it
would not have come near zero within its 22 passes. The router writes its
marker report only at the end, so where the markers lay was not read. The
cause is therefore not known. The moved pins move the spine's input cells,
and this placement routes much harder than the one before, for a reason
that no report of this run shows.

==============================  ==================  ==================
Figure                          top-route-3         top-route-5
==============================  ==================  ==================
North pin gaps under 0.1 um     94                  0
Hold buffers at global route    960                 96
Hold FF after GR repair         +3.2 ps             -13.7 ps
Violations after 10 passes      206                 2,639
==============================  ==================  ==================

Decision
--------

The pins go back to the even spread over the whole edge, which at 8
threads rebuilds the global route of run top-route-3. Its route is known
to end at about 30 violations after 22 passes. The 27 markers beside the
piled ``act_rsp_data`` pins stay open in that case. A pin change should be
judged at global route with a short detailed route trial before it enters
the flow.

Open
----

* The cause of the slow convergence is not known, since no marker report
  was written.
* The piled pins of run top-route-4 remain in the flow.
