Sign-off of the slice on the corrected tile views
=================================================

Run top-signoff-11 is the sign-off command's whole run on the slice of run
top-route-21 (``signoff run signoff/edp_slice.toml --record -j 8``, signoff
1.6d), in a clone under the project folder, so the lock check applies. It
ran beside flat timing, the project checks and two DRC draws, and took
76 minutes, 67 of them in DRC. The tile's own run in the same build folder
gave SIGNOFF PASS, which the levels check reads. Its verdict::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        39 of 39 items passed, 240 s
    OPEN  ir           0 of 2 items passed, 1313 s
            fail drop/VDD: 3.1204 % (at most 2), 21.8 mV at u_tile_3 (181.476, 90.99) [open: tool: ...]
            fail drop/VSS: 3.6293 % (at most 2), 25.4 mV at u_tile_3 (181.668, 90.991) [open: tool: ...]
    PASS  drc          3 of 3 items passed, 4042 s
            note: the deck ran on 175 of the die's 874 windows; --seed draws others
    figures: ... cell_area_um2=6004.2 wire_length_um=4.7594e+05 power_mw=111.9 period_ns=0.8889 setup_slack_ns=0.063754 hold_slack_ns=0.004191 ...
    SIGNOFF OPEN edp_slice (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, record

The run wrote the slice's rows of ``runs/signoff.csv``, which held the
figures of run top-signoff-10, so its record check was not judged. The IR
check, tried again, reads as before and stays open on its ``tool:`` row.
The project's flat check stands in for it and passes, with 1.46% of VDD and
1.90% of VSS at the top and 2.06% and 2.43% flat.

===========================  ===========  ==============  ==============
Figure, sign-off extraction  release-1    top-signoff-10  top-signoff-11
===========================  ===========  ==============  ==============
Setup at SS                  +65.4 ps     +42.4 ps        +63.8 ps
Hold at FF                   +5.8 ps      +5.1 ps         +4.2 ps
Static IR drop, VDD          3.05%        3.12%           3.12%
Static IR drop, VSS          3.59%        3.63%           3.63%
Power, workload              111.0 mW     112.0 mW        111.9 mW
Cell area                    6,012.4 um2  5,959.4 um2     6,004.2 um2
Wire length                  479,488 um   475,539 um      475,936 um
===========================  ===========  ==============  ==============

The worst hold at FF now runs from a ``ring_clk`` register of ``u_tile_3``
to the spine's ``ring_out_data[4]``, read through the tile's fast view,
which now gives the earliest arrival at each output. Flat timing reads the
tile-to-spine class at +5.5 ps (run flat-timing-9), so the view reads these
paths a little early, which is the safe side. Run top-signoff-10 read them
through the old view, which gave the latest arrival.

The release bars
----------------

The same command with ``--release`` on the same database (``--out`` of its
own, 8 jobs) gives SIGNOFF FAIL with 30 checks passing and only ``ir``
failing, since the release bars allow nothing open, as in run release-1.
Its record check compared the figures with the rows that run
top-signoff-11 had written, and passed::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    FAIL  ir           0 of 2 items passed, 1523 s
    PASS  drc          3 of 3 items passed, 4138 s
    SIGNOFF FAIL edp_slice (not signed off): 30 passed; failed: ir; not applicable: frozen, antenna, rebuilt

What was not run
----------------

The record check is judged only by ``make signoff`` against the committed
rows. This run judged a fifth of the DRC windows, and the other draws are
in run drc-seeds-3.
