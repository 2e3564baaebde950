Sign-off of the slice on the release tile
=========================================

Run top-signoff-10 is the sign-off command's whole run on the slice of run
candidate-1 (``signoff run signoff/edp_slice.toml --record -j 14``, signoff
1.6d), in a clone under the project folder, so the lock check applies. The
tile's own run in the same build folder gave SIGNOFF PASS, which the levels
check reads. Its verdict::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        39 of 39 items passed, 255 s
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 3.1203 % (at most 2), 21.8 mV at u_tile_3 (181.476, 90.99) [open: tool: ...]
            fail drop/VSS: 3.6289 % (at most 2), 25.4 mV at u_tile_3 (181.668, 90.991) [open: tool: ...]
    PASS  drc          3 of 3 items passed, 2466 s
            note: the deck ran on 175 of the die's 874 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... cell_area_um2=5959.4 wire_length_um=4.7554e+05 power_mw=111.96 period_ns=0.8889 setup_slack_ns=0.042438 hold_slack_ns=0.005088 ...
    SIGNOFF OPEN edp_slice (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, record

The run wrote the slice's rows of ``runs/signoff.csv``, which held the
figures of release 1.0, so its record check was not judged. The IR check,
tried again, reads as in run top-signoff-9 and stays open on its ``tool:``
row, whose figures were brought up to date. The project's flat check stands
in for it (run candidate-1).

===========================  ===========  ==============
Figure, sign-off extraction  release-1    top-signoff-10
===========================  ===========  ==============
Setup at SS                  +65.4 ps     +42.4 ps
Hold at FF                   +5.8 ps      +5.1 ps
Static IR drop, VDD          3.05%        3.12%
Static IR drop, VSS          3.59%        3.63%
Power, workload              111.0 mW     112.0 mW
Cell area                    6,012.4 um2  5,959.4 um2
Wire length                  479,488 um   475,539 um
===========================  ===========  ==============

The worst hold at FF is at the ring's input register ``frame[20]`` from
the port ``ring_in_data[20]``.

An earlier run of the same command was stopped by mistake after 49 minutes,
with every check but DRC, mutants and the level and record checks done.
The whole run was then made again, and took 45 minutes.
