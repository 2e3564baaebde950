First placement of both levels
==============================

Run place-1 took both levels from a clean build to placement with the flow
and RTL of commit 0e089b7 (``make tile top images``, 8 threads). The supply
check at the end of ``flow/place.tcl`` was added after the run and changes
no result. The tile
took 8.2 minutes from synthesis to its abstract views, and the top 23.5
minutes from synthesis to global route. Clocks are ideal.

Tile
----

The tile meets 888.9 ps with +27.3 ps at SS. The worst path runs from the run
fetch's counters into SRAM A's address register. The merger feedback loop,
the tile's critical loop in the plan, closes with +165.7 ps, and the stream
select loop with +165.4 ps::

    u_select/u_group/data_out[119]  ->  u_merger/u_feedback/data_out[63]
    673.7   data arrival time
    839.4   data required time
    165.7   slack (MET)

Utilization is 52.8% against the planned 53%. No SLVT cell was needed. Hold
at FF is -13.5 ps on the input pins and is left to the repair after the
clock tree.

Top
---

The top meets 888.9 ps with +103.0 ps at SS after placement. Global routing
ends with no overflow, which answers the spine's track count of the plan's
review, but only after 39 extra rip-up iterations. M3 (50.6%) and M5 (39.1%)
carry most of the demand, while M6 and M7 stay near 10%.

After global routing two port nets miss at SS::

    u_spine/u_rows/pin_data[484]/D   required 837.3  actual 969.6  slack -132.3
    exp_wr_data[10] (output)         required 501.9  actual 566.0  slack  -64.1

The pin of ``act_rsp_data[484]`` stands at x 215 um while its pin register was
placed at the spine's west side (x 82 um), which gives a 91 fF port net. An
earlier run of the same flow let the rows of the channel between the tiles
pull the outer pipeline registers out of the spine, and reached -517 ps of
TNS. Keeping the channel rows to the spine brought that to -196 ps.

=================================  ============  ============
Figure                             Earlier run   place-1
=================================  ============  ============
Top WNS at global route (ps)       -137.6        -132.3
Top TNS at global route (ps)       -517.5        -196.4
Top overflow at global route       0             0
=================================  ============  ============

The next run guides each port register toward its pin and repairs timing
after global routing.

What was not run
----------------

No clock tree, hold repair, scan stitching, detailed routing or sign-off
timing. The early sign-off of both levels passed (constraints, taps,
exceptions), and the floorplan check passed at both levels.
