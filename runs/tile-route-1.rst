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
corners loaded and a hold margin of 10 ps. Most hold misses were on scan
shift paths, the worst at SRAM A's write data (-79.1 ps at FF). The repair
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

ROUTE_RESULT

What failed or was not run
--------------------------

NOT_RUN
