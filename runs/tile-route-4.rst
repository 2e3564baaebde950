The first tile on the new RTL freeze
====================================

Run tile-route-4 is ``make tile`` of commit 6c657e6 in a new build folder,
with 8 threads. It is the first tile of the RTL freeze that adds the expert
blocks to the tile's drain. Its sign-off run, tile-signoff-7, failed the
electrical check and was stopped before DRC.

Results
-------

The synthesised tile has 24,322 cells, 1,649 of them in the expert blocks.
Global routing ended with no overflow and detailed routing clean after its
passes. The flow's extraction gave::

    Extracted at slow: setup WNS 41.1 ps, TNS 0.0 ps, hold WNS -4.3 ps
    Extracted at fast: setup WNS 220.3 ps, TNS 0.0 ps, hold WNS 5.8 ps

The sign-off command passed lock, size, structure, design, placement, LVS,
grid, crossings, equivalence, parasitics, slack (36 of 36), corners,
routing and macros, and failed::

    FAIL  electrical   6 of 13 items passed, 257 s
            fail slew/func/SS: 47 pins over; worst _0782_/B1 0.3425 ns (at most 0.32), _0783_/B1 0.3425 ns (at most 0.32)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[2]

Cause and fix
-------------

The slow pins are the select inputs of the run fetch's AO222 row selects,
70 loads on one net driven by a BUFx10 placed 35 um away. The repair at
global routing had passed them with 10% of the limit to spare, and the
routed wires read 7% over it. The repair at global routing now keeps 30%
to spare, as the top's eco stage does (commit 95d7591).

``scan_in[2]`` drove its chain's first flop, a drain row register, with no
buffer. ``buffer_ports`` runs at placement, while the scan inputs are still
open, and the stitch stage then joins each scan input to its chain. The
earlier tiles had a hold buffer on that net by chance. The same net gave
the flow's -4.3 ps of hold at SS, from the pin straight to the flop's scan
input. The stitch stage now puts a buffer at each scan input pin (commit
95d7591), and run tile-route-5 builds the tile again from that stage.

Unchecked
---------

The sign-off run was stopped after the electrical check, so its DRC, power,
IR, gate-level simulation and record checks were not run on this tile.
