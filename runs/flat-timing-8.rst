Flat timing of the slice on the release tile
============================================

Run flat-timing-8 is ``scripts/flat_timing.sh`` with its four sessions
(func and shift at SS and FF) on the routed netlists of run candidate-1,
the slice of run top-route-20 on the tile of run tile-route-3, with the
flow's extraction of both levels. It ran in 524 s and failed on hold at FF
in both modes::

    PASS func_slow setup WNS 28.6 ps, TNS 0.0 ps, 0 violating endpoints
    PASS func_slow hold WNS 21.5 ps, TNS 0.0 ps, 0 violating endpoints
    FAIL func_fast hold WNS -2.0 ps, TNS -4.4 ps, 4 violating endpoints
    PASS shift_slow hold WNS 19.3 ps, TNS 0.0 ps, 0 violating endpoints
    FAIL shift_fast hold WNS -2.0 ps, TNS -4.4 ps, 4 violating endpoints
    PASS func_slow insertion 457.0 ps at u_spine/u_kept/u_fifo/g_entry[12].entry[24]$_DFF_P_/CLK midway between early and late, 489.6 ps late, over 26655 flops and 12 SRAMs (limit 595 ps)
    PASS func_slow skew 58.6 ps, 398.4 ps at u_spine/u_intake/beat_data[286]$_DFF_P_/CLK to 457.0 ps at u_spine/u_kept/u_fifo/g_entry[12].entry[24]$_DFF_P_/CLK (limit 100 ps), report_clock_skew gives 201.77 ps
    PASS func_slow skew_ring_clk 21.8 ps over 693 registers (limit 100 ps)
    PASS func_slow taps_clk 1.2 ps over u_tile_0 to u_tile_3, arrivals 258.3, 257.4, 257.1, 257.9 ps (limit 20 ps)

Flat hold at FF in func, by path class::

    Class                  WNS (ps)     TNS (ps)  Violating  Endpoints
    inside a tile               9.8          0.0          0      37320
    tile to spine              -2.0         -4.4          4        189
    spine to tile              46.1          0.0          0        642
    tile to tile               80.9          0.0          0        110
    inside the spine            5.6          0.0          0      17764
    input to register           4.5          0.0          0       1080
    register to output         37.6          0.0          0        602

The miss
--------

The four endpoints are the spine's merge input registers, which take the
keys that a tile's drain register sends straight out through an output
buffer. The worst path::

     237.9  237.9   clock network delay (propagated)
      37.2  275.1 ^ u_tile_1/u_drain/u_key/data_out[12]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       4.7  279.8 v u_tile_1/u_drain/u_key/_51_/Y (INVx3_ASAP7_75t_L)
      14.5  294.3 v u_tile_1/output237/Y (BUFx2_ASAP7_75t_L)
       4.6  298.9 v u_spine/u_merge/g_input[1].u_input/receive_key[12]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
     299.2  299.2   clock network delay (propagated)
       8.0  307.2   clock uncertainty
     -10.1  297.1   clock reconvergence pessimism
       3.7  300.8   library hold time
      -2.0   slack (VIOLATED)

The top alone, timed with the tile's fast Liberty view, gives the same
endpoint +12.1 ps, with the flow's extraction and with the sign-off
command's (its ``timing/func/FF/sta.tsv``). The top's hold repair sees only
the abstract and left the path alone. The two runs agree up to the tile's
``clk`` pin, at 139.4 ps, and part behind it::

    Flat, inside u_tile_1       tree 98.5 ps + register and buffers 56.4 ps = 154.9 ps
    Abstract, arc to sort_key   169.5 ps, after the top's 0.95 early derate

The view holds one clock-to-output arc for each output pin, 174.4 to
180 ps at FF over its loads, with no separate early arc. Without derates
the flat launch is about 163 ps, so the arc is about 17 ps longer than the
shortest path behind the pin, and the top reads hold at every tile output
that much too well. The likely cause is that the view's arc follows the
latest path to the pin, not the earliest. It was read from the view and
the two reports only, and was not yet checked against the tile's own
report of its early and late output paths.

In run flat-timing-7, on the slice of run top-route-17, the same class held
+4.9 ps, and in release 1.0 it held +3.8 ps.

=====================================  ==========  ==============  ==============
Figure                                 release-1   flat-timing-7   flat-timing-8
=====================================  ==========  ==============  ==============
Setup at SS, func                      +5.5 ps     +37.9 ps        +28.6 ps
Hold at FF, func                       +2.3 ps     +4.9 ps         -2.0 ps
Hold at FF, tile to spine              +3.8 ps     +4.9 ps         -2.0 ps
Insertion, clk pin to any flop         484.7 ps    452.4 ps        457.0 ps
Skew over every flop, clk              79.8 ps     50.6 ps         58.6 ps
Skew over the ring_clk registers       26.0 ps     22.3 ps         21.8 ps
Timer's report_clock_skew              198.5 ps    191.1 ps        201.8 ps
=====================================  ==========  ==============  ==============

The timer's 201.8 ps pairs ``u_spine/u_reset/guard_count[6]`` (467.6 ps
late) with the clock pin of the clock gate ``u_spine/u_rows/u_first_gate``
(274.9 ps early), less 18.0 ps of CRPR, plus 27 ps. The pair's own skew is
144.5 ps, for the reason the specification's clocking section gives.

What was not run
----------------

The script's planted faults were not judged in this run. Flat timing uses
the flow's extraction, not the sign-off command's.
