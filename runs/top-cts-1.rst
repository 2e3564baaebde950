Clock trees of the top
======================

Run top-cts-1 built the top's clock from the stitched placement
(``make top-cts``, 8 threads). The trunk and the H-tree come from
``flow/top_htree.tcl``, which reads the ``clk`` port and the four tile
``clk`` pins from the floorplan and places ten SLVT buffers. The spine's
registers and ``ring_clk`` get their trees from the tree builder in
``flow/top_cts.tcl``, which then balances the spine's register groups.
Figures are at SS with placement parasitics, clock wires estimated on M6.

Trunk and H-tree
----------------

The trunk leaves the corner pin on M6, crosses the south-west tile without a
repeater, and climbs the spine through three repeaters to the root at the
centre of the four tile pins. The root drives one branch buffer for each
pair of tiles and a root for the spine's own tree. Each branch drives a tap
1.5 um inside the spine beside each tile pin. The trunk and H-tree nets carry
a double-width, double-spacing rule on M6 and M7, and the route keeps non-leaf
clock nets on those layers.

==================  =========================  ==================================
Point               SS (ps)                    Note
==================  =========================  ==================================
clk port            39.5                       BUFx4 driver into 84 um of M6
H-tree root output  162.7                      three trunk repeaters
Taps, four tiles    225.9-226.2 spread 0.3 ps
Tiles' registers    420.7                      taps plus the tile's 194.6 ps mean
==================  =========================  ==================================

The plan estimated 170 ps for the trunk and 65 ps for the H-tree. The
estimate with clock wires on M6 gives 163 ps and 63 ps.

Cause of the spine's skew
-------------------------

The tree builder builds a tree for each net that it is given. The spine's
free registers hang on one tree under the spine's root, and its 241 clock
gates on a separate macro tree under the same root. A register behind a
gate therefore sees the macro tree, the gate and the gated tree in series.
Six gates drive 512 to 529 registers each, spread over the whole 372 um
height of the spine, and their gated trees had five levels. With LVT tree
buffers the spine's registers spread from 377 to 592 ps, and the row
registers behind ``u_rows/u_first_gate`` arrived 200 ps after the free ones.
Hold repair then stopped at its buffer limit with 7,066 buffers and a
worst hold slack of -28 ps.

Fix
---

Three changes, each measured on the same placement:

* SLVT tree buffers, which shortened every level by about a fifth.
* The ten gates with more than 96 registers are copied by
  ``flow/top_cts.tcl`` before the tree is built. Each copy takes the
  registers of one band along the spine and stands at the band's centre, so
  each gated tree spans about 60 um. The copies share the gate's enable and
  test enable.
* Every register group is delayed to the latest group's mean arrival by
  BUFx4 buffers ahead of its gate's clock pin, and the tiles by one buffer
  ahead of both H-tree branches, so that the taps stay matched. A first
  attempt moved late gates onto earlier nets of the tree instead. The added
  wire and load made the moved groups later than estimated, and the spread
  grew to 523 ps.

=========================  ===============  =================  ====================
Figure at SS               LVT trees        SLVT, gates moved  SLVT, split, delayed
=========================  ===============  =================  ====================
Group means (ps)           377-592 (flops)  398.6-503.0        474.7-504.8
Tiles' registers (ps)      420.7            420.7              487.1
Delay buffers              1                177                877
Hold WNS before repair     -142.5           -77.1              -44.5
Hold buffers after repair  7,066, stopped   10,730             9,690
Setup WNS after repair     not reached      +15.6              +14.2
=========================  ===============  =================  ====================

The first column was measured before the scan chains were stitched, the
other two after.

Report lines of the kept run::

  Tiles' registers at 420.7 ps, latest group u_spine/u_rows/u_first_gate/u_icg_split_2/CLK at 481.3 ps
  Tile delay buffer 1: tiles' registers at 487.1 ps, step 66.5 ps
  Added 876 delay buffers to the groups and 1 ahead of the H-tree branches
  Group means after balancing: 474.7 to 504.8 ps against target 487.1 ps
  Clock tree stage at slow: setup WNS 14.2 ps, TNS 0.0 ps, hold WNS 12.2 ps
  Clock tree stage at fast: setup WNS 224.7 ps, TNS 0.0 ps, hold WNS 8.0 ps
  Hold buffers: 9690, 706.4 um2

Open
----

* Of the 9,690 hold buffers, 5,596 drive a scan input directly and 2,509
  drive another hold buffer, so most of them serve the scan hops. The chains
  are ordered by location before the tree is built, and a hop between two
  registers of different leaves needs a buffer whenever the capture clock is
  more than about 2 ps late, with the 8 ps hold uncertainty and the 10 ps
  repair margin. Ordering the chains by clock leaf after the tree would
  remove most of them. The hold-buffer area target is therefore likely
  missed at the top.
* One BUFx4 drives both H-tree branches, 66.5 ps in one step, and leaves the
  tiles 6 ps behind the target.
* The figures are placement estimates. The extracted ones are in the
  sign-off record of the top.
