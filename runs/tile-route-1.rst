First clock tree and routing of the tile
========================================

Run tile-route-1 took the tile from the stitched placement through the clock
tree, timing repair and routing, with the new stages ``make tile-cts``,
``make tile-route`` and ``make tile-final`` (``flow/tile_cts.tcl``,
``flow/tile_route.tcl`` and ``flow/tile_final.tcl``, 8 threads). The input
was ``build/edp_tile/3_stitch.odb``, the placement with its five scan chains
stitched. The tile is timed at 888.9 ps with propagated clocks.

Clock tree
----------

The tree builder ran on ``clk`` and ``ring_clk`` from the tile pins with
BUFx12f, BUFx8 and BUFx4 in LVT, and with clock wires estimated on M5. The
three SRAM clock pins were taken off ``clk`` before the tree and hung on a
buffered net of the register tree afterwards, chosen as the nearest whose
arrival at SS lies 20 to 80 ps before the mean register arrival::

    Clock pin of u_sram_a/u_ram on clknet_3_5__leaf_clk_regs, driver 98.8 um away, arrival 218.5 ps against register mean 255.6 ps
    Clock pin of u_sram_b/u_ram on clknet_3_1__leaf_clk_regs, driver 27.9 um away, arrival 213.4 ps against register mean 255.5 ps
    Clock pin of u_sram_c/u_ram on clknet_3_0__leaf_clk_regs, driver 13.0 um away, arrival 212.4 ps against register mean 255.4 ps

The mean register arrival of ``clk`` at SS is 236 ps at the port registers
(``mean_clock_arrival``), against the plan's target of 250 ps. The spread is
wide, though. Flops on the free branch are clocked from 182 ps, those behind
the 28 clock gates at about 254 ps, and SRAM A's address register at 325 ps,
which gives 143.5 ps of latency spread at SS::

    181.6         network latency u_fetch/u_queue_b/head_key[11]$_DFFE_PP_/CLK
            325.1 network latency u_port_a/address[4]$_DFF_P_/CLK
    181.6   325.1 latency
            143.5 skew

The tree builder balances the gated branches against the free one only
coarsely, and SRAM A's tap lies 99 um from its driver. The worst setup path
after the tree ends at a clock gate's enable, whose clock pin sits 180 ps
ahead of the launching flop.

Timing repair
-------------

The SDC was read again with the tree built, so that the port budgets count
from the mean register arrival, and setup and hold were repaired with both
corners loaded and a hold margin of 10 ps. Before repair 2,660 endpoints
missed hold, the worst at SRAM A's write data (-79.1 ps at FF). The repair
inserted 3,930 hold buffers after the tree and 161 more at global route.

=============================  ========  ========  ========  ========
Stage                          Setup SS  TNS SS    Hold SS   Hold FF
=============================  ========  ========  ========  ========
Placement (ideal clocks)       +27.3     0         +12.1     -13.5
Tree, before repair            +10.2     0         -62.5     -79.1
Tree, after repair             +12.5     0         +19.6     +6.1
Global route, before repair    -12.9     -14.4     +14.0     -6.5
Global route, after repair     +0.6      0         +21.3     +6.5
=============================  ========  ========  ========  ========

Figures are in ps, estimated from placement or from the global routes.
Global routing ended with no overflow, the most used layer being M3 at
32.9%::

    M2              260696         66124           25.36%             0 /  0 /  0
    M3              361487        118882           32.89%             0 /  0 /  0
    M4              274861         42263           15.38%             0 /  0 /  0
    M5              263966         27575           10.45%             0 /  0 /  0

Detailed routing
----------------

Detailed routing on M1 to M5 ended clean after 62 minutes, most of it in the
first three passes over the whole tile (about 13, 18 and 14 minutes)::

    [INFO DRT-0199]   Number of violations = 10042.
    [INFO DRT-0199]   Number of violations = 1709.
    [INFO DRT-0199]   Number of violations = 1383.
    [INFO DRT-0199]   Number of violations = 50.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 07:40:21, elapsed time = 01:02:11, memory = 9633.22 (MB), peak = 11951.82 (MB)

The routed wires total 150,618 um (M2 31,583, M3 70,329, M4 33,017, M5
15,687) with 260,143 vias, and nothing above M5. The antenna check found no
violation, as the kit has no antenna rules. The final stage placed 192,827
filler cells and wrote ``6_final.odb`` and ``6_final.def`` before
extraction. Timed with the kit's extraction rules, the tile meets both
corners, by a thin margin::

    Extracted at slow: setup WNS 1.5 ps, TNS 0.0 ps, hold WNS 20.2 ps
    Extracted at fast: setup WNS 226.9 ps, TNS 0.0 ps, hold WNS 2.3 ps

The worst setup path runs from the ``sort_skip_expert`` input register into the
drain's key register, and the worst hold path at FF from SRAM A's address
register into SRAM A. The GDS was streamed from the final DEF with the
platform's KLayout technology, written for the DEF's folder, in under a minute.
The SRAM has no GDS in the kit and stays an empty cell::

    [WARNING] LEF Cell 'fakeram_256x128' ignored. Matches GDS_ALLOW_EMPTY.

=================  ===========
Stage              Time (min)
=================  ===========
Clock tree         5
Routing            68
Fill, extraction   1.5
GDS                0.7
=================  ===========

The pace of routing is the main finding of this run. The tree adds 625 clock
buffers and the hold repair 4,091 buffers, so the tile has 27,981 cells at
global route against 20,911 after placement, a third more, most of them small
buffers beside the scan flops. Balancing the gated and free branches of the
tree would cut both the hold buffers and the 143 ps spread.

What failed or was not run
--------------------------

The sign-off command was not run. The GDS was written at 12:00, and a full
run could not end before the deadline, so none of the tile's sign-off items
has a figure yet. ``signoff/edp_tile.toml`` already names the files that the
new stages write (``1_synth.v``, ``6_final.odb`` and ``6_final.gds``), so it
is unchanged. The skew and hold figures above are the flow's own, from one
SPEF read at both corners.

The first final stage stopped on ``DPL-0050`` (no fillers for the RVT rows),
since it offered LVT fillers only. The fillers of all three flavours are now
offered, and the second run passed.

The hold count that ``flow/tile_cts.tcl`` prints counts only instances named
``hold*`` (3,215), while the repair itself reports 3,930 inserted. The
repair's own line is the one to trust.

The input ``3_stitch.odb`` was rebuilt by make during the run, because
``flow/scan_stitch.tcl`` had changed, and the tree stage ran again on it with
the same figures. The layout picture is ``runs/edp_tile_route.png``.
