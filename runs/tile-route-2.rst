A planned clock tree for the tile
=================================

Run tile-route-2 rebuilt the tile from its stitched placement with a new
clock tree stage (``flow/tile_cts.tcl``), scan chains ordered by clock leaf
and wider repair margins, and routed it (``make tile``, 8 threads). The
placement is unchanged from run tile-route-1. Eight trials of the clock tree
stage came first, each from the same placement with 4 threads, and were
judged at the end of the stage before any routing.

Cause
-----

The tree of run tile-route-1 spread the tile's register arrivals over
113.6 ps at SS on the placement estimate (143.5 ps routed). The clock gates
were not the cause. Their 3,680 flops arrived within 28 ps of each other.
The cause was the SRAM hookup. Each SRAM clock pin hung straight on a net of
the free flops' tree, and SRAM A's pin with its 99 um of wire loaded that net
so that the flops below it came 60 to 90 ps late, up to 325 ps. The gates
still cost the enable paths, since a gate of 128 flops put them about 120 ps
after its own clock pin.

The scan chains were the main cause of the hold buffers. Stitched by location
before the tree, 3,203 of the tile's hops joined flops on different clock
leaves, and the repair gave 2,660 endpoints 3,930 buffers.

Fix
---

* Each SRAM clock pin gets a pair of buffers of its own, a BUFx4 beside the
  chosen tree net's driver and a BUFx12f beside the pin, and the net is
  chosen from the pair's measured delay so that the pin leads the flops'
  mean by about 70 ps. SRAM A's pair takes about 140 ps over 100 um of
  wire, so its lead stays near 25 ps.
* Each clock gate with more than 32 flops is copied, its flops cut in halves
  across the longer side of their box, and each copy placed at its part's
  centre. The 28 gates become 115.
* The chains are put in order leaf by leaf after the tree
  (``flow/scan_reorder.tcl``, for the tile too). Hops across leaves fell
  from 3,203 to 615. This step was taken out again after sign-off, as the
  section on sign-off below explains.
* Setup is repaired to a margin of 25 ps and hold to 14 ps, at the clock
  tree stage and at global routing.

Trials
------

All figures are at the end of the clock tree stage, on the placement
estimate. The spread is taken on the late arrival at SS, over the 4,371
flops.

=====  ==========  =================  ================  ========  ========  ========  =======  ======
Trial  Gate limit  Below each gate    SRAM clock pin    Margins   Spread    Setup SS  Hold FF  Hold
                                                        (ps)      (ps)      (ps)      (ps)     buffers
=====  ==========  =================  ================  ========  ========  ========  =======  ======
base   none        tree builder       on a tree net     0, 10     113.6     +12.5     +6.1     3,930
a      32          tree builder       one buffer        0, 10     39.6      +4.9      +3.4     1,293
b      none        tree builder       one buffer        0, 10     39.8      +3.5      +4.8     2,270
c      64          tree builder       one buffer        0, 10     32.4      +4.6      +8.9     1,382
d      32          ICGx4, no tree     two buffers       0, 10     55.0      +4.6      +9.0     846
e      32          tree builder       two buffers       25, 10    39.4      +33.0     +4.8     975
f      32          ICGx4, no tree     two buffers       25, 14    55.0      +37.2     +9.3     1,146
g      64          tree builder       two buffers, 70   25, 14    32.4      +27.5     +12.8    1,423
h      32          tree builder       two buffers, 70   25, 14    38.9      +32.6     +10.0    1,274
=====  ==========  =================  ================  ========  ========  ========  =======  ======

Every trial but the base ordered the chains by leaf. Trial b shows that the
SRAM buffer alone brings the spread under 40 ps, and trial a that the gate
copies halve the hold buffers again, since their smaller trees let more hops
share a leaf. Gates that drive their flops directly (d, f) lowered the
insertion by 20 ps but spread the arrivals to 55 ps, too near the 60 ps
target. Trial h is the flow of this run, and the stage run by make gave the same
figures at 8 threads.

Routing
-------

Global routing ended with no overflow, M3 the fullest layer at 33.2%.
Setup at SS fell from +32.5 to -6.3 ps on the global routes, and the repair
there took it back to +23.9 ps with 88 more hold buffers::

    Global routing at slow: setup WNS -6.3 ps, TNS -6.3 ps, hold WNS 31.2 ps
    Repair at global routing at slow: setup WNS 23.9 ps, TNS 0.0 ps, hold WNS 29.6 ps
    Repair at global routing at fast: setup WNS 225.5 ps, TNS 0.0 ps, hold WNS 10.3 ps

Detailed routing ended clean in 52 minutes, against 62 in run tile-route-1,
with 153,347 um of wire. The tile meets both corners on the flow's
extraction with room to spare::

    Extracted at slow: setup WNS 37.9 ps, TNS 0.0 ps, hold WNS 26.9 ps
    Extracted at fast: setup WNS 222.5 ps, TNS 0.0 ps, hold WNS 9.9 ps

The worst setup path runs from the sequencer's pass index into SRAM A's
address register, and the worst hold path at FF joins two stages of the
group sorter. The tile clock check reads the routed tile with the flow's
extraction::

    pass clk register arrival spread 24.2 ps at SS, at most 60
    pass clk insertion 206.7 ps from the clk pin, mean over the registers, at most 250
    note SRAM u_sram_a/u_ram clocked at 135.2 ps, 71.5 ps ahead of the register mean
    note SRAM u_sram_b/u_ram clocked at 152.9 ps, 53.8 ps ahead of the register mean
    note SRAM u_sram_c/u_ram clocked at 160.1 ps, 46.6 ps ahead of the register mean

The check failed as it must on a copy with one leaf of 10 flops delayed
behind six buffers (spread 125.9 ps, ``tests/faults/clock_late_leaf.tcl``).

Hold buffers
------------

``scripts/hold_paths.tcl`` sorts the hold buffers of the routed tile by the
pins that each chain finally drives, and ``scripts/check_cells.tcl`` counts
them (1,362, 2.75% of 3,615.9 um2)::

    Scan hops (flop SI)               526       38.3   1.06%    463     12.3     24.6
    Flop D, other                     184       13.4   0.37%    184     14.6     24.4
    Other pins                        652       47.5   1.31%    312     14.6     24.1
    All hold buffers                 1362       99.3   2.75%

Of the 652 in front of other pins, 634 end at flop D pins and 16 at SRAM
inputs.

=========================  ==================  ==================
Class                      tile-route-1        tile-route-2
=========================  ==================  ==================
Scan hops                  2,425, 4.68%        526, 1.06%
SRAM inputs                991, 1.91%          16, 0.03%
Flop D pins                674, 1.30%          818, 1.65%
All                        4,091, 7.90%        1,362, 2.75%
=========================  ==================  ==================

A scan hop took a buffer because of the skew between the leaves that it
joined, not because of the flop's own SI hold. After the reordering, 452
clk hops still end on flops whose capture clock lies within -7 and +12 ps
of the mean, and they take one buffer each at most. The flop D pins take a
few more buffers than before, since the hold margin rose from 10 to 14 ps.

Results
-------

=================================  ================  ================
Figure, routed tile                tile-route-1      tile-route-2
=================================  ================  ================
Register arrival spread, SS        143.5 ps          24.2 ps
Insertion, mean over the flops     194.6 ps          206.7 ps
Setup at SS, flow extraction       +1.5 ps           +37.9 ps
Hold at FF, flow extraction        +2.3 ps           +9.9 ps
Hold buffers                       4,091, 7.90%      1,362, 2.75%
Clock gates                        28                115
Utilization, routed                56.7%             55.6%
Detailed routing                   62 min            52 min
=================================  ================  ================

Run tile-route-1 took its spread on the late arrival and its insertion as
the mean at the port registers, so those two figures compare only roughly.
The new ones are midway between early and late, over every flop.

Sign-off, and why the leaf order went
--------------------------------------

The sign-off command's whole run on this tile (``signoff run
signoff/edp_tile.toml --record``, 6 jobs) passed 27 checks, with +37.9 ps
setup and +9.9 ps hold, and failed one, the RTL check::

    FAIL  rtl          5 of 6 items passed, 682 s
            fail registers: 13 of 4496 registers' next states differ from the RTL: u_sequencer.pass_total[1], ...
            note: 1 registers of the RTL have no partner: u_sequencer.pass_total[0]
            note: 14 registers of the final netlist have no partner: u_select.u_jobs.base[2], ...
    SIGNOFF FAIL edp_tile (not signed off): 27 passed; failed: rtl

The equivalence check, final netlist against synthesis, passed. The 13
registers are the ones whose names in the synthesised netlist differ from
the RTL's (the sequencer's ``pass_total`` has bits 1 to 7 in the netlist and
0 to 2 in the RTL), so the check has to pair them by their logic. The RTL
check alone was then run on copies of the tile, each with ``--only rtl``:

===========================================================  ===========
Copy                                                         RTL check
===========================================================  ===========
Stitched placement, chains by location                       pass
Same, two neighbouring flops of one chain swapped            pass
Same, chains ordered by clock leaf, nothing else changed     fail
Same, leaf order for gated flops only, free flops in order   fail
Trial a and trial b (leaf order, tree built)                 fail
Trial i (as trial h, chains by location)                     pass
===========================================================  ===========

The leaf order alone makes the check fail, on netlists that differ from a
passing one only in their scan inputs, which the check holds out of use
with ``scan_en`` at 0. Two other draws (``--seed 2`` and ``--seed 3``) gave
the same failure. The flow therefore keeps the tile's chains in their order
by location and orders them by leaf at the top only, where the check
passes. Trial i, the flow without the leaf order, gave 3,470 hold buffers
(about 6.9% of the cell area) at the end of the clock tree stage, against
1,274 with it. Run tile-route-3 builds that tile.

What was not checked
--------------------

The figures above use the flow's extraction. The trials ran at 4 threads,
and only trial h was repeated at the flow's 8 threads. The top of this
session was built on this tile before the RTL check's failure was read, so
its figures come from a tile whose chains are in leaf order.
