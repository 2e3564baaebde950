Flat timing of the slice on the new tile
========================================

Run flat-timing-7 is ``scripts/flat_timing.sh`` with the sessions
``func:slow func:fast`` only, on the routed netlists of runs top-route-17
and tile-route-2, with the flow's extraction of both levels, 4 threads each.
It passed in 128 s::

    PASS func_slow setup WNS 37.9 ps, TNS 0.0 ps, 0 violating endpoints
    PASS func_slow hold WNS 13.9 ps, TNS 0.0 ps, 0 violating endpoints
    PASS func_fast hold WNS 4.9 ps, TNS 0.0 ps, 0 violating endpoints
    PASS func_slow insertion 452.4 ps at u_spine/u_kept/u_fifo/g_entry[8].entry[25]$_DFF_P_/CLK midway between early and late, 484.6 ps late, over 26655 flops and 12 SRAMs (limit 595 ps)
    PASS func_slow skew 50.6 ps, 401.8 ps at u_spine/u_intake/row_data[269]$_DFF_P_/CLK to 452.4 ps at u_spine/u_kept/u_fifo/g_entry[8].entry[25]$_DFF_P_/CLK (limit 100 ps), report_clock_skew gives 191.12 ps
    NOTE func_slow skew_timer report_clock_skew 191.12 ps from u_spine/u_rows/pin_valid$_SDFF_PP0_/CLK (late 470.1 ps) to u_spine/u_rows/u_first_gate/u_icg/CLK (early 287.9 ps), CRPR 18.0 ps, uncertainty 27.0 ps; the pair's own skew midway between early and late is 132.0 ps
    PASS func_slow skew_ring_clk 22.3 ps over 693 registers, 197.8 ps at u_tile_1/u_ring/u_node/out_data[24]$_DFF_P_/CLK to 220.1 ps at u_spine/u_ring/control_word[1]$_SDFF_PP0_/CLK (limit 100 ps)
    PASS func_slow taps_clk 1.4 ps over u_tile_0 to u_tile_3, arrivals 265.3, 264.2, 263.9, 264.9 ps (limit 20 ps)

The timer's skew of 191.1 ps comes from a flop and a clock gate's clock pin.
The gate sits above the branch it gates and is clocked ahead of its flops,
so the pair's own skew is 132.0 ps, and the derates and the 27 ps of
uncertainty make up the rest. The target counts flops only, and over every
flop of both levels the skew is 50.6 ps. The specification's clocking
section gives both definitions.

=====================================  ==========  ==============
Figure                                 release-1   flat-timing-7
=====================================  ==========  ==============
Setup at SS, func                      +5.5 ps     +37.9 ps
Hold at FF, func                       +2.3 ps     +4.9 ps
Insertion, clk pin to any flop         484.7 ps    452.4 ps
Skew over every flop, clk              79.8 ps     50.6 ps
Skew over the ring_clk registers       26.0 ps     22.3 ps
Timer's report_clock_skew              198.5 ps    191.1 ps
=====================================  ==========  ==============

What was not run
----------------

The shift mode was not timed, the planted faults were not run, and the tile
under this slice has its chains in leaf order, unlike the tile the next
release builds. The flat hold at FF of +4.9 ps is on a tile-to-spine path, and inside a tile the worst is +9.9 ps.
