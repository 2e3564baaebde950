Trial synthesis of the tile
===========================

The merge width W was set by synthesising the tile at W = 4 and W = 2 with
the project's synthesis settings (``make tile-trials``, flow and RTL at
commit 0e089b7). The plan asks for the width whose tile comes nearest
22,000 cells with its merger loop closed at SS.

=====  =======  =====  ===========  ==========  ===========
W      Cells    Flops  Clock gates  Area (um2)  Sort bound
=====  =======  =====  ===========  ==========  ===========
4      21,883   4,494  28           3,012.5     2,304
2      19,664   4,369  29           2,760.6     4,096
=====  =======  =====  ===========  ==========  ===========

W = 4 comes nearest, and its merger loop closes after placement with +165.7
ps (see the record of place-1), so W = 4 stands. The group sorter is the
largest unit (7,146 cells), then the run fetch (5,227), the merger (3,288)
and the drain (3,019). The merger is where the two widths differ, 3,288
cells against 1,150.

The spine came to 26,156 cells, against the plan's estimate of 15,000 and
the limit's ceiling of 30,000. The kept queue of 80 keys (6,839 cells) and
the four-way merge with its skid buffers (5,433) take most of the
difference. The planned size of the spine is therefore corrected to about
26,000 cells, which leaves 15% below the ceiling.

Not checked: the cell counts are after synthesis and before placement
repair, and no width was taken through routing.
