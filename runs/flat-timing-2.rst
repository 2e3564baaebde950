Flat timing of the second routed slice
======================================

Run flat-timing-2 timed the whole slice flat (``scripts/flat_timing.sh``,
four ``sta`` sessions of 4 threads, two at a time, 295 s in all) on commit
a56479e. It read the top's final netlist and extracted parasitics of run
top-route-6, made from the detailed route without the ECO stage, and the
tile's routed netlist and parasitics four times, one copy for each
instance. Every loaded net was annotated and every one of 27,360 register
clock pins had a clock.

Results
-------

===================  ============  ============  ============  ============
Class                Setup, SS     Hold, SS      Hold, FF      Hold, FF
                     func (ps)     func (ps)     func (ps)     shift (ps)
===================  ============  ============  ============  ============
Inside a tile        +5.5          +20.2         +2.3          +2.3
Tile to spine        +499.1        +43.1         +5.1          +5.1
Spine to tile        +366.3        +112.1        +43.5         +43.5
Tile to tile         +275.7        +163.7        +76.3         +76.3
Inside the spine     +38.8         +15.5         +1.5          +1.5
Input to register    -11.8 (3)     +19.5         -7.7 (4)      -2.9 (2)
Register to output   +93.4         +77.9         +41.0         +36.2
===================  ============  ============  ============  ============

The count of violating endpoints follows each miss. Only paths from the
input ports miss. The hold misses from the tiles to the spine and inside
the spine that run flat-timing-1 found are gone in this build. Setup in
shift at SS has 1,558.6 ps to spare.

Clock tree over both levels, in func at SS::

  insertion    PASS 487.4 ps at u_tile_1/u_port_a/address[3]$_DFF_P_/CLK midway between early and late, 520.3 ps late, over 26655 flops and 12 SRAMs (limit 595 ps)
  skew         PASS 83.5 ps, 403.8 ps at u_spine/u_merge/g_input[0].u_input/receive_key[3]$_DFF_P_/CLK to 487.4 ps at u_tile_1/u_port_a/address[3]$_DFF_P_/CLK (limit 100 ps)
  taps_clk     PASS 1.0 ps over u_tile_0 to u_tile_3, arrivals 264.4, 265.2, 264.6, 264.2 ps (limit 20 ps)

============================  ==================  ==================
Figure                        flat-timing-1       flat-timing-2
============================  ==================  ==================
Worst setup, func SS          +5.5 ps             -11.8 ps
Worst hold, func FF           -13.7 ps (185)      -7.7 ps (4)
Worst hold, shift FF          -29.7 ps            -2.9 ps (2)
Skew over every flop          101.9 ps            83.5 ps
Tap arrival spread            8.9 ps              1.0 ps
============================  ==================  ==================

Open
----

* The script ended in FLAT FAIL on the three setup and six hold misses at
  the input ports. The ECO stage, which would repair the hold misses, did
  not run to its end in run top-route-6.
* The SRAM's paths are timed with its typical view derated by 10%, as in
  the tile's constraints.
