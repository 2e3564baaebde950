The slice on the tile's corrected timing views
==============================================

Run top-route-21 is ``make -j2 tile top`` of commit a783a88 in the build
folder of run candidate-1. Make found the tile up to date and wrote its
timing views again, then rebuilt the slice from placement to GDS with 8
threads in 2 h 50 min. The slice's floorplan came out the same as the
candidate's.

Cause
-----

In run flat-timing-8 flat hold at FF missed by 2.0 ps on four paths from a
tile's drain register to the spine's merge input registers, while the slice
alone, timed through the tile's fast view, read the worst of them at
+12.1 ps. The tile's own report of the path to ``sort_key[12]`` at FF,
without derates, gives the reason::

    earliest arrival, SDC load of 4 fF        163.1 ps
    latest arrival, SDC load of 4 fF          173.5 ps
    earliest arrival, no external load        157.9 ps
    latest arrival, no external load          168.0 ps
    fast view's arc at the pin's 0.39 fF      about 173.5 ps

The timer's model writer keeps only the latest arrival at each output, so
the fast view, which the slice reads for hold, is about 10 ps late at this
pin. It also counted the constraint's 4 fF output load twice. The view
session timed the tile with that load before writing the model, and a
driver already timed keeps its load after the writer sets the constraint
aside, so each arc carried the load's delay and then added the slice's load
on top. That cost another 5.5 ps at FF and 11.5 ps at SS on the same pin.

Fix
---

``flow/timing_view.tcl`` now writes the timing views of both levels. The
session takes the output load off before its first timing, and the fast
view's clock-to-output tables move down to the earliest arrival at each
pin, by 4.5 to 10.7 ps on the tile. The slow and typical views keep the
latest arrival. Timed through the new fast view, the candidate slice reads
the worst tile-to-spine path at -2.4 ps, where flat timing gives -2.0 ps.

The Makefile named the tile's views as an input of the slice's floorplan
only. Since the floorplan came out the same, the first build on the new
views stopped there and kept every later
stage on the old views. Every stage that times the slice now names them.

Result
------

================================  ==============  ==============
Figure                            top-route-20    top-route-21
================================  ==============  ==============
Hold at FF, clock tree stage      +10.0 ps        +10.0 ps
Global route setup at SS          -9.1 ps         +49.8 ps
Global route hold at FF           -13.6 ps        -22.5 ps
Routed, setup at SS               +35.7 ps        +55.6 ps
Final setup at SS                 +42.4 ps        +63.8 ps
Final hold at FF                  +3.5 ps         +4.2 ps
Hold buffers, count               4,851           5,554
Hold buffers, share of area       5.93%           6.74%
Flat hold at FF, tile to spine    -2.0 ps         +5.5 ps
================================  ==============  ==============

The final figures use the flow's extraction. The clock tree stage added
3,315 hold buffers, global route 1,330 and the ECO 909, where run
top-route-20 added 3,067, 675 and 1,109. Setup gains about 20 ps at every
stage, since the slow view no longer counts the output load twice. The
detailed routes of the route and ECO stages each ended with no violation.

The stage figures::

    Repair at global routing at slow: setup WNS 66.3 ps, TNS 0.0 ps, hold WNS 7.8 ps
    Repair at global routing at fast: setup WNS 256.9 ps, TNS 0.0 ps, hold WNS 0.2 ps
    Routed at slow: setup WNS 55.6 ps, TNS 0.0 ps, hold WNS -3.3 ps
    Routed at fast: setup WNS 228.4 ps, TNS 0.0 ps, hold WNS -6.1 ps
    Extracted at slow: setup WNS 63.8 ps, TNS 0.0 ps, hold WNS 16.3 ps
    Extracted at fast: setup WNS 227.8 ps, TNS 0.0 ps, hold WNS 4.2 ps

The cell check on the final database::

    pass SLVT share 6.89% by area, the stricter reading (5.04% by count, 6.89% by area), limit 35%
    pass hold buffers 5554, 404.9 um2, 6.74% of 6004.2 um2 of standard cells, limit under 8%

What failed or was not checked
------------------------------

The floorplan check first failed one of the 278 clock gates, whose scan
enable reaches ``scan_en`` through 34 buffers, where the check followed at
most 32. The check now follows up to 256 and passes. The hold buffers rose
by 703 to read the tile's outputs as they are. The typical view was not
compared with a flat run.
