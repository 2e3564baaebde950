Sign-off of the slice on the new floorplan
==========================================

Run top-signoff-9 is the sign-off command's whole run (``signoff run
signoff/edp_slice.toml -j 12``, signoff 1.6d) on the slice of run
top-route-17, in the project folder, without ``--record``. Its verdict::

    OPEN  ir           0 of 2 items passed, 588 s
            fail drop/VDD: 3.1197 % (at most 2), 21.8 mV at u_tile_3 (181.476, 90.99) [open: tool: ...]
            fail drop/VSS: 3.6281 % (at most 2), 25.4 mV at u_tile_3 (181.668, 90.991) [open: tool: ...]
    PASS  drc          3 of 3 items passed, 1374 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail edp_tile: build/signoff/edp_tile/report.json says FAIL
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL edp_slice (not signed off): 29 passed; failed: levels; open: ir; not applicable: frozen, antenna, rebuilt

The levels check reads the tile's own run in the same build folder, which
was the run on the tile of run tile-route-2 that failed its RTL check. The
tile of run tile-route-3 passes (run tile-signoff-6), and the slice has not
yet been built and signed off on it. Every other check passes, DRC, LVS,
routing and grid included on the floorplan whose rows stop a row short of
the north and south edges. The IR check stays open on its ``tool:`` row.
The record check compared the slice's figures with those of release 1.0 in
``runs/signoff.csv`` and found each within 2%.

=============================  ==========  ==============
Figure, sign-off extraction    release-1   top-signoff-9
=============================  ==========  ==============
Setup at SS                    +65.4 ps    +58.1 ps
Hold at FF                     +5.8 ps     +6.5 ps
Clock slew                     43.4 ps     47.3 ps
Static IR drop, VDD and VSS    3.05%       3.12%
                               3.59%       3.63%
Power, workload                not quoted  111.7 mW
Cell area                      not quoted  5,944.7 um2
=============================  ==========  ==============
