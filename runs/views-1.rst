Hand-off views loaded as an integrator would
============================================

Run views-1 is ``make -j2 views`` of commit 7b9fb40 in the build folder of
run release-1, followed by ``scripts/load_views.sh`` on the result. Make
found every stage up to date and ran only the view sessions (about 10
minutes). The folder holds 30 view files and 13 flat timing reports, with a
README that names each file and the session that made it.

The load script reads each level as an integrator would, one mode and
corner a session in a fresh ``sta``: the level's netlist, the tile's timing
model of the corner, the sign-off extraction and the written SDC of the
mode and corner. Every session linked with no cell left without a timing
view, annotated every driven net, read its SDC with no warning and no trace
of the sign-off helper, and matched sign-off's worst setup and hold within
0.05 ps. It then reads each level's LEF and GDS in KLayout and compares
them with the database. Pin counts, pin names and outlines match. Report
lines::

  load_views: PASS edp_slice func slow setup: worst slack 65.4 ps, sign-off 65.4 ps, difference -0.03 ps
  load_views: PASS edp_slice func fast hold: worst slack 5.8 ps, sign-off 5.8 ps, difference -0.02 ps
  load_views: PASS edp_tile func slow setup: worst slack 1.5 ps, sign-off 1.5 ps, difference -0.02 ps
  load_views: PASS edp_tile func fast hold: worst slack 2.3 ps, sign-off 2.3 ps, difference -0.04 ps
  load_views: PASS edp_slice GDS pin count: 1678 pins, database 1678
  load_views: note edp_slice LEF shapes reach (0.000, -0.009) to (222.048, 372.353) um, beyond the outline
  LOAD VIEWS PASS

======================  ==================  ==================  ==================
Figure, slice, func     Final stage         Sign-off            Views
======================  ==================  ==================  ==================
Setup at SS             +71.4 ps            +65.4 ps            +65.4 ps
Hold at FF              +5.8 ps             +5.8 ps             +5.8 ps
Pins                    1,678               not compared        1,678 LEF and GDS
Outline                 222.048 x 372.33    not compared        222.048 x 372.33
======================  ==================  ==================  ==================

The final stage times the flow's own extraction, which has no via
resistance, so its setup reads 6 ps better than sign-off's. The views carry
sign-off's extraction and agree with sign-off.

Each SDC is resolved for its own corner, since its port budgets count from
the register nearest the mean arrival at that corner. In ``shift`` the
sessions read the kit's sequential cells with the clock gate's falling arc
left unconditional, as sign-off does, or the registers behind each gate go
unclocked while scan enable is held at 1. The three SPEF files of a level
are the same, since the kit has one set of extraction rules. The timing
models are written from the flow's extraction, not sign-off's. The load
script was seen to fail on a views folder with two files removed and on a
LEF with one pin renamed. Typical-corner timing, and DRC and LVS of the
copied GDS, were not run here. This record is not a CI test.
