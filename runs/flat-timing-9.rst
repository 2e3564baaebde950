Flat timing of the slice on the corrected tile views
====================================================

Run flat-timing-9 is ``scripts/flat_timing.sh`` with its four sessions
(func and shift at SS and FF) on the routed netlists of run top-route-21
and the tile of run candidate-1, with the flow's extraction of both levels.
It ran in 712 s and passed every class in both modes::

    PASS func_slow setup WNS 28.6 ps, TNS 0.0 ps, 0 violating endpoints
    PASS func_slow hold WNS 10.0 ps, TNS 0.0 ps, 0 violating endpoints
    PASS func_fast hold WNS 5.5 ps, TNS 0.0 ps, 0 violating endpoints
    PASS shift_slow hold WNS 21.8 ps, TNS 0.0 ps, 0 violating endpoints
    PASS shift_fast hold WNS 5.5 ps, TNS 0.0 ps, 0 violating endpoints
    PASS func_slow insertion 456.1 ps at u_spine/u_merge/g_pair[0].u_merge/u_buffer/head[16]$_DFFE_PP_/CLK midway between early and late, 485.5 ps late, over 26655 flops and 12 SRAMs (limit 595 ps)
    PASS func_slow skew 49.7 ps, 406.4 ps at u_spine/u_rows/first_data[367]$_DFF_P_/CLK to 456.1 ps at u_spine/u_merge/g_pair[0].u_merge/u_buffer/head[16]$_DFFE_PP_/CLK (limit 100 ps), report_clock_skew gives 213.08 ps
    PASS func_slow skew_ring_clk 17.2 ps over 693 registers (limit 100 ps)
    PASS func_slow taps_clk 2.2 ps over u_tile_0 to u_tile_3, arrivals 259.7, 257.8, 257.4, 259.3 ps (limit 20 ps)
    FLAT PASS

Flat hold at FF in func, by path class::

    Class                  WNS (ps)     TNS (ps)  Violating  Endpoints
    inside a tile               9.8          0.0          0      37320
    tile to spine               5.5          0.0          0        189
    spine to tile              47.0          0.0          0        642
    tile to tile               77.7          0.0          0        110
    inside the spine            8.6          0.0          0      17764
    input to register           5.6          0.0          0       1080
    register to output         35.0          0.0          0        602

The tile-to-spine class, which missed by 2.0 ps in run flat-timing-8, now
holds 5.5 ps. The slice's hold repair saw those paths through the tile's
corrected fast view (run top-route-21). Setup at SS is the tile's own
28.6 ps, inside a tile. The spine's worst setup class holds 63.8 ps.

The timer's ``report_clock_skew`` gives 213.08 ps. It pairs
``u_spine/u_rows/pin_valid`` (481.1 ps late) with the clock pin of the
clock gate ``u_spine/u_rows/u_first_gate`` (277.0 ps early), less 18.0 ps
of CRPR, plus 27 ps of uncertainty. The pair's own skew midway between
early and late is 154.7 ps, for the reason the specification's clocking
section gives. The ``ring_clk`` taps spread 17.1 ps over the four tiles,
which is reported only.

The port budgets' references that the script found, midway between early
and late arrival at the spine's registers::

    func_slow   clk 426.4 ps   ring_clk 219.9 ps
    func_fast   clk 270.9 ps   ring_clk 142.6 ps
    shift_slow  clk 436.0 ps   ring_clk 218.1 ps
    shift_fast  clk 276.4 ps   ring_clk 142.1 ps

=====================================  ==========  ==============  ==============
Figure                                 release-1   flat-timing-8   flat-timing-9
=====================================  ==========  ==============  ==============
Setup at SS, func                      +5.5 ps     +28.6 ps        +28.6 ps
Hold at FF, func                       +2.3 ps     -2.0 ps         +5.5 ps
Hold at FF, tile to spine              +3.8 ps     -2.0 ps         +5.5 ps
Insertion, clk pin to any flop         484.7 ps    457.0 ps        456.1 ps
Skew over every flop, clk              79.8 ps     58.6 ps         49.7 ps
Skew over the ring_clk registers       26.0 ps     21.8 ps         17.2 ps
Timer's report_clock_skew              198.5 ps    201.8 ps        213.1 ps
=====================================  ==========  ==============  ==============

What was not run
----------------

The script's planted faults were not judged in this run. Flat timing uses
the flow's extraction, not the sign-off command's. The typical corner is
not timed flat.
