Port paths of the top at global route
=====================================

Run place-2 took the top from floorplan to global route with the pin order,
floorplan and route script described here, on the synthesis and the tile
views of place-1 (``make top THREADS=4``). Clocks are ideal. After
placement the top meets 888.9 ps with +135.9 ps at SS, and after global
routing and its repair with +116.5 ps, where place-1 missed by 132.3 ps.

Cause
-----

In place-1 the north edge carried all 512 bits of ``act_rsp_data`` on its
east half, x 111 to 221, and all 512 bits of ``key_data`` on its west half.
The row data leaves by the south pins, where bits 0 to 255 stand west of the
spine and bits 256 to 511 east of it, and key bits 0 to 255 feed the west
tiles and 256 to 511 the east tiles. Half of each bus therefore had its pin
on one side of the spine and its registers drawn to the other. The 512 row
bits of the east half also competed for the spine's north-east corner, so
the bits with the farthest pins were pushed the farthest away. The pin
register of ``act_rsp_data[484]``, whose pin stands at x 215, was placed at
x 90 with its input buffer at x 82.

The placement estimate hides the cost of such a net. Over the tiles only M6
and M7 are free, and the router stair-steps between them to find free M6,
so the port net of ``act_rsp_data[484]`` grew from 27.6 fF at placement to
91.2 fF at global route. The route of ``exp_wr_data[10]`` climbs to y 108
over the south-west tile on its way from the pin at x 5 to its buffer at
x 124, and its BUFx2 drove 77.7 fF with a slew of 1,096 ps. Both paths met
at placement with more than 230 ps to spare.

The table counts, for each bus, how far the placed pin register (the output
register for ``exp_wr_data``) stands from its pin in x, and how many
registers stand more than 10 um across the spine's centre from their pin.

=================  ==============  ==============  ============  ============
Bus                Mean, place-1   Mean, place-2   Across, p-1   Across, p-2
=================  ==============  ==============  ============  ============
``act_rsp_data``   48.2 um         9.0 um          115           0
``exp_wr_data``    45.3 um         34.5 um         56            0
``key_data``       41.0 um         58.5 um         118           26
=================  ==============  ==============  ============  ============

Fix
---

``flow/top_pins.tcl`` now orders the north edge, from west to east, as key
bits 0 to 255, row-data bits 0 to 255, the handshakes and the request, row
data bits 256 to 511 and key bits 256 to 511, spread along the whole edge
as before. Each half of the edge carries the bits of its own side, and the
row data, whose budget leaves the spine less time (412 ps against 542 ps
for the keys), lies next to the spine. The south edge keeps its order, which
already matched its registers. The registers of the row data now all
stand on their pin's side of the spine, along its edge. All but 26 key
registers do too, and the keys take the longer reach.

``flow/top_route.tcl`` now repairs setup with the parasitics of the global
route, legalises the repair, reroutes the changed nets incrementally and
reports the worst paths in ``build/edp_slice/reports/4_groute_setup.rpt``.
In this run it found no setup violation to repair. A trial of slew and
setup repair on the routed top of place-1 brought the two paths to +9.8 ps
and +59.4 ps, but before legalisation, and the slew repair did harm once it
was legalised (see below). The pin order is therefore the fix, and the setup
repair only a guard.

``flow/top_floorplan.tcl`` drops the spine's bottom row. Its VSS rail lies
on the die's south edge, where pdngen removed every via of the rail
(PDN-0195), and the supply check at the end of ``flow/place.tcl`` stopped the
top. The check fails on the placed top of place-1 as well. With the row
gone, pdngen removes no via and both supplies reach every cell.

Results
-------

The two paths at global route, place-1 and then place-2::

    u_spine/u_rows/pin_data[484]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  837.3  969.6 -132.3 (VIOLATED)
    exp_wr_data[10] (output)              501.9  566.0  -64.1 (VIOLATED)

    u_spine/u_rows/pin_data[484]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  833.7  512.6  321.1 (MET)
    exp_wr_data[10] (output)              501.9  205.3  296.6 (MET)

The port net of ``act_rsp_data[484]`` now carries 13.3 fF at global route,
and that of ``exp_wr_data[10]`` 26.6 fF. The worst path of the top is now
inside the spine, into ``u_spine/u_kept/out_data[0]`` with +116.5 ps, and
the worst port path is ``key_data[474]`` into its beat register with
+133.2 ps.

=================================  ============  ============
Figure                             place-1       place-2
=================================  ============  ============
Top WNS at placement (ps)          +103.0        +135.9
Top TNS at placement (ps)          0             0
Top hold WNS at FF, placement      +0.2          -0.0
Top WNS at global route (ps)       -132.3        +118.2
Top TNS at global route (ps)       -196.4        0
Top WNS after route repair (ps)    not run       +116.5
Slew violators at global route     337           116
Top overflow at global route       0             0
Extra rip-up iterations            39            27
Global route wirelength (um)       704,627       652,371
Cells after placement              29,407        28,978
=================================  ============  ============

What failed and what was not run
--------------------------------

The first route of place-2 also ran ``repair_design`` after global routing.
It put 238 buffers on 177 nets, the key port nets among them, and
legalisation moved them up to 77.7 um back into the spine. The incremental
route then ended at -58.7 ps and -156.0 ps of TNS on the key paths, such as
``key_data[490]`` into its beat register, so the slew repair was taken out
and the route was run again. Its database and reports are kept in
``build/edp_slice/place-2-design-repair/``.

The 116 slew violators at global route are still open. All but two are
port buffers (109 input and 5 output), the worst ``input973`` of
``key_data[487]`` with 619 ps against a limit of 320 ps. A buffer for these
nets needs a place over the tiles or a shorter route.

The tile was not rebuilt. Its placement is newer than its views, so a plain
``make top`` would rebuild the tile's views first, and the run held them
with ``make -o`` for each view. The top's synthesis was not rerun either.
No clock tree, hold repair, detailed routing or sign-off timing was run.
The floorplan check passes on the placed top, and the picture
``runs/edp_slice_place.png`` shows the placement of place-2.
