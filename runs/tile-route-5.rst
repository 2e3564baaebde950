The tile of the new RTL freeze
==============================

Run tile-route-5 is ``make tile`` of commit 95d7591 over the build folder of
run tile-route-4, with 8 threads, so it ran again from the stitch stage.
Run tile-signoff-8 is the sign-off command's run on it with ``--record``
(6 threads, 12 minutes), which wrote the tile's rows of
``runs/signoff.csv``.

Cause and fix
-------------

Run tile-route-4 failed sign-off's electrical check on an unbuffered scan
input and on 47 pins of the run fetch's select nets over the slew limit.
The stitch stage now buffers each scan input at its pin, and the repair at
global routing keeps 30% of the slew limit to spare.

Results
-------

Global routing ended with no overflow and detailed routing with no
violation. The flow's extraction gave::

    Extracted at slow: setup WNS 35.4 ps, TNS 0.0 ps, hold WNS 27.7 ps
    Extracted at fast: setup WNS 220.0 ps, TNS 0.0 ps, hold WNS 7.1 ps

The sign-off command::

    PASS  electrical   13 of 13 items passed, 80 s
    PASS  slack        36 of 36 items passed, 81 s
    PASS  ir           2 of 2 items passed, 571 s
    PASS  drc          3 of 3 items passed, 586 s
    PASS  mutants      2 of 2 items passed, 697 s
    SIGNOFF PASS edp_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A second run with ``--release``, after the figures were written, judged the
record check against them too::

    SIGNOFF PASS edp_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's checks on the routed tile::

    pass SLVT share 0.28% by count, the stricter reading (0.28% by count, 0.16% by area), limit 35%
    pass hold buffers 3792, 276.5 um2, 6.67% of 4146.0 um2 of standard cells, limit under 8%
    pass clk register arrival spread 28.2 ps at SS, at most 60
    pass clk insertion 210.6 ps from the clk pin, mean over the registers, at most 250

================================  ===============  ===============  ===============
Figure                            tile-route-3     tile-route-4     tile-route-5
================================  ===============  ===============  ===============
RTL freeze                        36b586c          6c657e6          6c657e6
Cells after synthesis             21,883           24,322           24,322
Standard cells, routed            3,778 um²        not counted      4,146 um²
Setup at SS, sign-off             +28.6 ps         +41.1 ps (flow)  +35.4 ps
Hold at FF, sign-off              +9.8 ps          +5.8 ps (flow)   +7.8 ps
Hold buffers                      6.94%, 3,597     not counted      6.67%, 3,792
Register arrival spread, SS       23.5 ps          not counted      28.2 ps
Insertion, mean over the flops    205.6 ps         not counted      210.6 ps
Static drop, VDD and VSS          0.46%, 0.45%     not run          0.48%, 0.66%
Power, workload                   22.2 mW          not run          23.2 mW
Sign-off                          SIGNOFF PASS     electrical fail  SIGNOFF PASS
================================  ===============  ===============  ===============

The worst setup path runs from the drain's head pointer to its key
register. The drop is worst at SRAM B's clock buffer for VDD and at a clock
leaf buffer in the middle of the tile for VSS.

Unchecked
---------

The DRC check ran the deck on 36 of the die's 171 windows, as it draws
them. The SRAM's timing and power rest on its abstract typical view, so
every path through it and the power are estimates.
