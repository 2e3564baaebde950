The tile with its chains in order by location
=============================================

Run tile-route-3 is run tile-route-2's flow with the scan chains left in
their order by location (commit 87a1716), built again from the stitched
placement through routing, the final database and the views (``make tile``,
8 threads, in a build folder of its own so that the top of run top-route-17
kept its tile). It is the tile that the next release builds.

Cause and fix
-------------

The sign-off command's RTL check failed on the tile of run tile-route-2,
whose chains were ordered by clock leaf, and passed on copies whose chains
kept their order by location (run tile-route-2 gives the probes). The leaf
order was taken out of the tile's clock tree stage. The rest of the new
tree stays: the SRAM clock buffer pairs, the clock gates copied to 32 flops
each and the repair margins of 25 ps for setup and 14 ps for hold.

Results
-------

The stage's figures match trial i of run tile-route-2. Global routing ended
with no overflow and detailed routing clean::

    Clock tree stage at slow: setup WNS 39.3 ps, TNS 0.0 ps, hold WNS 13.9 ps
    Clock tree stage at fast: setup WNS 225.9 ps, TNS 0.0 ps, hold WNS 9.0 ps
    Repair at global routing at slow: setup WNS 25.4 ps, TNS 0.0 ps, hold WNS 27.1 ps
    Repair at global routing at fast: setup WNS 222.9 ps, TNS 0.0 ps, hold WNS 9.4 ps
    Extracted at slow: setup WNS 28.6 ps, TNS 0.0 ps, hold WNS 23.5 ps
    Extracted at fast: setup WNS 221.9 ps, TNS 0.0 ps, hold WNS 9.8 ps

The project's checks on the routed tile, with the flow's extraction::

    pass clk register arrival spread 23.5 ps at SS, at most 60
    pass clk insertion 205.6 ps from the clk pin, mean over the registers, at most 250
    pass hold buffers 3597, 262.2 um2, 6.94% of 3778.1 um2 of standard cells, limit under 8%
    pass utilization 56.8% (53% planned)
    pass no shape past the die outline

``scripts/hold_paths.tcl`` sorts the hold buffers::

    Scan hops (flop SI)              2792      203.5   5.39%   2563     10.4     24.5
    Flop D, other                     183       13.3   0.35%    183     14.1     23.9
    Other pins                        622       45.3   1.20%    329     11.8     23.9
    All hold buffers                 3597      262.2   6.94%

===============================  ==============  ==============  ==============
Figure, routed tile              tile-route-1    tile-route-2    tile-route-3
===============================  ==============  ==============  ==============
Chains                           by location     by leaf         by location
Register arrival spread, SS      143.5 ps        24.2 ps         23.5 ps
Insertion, mean over the flops   194.6 ps        206.7 ps        205.6 ps
Setup at SS, flow extraction     +1.5 ps         +37.9 ps        +28.6 ps
Hold at FF, flow extraction      +2.3 ps         +9.9 ps         +9.8 ps
Hold buffers                     4,091, 7.90%    1,362, 2.75%    3,597, 6.94%
Scan hop buffers                 2,425, 4.68%    526, 1.06%      2,792, 5.39%
SRAM input buffers               991, 1.91%      16, 0.03%       15, 0.03%
Flop D buffers                   674, 1.30%      818, 1.65%      789, 1.52%
Sign-off's RTL check             pass            fail            see below
===============================  ==============  ==============  ==============

The SRAM pairs cleared the SRAM inputs' buffers, and the tree took the
spread from 143.5 to 23.5 ps. The scan hops took more buffers than in run
tile-route-1, since the 115 gates give more clock leaves for a chain by
location to cross. The tile's hold buffers stay above the 6% aimed at.

What failed or was not checked
------------------------------

The hold buffer share misses the 6% aimed at by 0.94 points. The leaf order
met it and fails the RTL check. Freeing the kit's HB delay cells for the hold
repair was tried at the clock tree stage on this flow: the repair took 2,805
HB4xp67 cells of 286.3 um2, more area than the 3,469 buffers of 252.9 um2
without them, and setup fell to +18.5 ps, so it was not kept. The top has
not been built on this tile.
