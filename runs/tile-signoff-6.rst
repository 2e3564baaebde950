Sign-off of the tile with the planned clock tree
================================================

Run tile-signoff-6 is the sign-off command's whole run on the tile of run
tile-route-3 (``signoff run signoff/edp_tile.toml --record -j 8``, signoff
1.6d), from a work tree of commit fea7f54 outside the project folder, so the
lock check had nothing to compare with. Its verdict::

    SIGNOFF PASS edp_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    PASS  slack        36 of 36 items passed, 73 s
    PASS  clocks       16 of 16 items passed, 207 s
    PASS  drc          3 of 3 items passed, 400 s
    PASS  rtl          7 of 7 items passed, 424 s

The RTL check, which failed on the tile of run tile-route-2, passes here
with the chains in their order by location. The run wrote the tile's rows of
``runs/signoff.csv``.

=============================  ================  ================
Figure, sign-off extraction    release-1         tile-signoff-6
=============================  ================  ================
Setup at SS, func              +1.5 ps           +28.6 ps
Hold at FF, func and shift     +2.3 ps           +9.8 ps
Clock skew at the registers    not recorded      23.5 ps
Clock latency                  194.6 ps          205.6 ps
Clock slew                     not recorded      19.2 ps
Static IR drop                 0.53% VDD         0.46%
Power, workload                21.9 mW           22.2 mW
Cell area                      3,776.7 um2       3,778.1 um2
Utilization                    56.7%             56.8%
=============================  ================  ================

The mean register arrival that the tile's port budgets count from is
205.6 ps at SS, 149.6 ps at TT and 118.8 ps at FF on ``clk``, and 69.6,
50.9 and 40.9 ps on ``ring_clk``.

The DRC deck ran on 36 of the die's 171 windows, as every run of this
version does. Other draws with ``--seed`` were not run on this tile. The
lock was not judged, since the run was made outside the project folder.
