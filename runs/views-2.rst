Hand-off views of the slice on the corrected tile views
=======================================================

Run views-2 is ``make views THREADS=4`` of commit a783a88 in the build
folder of runs candidate-1 and top-route-21, after run top-signoff-11,
followed by ``scripts/load_views.sh`` on the result. Make wrote every view
of both levels again, since the timing views now come from
``flow/timing_view.tcl``. The folder holds 30 view files and 13 flat timing
reports, with a README that names each file and the session that made it.

Each fast view now gives the earliest clock-to-output arrival at each
output, for hold, and the slow and typical views the latest, for setup. The
writer reported::

    Moved 146 clock-to-output tables earlier by 4.5 to 10.7 ps      (tile)
    Moved 1204 clock-to-output tables earlier by 3.5 to 106.4 ps    (slice)

The load script read each level as an integrator would, one mode and
corner a session in a fresh ``sta``, and passed all 56 of its lines.
Report lines::

    load_views: PASS edp_slice func slow setup: worst slack 63.8 ps, sign-off 63.8 ps, difference -0.05 ps
    load_views: PASS edp_slice func fast hold: worst slack 4.2 ps, sign-off 4.2 ps, difference -0.01 ps
    load_views: PASS edp_tile func slow setup: worst slack 28.6 ps, sign-off 28.6 ps, difference -0.03 ps
    load_views: PASS edp_tile func fast hold: worst slack 9.8 ps, sign-off 9.8 ps, difference -0.02 ps
    load_views: PASS edp_slice GDS pin count: 1678 pins, database 1678
    load_views: PASS edp_slice LEF outline: (0.000, 0.000) to (222.048, 372.330) um, database (0.000, 0.000) to (222.048, 372.330) um
    LOAD VIEWS PASS

======================  ==================  ==================
Figure, slice, func     views-1             views-2
======================  ==================  ==================
Setup at SS             +65.4 ps            +63.8 ps
Hold at FF              +5.8 ps             +4.2 ps
Pins, LEF and GDS       1,678               1,678
LEF outline past die    to -0.009 um        none
======================  ==================  ==================

What was not run
----------------

The slice's own timing models were not loaded into a timing run of a
larger design, so the moved tables of its fast view were checked only by
the writer's count. Typical-corner timing, and DRC and LVS of the copied
GDS, were not run here. This record is not a CI test.
