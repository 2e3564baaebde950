The tile of the RTL freeze of commit 56be214
============================================

Run tile-route-7 is ``make tile`` of commit fbc2e2f with 8 threads, from the
placement stage over the synthesis, floorplan and power grid of run
tile-route-6, which is ``make tile`` of commit e1787f8 from synthesis. Run
tile-route-6 was stopped in detailed routing once run tile-route-7 had
shown its clock tree stage. Run tile-signoff-9 is the sign-off command's
run on tile-route-7 with ``--record`` (6 threads, 10 minutes), and run
tile-signoff-10 the same run after the bench fixes below, which wrote the
tile's rows of ``runs/signoff.csv``.

Cause and fix
-------------

Three of the requirements' targets that release 1.0 met were missed by the
tile of run tile-route-5, or by the flat figures that rest on it.

*Utilization.* The expert blocks of the freeze of commit 6c657e6 added
1,649 cells, and the tile routed at 59.3% of its core against 53% within 5
points. The outline is the specification's, so the cells had to shrink.
Two causes were found. Ordered by location before the tree, 3,378 of the
tile's scan hops crossed clock leaves and took about 2,500 hold buffers.
Synthesis also chose INVx3 for the 3,683 inverters behind the flops, whose
SDFHx1 has only QN.

* The chains are now ordered by clock leaf after the tree, as the top's
  are. The sign-off command's RTL check had failed on such a tile in run
  tile-route-2, because Yosys recoded the pass sequencer's pass total one-hot
  and left its bits without RTL names to pair. The RTL now keeps that
  register binary (``fsm_encoding`` none), and the RTL check passes on a
  tile with leaf-ordered chains.
* The placement stage shrinks each flop's output inverter to INVx1 for a
  fanout of one or two and INVx2 otherwise, before its repair.

*Flat IR drop.* The tile's rails stop at the edge of each SRAM grid's 2 um
halo. With M5 pairs every 5.4 um from 1.5 um, the pair nearest each SRAM's
pin edge stood inside the halo and fed no rail, so the cells along the pin
edges were fed from one side. At the STA's default activity they dropped
9.7 mV (1.39%) against the tile's 1% share. Pairs every 5.1 um from 3.62 um
stand just outside both halos. The same database of run tile-route-5 with
only the grid rebuilt dropped 3.2 mV.

*Flat hold in shift.* This is the top's work, in run top-route-23.

Trials
------

Each trial ran on a copy of run tile-route-5's stitched placement or on the
placement of run tile-route-6, and was judged at the end of the clock tree
stage or on the placement estimate.

==========================================  ===============  ===================================
Trial                                       Utilization      Result
==========================================  ===============  ===================================
Chains by leaf, RTL of commit 6c657e6       58.1% (CTS)      RTL check fails on 13 registers
Same, pass total kept binary                57.9% (CTS)      RTL check passes
Clock tree without BUFx12f in its list      58.0% (CTS)      603 BUFx12f remain, dropped
``repair_timing -recover_power 100``        -0.3% of area    setup +36.5 to +18.4 ps, dropped
ABC's area script (``ABC_AREA = 1``)        +17% cell area   larger, dropped
Inverters INVx2 for every fanout            -54 um2          no setup lost
Inverters INVx1 to fanout 2, else INVx2     -92 um2          no setup lost, taken
Inverters INVx1 for every fanout            -108 um2         setup +62.1 to +34.9 ps
==========================================  ===============  ===================================

Results
-------

Global routing ended with no overflow, M3 the fullest layer at 35.2%, and
detailed routing with no violation after 32 minutes. The flow's extraction
gave::

    Extracted at slow: setup WNS 45.8 ps, TNS 0.0 ps, hold WNS 26.2 ps
    Extracted at fast: setup WNS 211.0 ps, TNS 0.0 ps, hold WNS 12.2 ps

The project's checks on the routed tile::

    pass utilization 57.4% (53% planned)
    pass SLVT share 0.38% by count, the stricter reading (0.38% by count, 0.22% by area), limit 35%
    pass hold buffers 1513, 110.4 um2, 2.85% of 3868.4 um2 of standard cells, limit under 8%
    pass clk register arrival spread 35.8 ps at SS, at most 60
    pass clk insertion 211.0 ps from the clk pin, mean over the registers, at most 250
    Tile VDD worst drop 3.11 mV, 0.444% of 0.70 V (1% share)
    Tile VSS worst drop 3.45 mV, 0.493% of 0.70 V (1% share)
    scan: chain 3 on clk, 1185 flops, 256 bits compared, 0 mismatches

Run tile-signoff-9 passed 27 checks and failed the gate-level bench::

    FAIL  gatesim      23 of 24 items passed, 530 s
            fail final/test=dropped_runs: fails from seed1, seed2, seed3, ones: ... tile harness:
            batch 0: 8 drained keys out of key order or not in the share, the first transfer 0, key 03fff000

The bench's own tile, which the drain parts drive at the tile's ports, took
its inputs from tasks that set them just after a rising edge. In Verilator
the gate-level tile, whose pin registers take their clock through the tree,
caught some of them at that same edge, a cycle early, and took a row of the
idle zeros before the batch. The RTL tile passed the same draw. The harness
now copies the tile's inputs on the falling edge, which gives the same
cycle at both levels. Run tile-signoff-10, on the bench of commit 2e39b61,
which also adds two long shares to the drain part that caught the mutant
run's one new survivor (the drain's row index losing its top bit)::

    PASS  gatesim      24 of 24 items passed, 510 s
    PASS  mutants      2 of 2 items passed, 603 s
    SIGNOFF PASS edp_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Run tile-signoff-11, the same with ``--release``, judged the record check
against the figures just written too::

    SIGNOFF PASS edp_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Case f of run ``dropped_runs`` came after them (run top-route-23). Run
tile-signoff-12 is the whole run on the bench of commit eb55a92, and run
tile-signoff-13 on that of commit e9d75d1, each SIGNOFF PASS with 28 checks
and the same figures. Run tile-signoff-14 is the last with ``--release``.

=================================  ===============  ===============
Figure                             tile-route-5     tile-route-7
=================================  ===============  ===============
RTL freeze                         6c657e6          56be214
Cells after synthesis              24,322           24,203
Utilization, routed                59.3%            57.4%
Standard cells, routed             4,146 um2        3,868 um2
Hold buffers                       6.67%, 3,792     2.85%, 1,513
Scan hops across clock leaves      3,378            661
Setup at SS, sign-off              +35.4 ps         +45.8 ps
Hold at FF, sign-off               +7.8 ps          +12.2 ps
Register arrival spread, SS        28.2 ps          35.8 ps
Insertion, mean over the flops     210.6 ps         211.0 ps
Static drop, sign-off, VDD/VSS     0.48%, 0.66%     0.20%, 0.22%
Static drop, default activity      1.39%, 1.27%     0.44%, 0.49%
Power, workload                    23.2 mW          23.1 mW
Mutants, all and control           96.7%, 90%       96.7%, 95%
=================================  ===============  ===============

Unchecked
---------

Run tile-route-6 was not routed, so the inverters' effect on routing was
not measured apart. The trials ran at 4 threads, and only the flow's own
stages ran at its pinned 8.
