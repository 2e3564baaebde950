North and south pins over the spine
===================================

Run top-pins-1 is a trial of the top from its power grid to global route,
in a scratch folder with 6 threads (12 minutes), on the floorplan of run
top-route-9. It changes only the pin placement.

In run top-route-9 the north and south pins were spread along the whole
edge, and the routed port nets showed why the key and row-data ports missed.
Of the 1,674 port nets, 493 routed more than twice their bounding box, and
the worst ran 7.5 times it. The net of ``key_data[199]`` has a bounding box
of 56 um and routed 358 um, 232 um of it on M7. Global routing had already
laid that path: its guide drops on M7 from the pin over the north-west tile
to y = 295 um and zigzags east on M6 into the spine. Over a tile M6 is the
one free horizontal layer, so about 500 nets from pins over the tiles must
enter the spine across its side edges, and the global router spread them
down the edges until each found a free M6 track. Those long port wires gave the 24 slew misses at hold-buffer inputs (worst
0.530 ns at ``hold14497/A``, the first load of ``key_data[199]``) and the
two setup misses of run top-signoff-3.

The fix stands every north and south pin over the spine, between 81.5 um and
140.5 um, on M7 and M5 by turns, in the same bit order as before. Each port
net then drops straight to its register in the spine. Report lines::

  Placed 521 pins on the top edge, M7, from 81.5 to 140.5 um
  Placed 520 pins on the top edge, M5, from 81.5 to 140.5 um
  [INFO GRT-0018] Total wirelength: 523713 um
  Repair at global routing at slow: setup WNS 45.6 ps, TNS 0.0 ps, hold WNS 18.6 ps
  Repair at global routing at fast: setup WNS 251.1 ps, TNS 0.0 ps, hold WNS 4.0 ps

======================================  ================  ================
Figure at global route                  top-route-9       top-pins-1
======================================  ================  ================
Overflow                                0                 0
Wire length                             680,009 um        523,713 um
M6 and M7 demand                        8.5% and 9.9%     1.1% and 2.3%
M3 and M5 demand                        41.2% and 34.7%   47.7% and 33.7%
Setup at SS before repair               +31.3 ps          +20.8 ps
Setup at SS after repair                +18.2 ps          +45.6 ps
Hold at FF before repair                -37.6 ps          -20.6 ps
Hold at FF after repair                 +3.7 ps           +4.0 ps
Hold buffers inserted at global route   627               527
Spine cells after repair                37,362            33,518
======================================  ================  ================

The change moves the burden of bringing 1,041 north nets to a 59 um span
onto the neighbours' routing, which the integration notes now state. The
build's run top-route-10, at 8 threads, repeated these global-route figures
exactly.

Not done in this run: detailed routing, extraction and sign-off. The build
runs that follow (top-route-10 and top-route-11) take the change to GDS.
