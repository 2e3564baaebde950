Flat timing of the third routed slice
=====================================

Run flat-timing-3 timed the whole slice flat (``scripts/flat_timing.sh``,
four ``sta`` sessions of 4 threads, two at a time, 6 minutes in all) on
commit b463c16. It read the top's final netlist and extracted parasitics
of run top-route-9, made from the detailed route without the ECO stage, and
the tile's routed netlist and parasitics four times, one copy for each
instance. Every loaded net was annotated and every one of 27,360 register
clock pins had a clock.

Results
-------

===================  ============  ============  ============  ============
Class                Setup, SS     Hold, SS      Hold, FF      Hold, FF
                     func (ps)     func (ps)     func (ps)     shift (ps)
===================  ============  ============  ============  ============
Inside a tile        +5.5          +20.2         +2.3          +2.3
Tile to spine        +506.8        +35.2         +2.2          +2.2
Spine to tile        +387.4        +108.8        +40.5         +40.5
Tile to tile         +274.9        +165.0        +77.6         +77.6
Inside the spine     +38.7         +13.0         +2.4          +2.4
Input to register    -21.6 (2)     +8.4          -5.5 (5)      -3.5 (3)
Register to output   +79.4         +76.1         +39.7         +34.2
===================  ============  ============  ============  ============

The count of violating endpoints follows each miss. As in run
flat-timing-2, only paths from the input ports miss. These are the paths
that the ECO stage repaired in run top-route-9 before its routing failed.

Clock tree over both levels, in func at SS::

  insertion    PASS 486.8 ps at u_tile_1/u_port_a/address[3]$_DFF_P_/CLK midway between early and late, 519.8 ps late, over 26655 flops and 12 SRAMs (limit 595 ps)
  skew         PASS 82.0 ps, 404.7 ps at u_spine/u_merge/g_input[0].u_input/receive_key[3]$_DFF_P_/CLK to 486.8 ps at u_tile_1/u_port_a/address[3]$_DFF_P_/CLK (limit 100 ps)
  taps_clk     PASS 1.4 ps over u_tile_0 to u_tile_3, arrivals 263.6, 264.5, 263.8, 263.1 ps (limit 20 ps)

============================  ==================  ==================
Figure                        flat-timing-2       flat-timing-3
============================  ==================  ==================
Worst setup, func SS          -11.8 ps (3)        -21.6 ps (2)
Worst hold, func FF           -7.7 ps (4)         -5.5 ps (5)
Worst hold, shift FF          -2.9 ps (2)         -3.5 ps (3)
Skew over every flop          83.5 ps             82.0 ps
Tap arrival spread            1.0 ps              1.4 ps
Insertion, midway             487.4 ps            486.8 ps
============================  ==================  ==================

Open
----

* The script ended in FLAT FAIL on the two setup and eight hold misses at
  the input ports, which stand unrepaired.
* The SRAM's paths are timed with its typical view derated by 10%, as in
  the tile's constraints.
