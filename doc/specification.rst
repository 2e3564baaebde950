Specification of ILFRACOMBE-EDP
===============================

ILFRACOMBE-EDP is the token-dispatch slice of a mixture-of-experts
accelerator. The accelerator has 16 slices, one for each compute cluster. A
slice takes one batch of router keys, sorts them by expert and priority, keeps
at most CAPACITY keys for each of the 64 experts, and copies the 2,048-bit
activation shard of each kept token into the expert buffer. It is built in
ASAP7 for 1.125 GHz (888.9 ps) at the SS corner (0.63 V, 100 C).

Four identical tile partitions (``edp_tile``) sort. The spine between them
(``edp_spine``, flat in the top ``edp_slice``) merges the four sorted streams,
ranks the keys within each expert and gathers the kept rows. The slice holds
about 103,000 cells and 12 ``fakeram_256x128`` SRAMs, three in each tile.

The ports, the registers, the key format and the behaviour at reset are given
in Interface of the slice. This document gives the design behind them, with
its sizes, its floorplan and its clocking. Every cell count and size below is
an estimate until the trial synthesis. The SRAM is an abstract model with a
typical view only (0.7 V, 25 C), so its 218 ps read, its 50 ps hold and its
3 mW are estimates too.

Throughput
----------

The gather moves one 512-bit row beat per cycle, so the slice writes
512 bits x 1.125 GHz = 576 Gb/s into the expert buffer. A kept key costs four
beats. A batch of 4,096 keys arrives in 256 cycles at 16 keys per beat, so
the sort, not the key intake, sets the batch rate. At W = 4 a tile sorts a
full share in at most 2,304 cycles (see below), so the gather is busy every
cycle when a batch keeps at least 2,304 / 4 = 576 keys. At W = 2 that figure
is 4,096 / 4 = 1,024 keys. A batch that keeps fewer keys is written at the
sort rate.

Sorting in the tile
-------------------

Merge width
~~~~~~~~~~~

W is the number of keys that a tile's merger handles in one cycle. W = 4 is
planned, because it reads one SRAM row and writes one row in every cycle.
W = 2 is the fallback. W = 3 is not used, because a row holds four keys. The
trial synthesis fixes W as the value whose tile comes nearest 22,000 cells
with its merger loop closed at SS. W = 4 gave 21,883 cells and W = 2 gave
19,664, and the W = 4 merger loop closes after placement with +165.7 ps, so
the merge width is 4. The run records hold the figures.

SRAM capacity and roles
~~~~~~~~~~~~~~~~~~~~~~~

A ``fakeram_256x128`` row holds four 32-bit keys, so one SRAM holds
256 x 4 = 1,024 keys. The largest share of a tile is a quarter of a 4,096-key
batch, also 1,024 keys, so one SRAM holds one whole share. Each tile has three
SRAMs. Two ping-pong between the merge passes of the batch being sorted, and
the third holds the previous sorted batch while it drains to the spine. The
roles rotate from batch to batch. A tile takes a new batch only when two SRAMs
are free, so a batch whose keys have arrived never waits for a drain.

Pass count
~~~~~~~~~~

The group sorter writes sorted runs of 8 keys. The tile pads its share to the
next power of two, at least 8, with the all-ones word, which sorts last. Each
pass doubles the run length, so a padded share of P keys needs
log2(P / 8) passes. Pad rows are made by the run fetch when a run ends early
and are never written, and the drain stops after the share.

=================  ===========  ======
Share (keys)       Padded to    Passes
=================  ===========  ======
4 to 8             8            0
12 to 16           16           1
20 to 32           32           2
36 to 64           64           3
68 to 128          128          4
132 to 256         256          5
260 to 512         512          6
516 to 1,024       1,024        7
=================  ===========  ======

A full share runs 64 + 32 + 16 + 8 + 4 + 2 + 1 = 127 merge jobs.

Sort bound
~~~~~~~~~~

On an idle slice, the first activation request of a batch must come within
7 x 1,024 / W + 512 cycles of the batch's last key, which is 2,304 cycles at
W = 4 and 4,096 at W = 2. The first term is the merge work of a full share,
seven passes that each move 1,024 keys at W keys per cycle. The 512 cycles
must cover everything else on the way to the first request. The RTL is
designed to the budget below, and the bench measures the total as the figure
``sort_cycles``.

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Part of the 512 cycles
     - Each
     - Total
   * - Group sorter, last key row in to last sorted row written
     - 16
     - 16
   * - Pipeline fill of a pass (read, prefetch, select, merge, pack, write),
       once for each of 7 passes
     - 24
     - 168
   * - Change between merge jobs, at most one idle cycle for each of 127
     - 1
     - 127
   * - Drain, pin registers, stream merge, ranker, kept queue and gather to
       the first ``act_req_valid``
     - 48
     - 48
   * - Reserve
     -
     - 153

A pass cannot begin until the pass before has written its last row, so the
fill is paid once per pass. The job changes are paid in every pass, which is
why the merge jobs must run back to back with at most one idle cycle each.
Smaller shares run fewer passes and stay further inside the bound.

Concentrating merger
~~~~~~~~~~~~~~~~~~~~

Each merge step takes the W keys popped from the smaller run head and the W
keys fed back from the step before, puts out the lower W and feeds back the
upper W. This is the concentrating merger of the PINIUM switch paper,
Section II-B, The Concentration Section, applied to a stream.

The feedback closes in one cycle and is the tile's critical loop. Built as a
half-cleaner and a bitonic sort of the upper half, it needs three 32-bit
compare-exchange levels, about 980 ps at SS even in SLVT, so that form is not
used. The merger is built by rank instead. All W x W compares between the
fed-back and the popped keys run in parallel. Each key's rank is its index
plus the number of keys of the other group that must precede it, with ties
going to the fed-back key. Each output position then selects the key of its
rank. The loop holds one compare level, a 3-bit count and an 8-to-1 one-hot
select.

Design units
------------

Tile (``edp_tile``)
~~~~~~~~~~~~~~~~~~~

The tile was planned at about 22,000 cells and came to about 24,200 after
synthesis. It holds three SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - Pin registers
     - Register every input and output at the pin, except ``scan_en``,
       ``test_mode`` and the scan chain ends.
   * - Group sorter
     - Sorts each pair of incoming rows (8 keys) in a pipelined odd-even
       network, inverting the priority field on entry, and writes two sorted
       rows.
   * - Pass sequencer
     - Runs log2(P / 8) passes, assigns the SRAM roles for each batch and
       raises ``key_batch_ready`` when two SRAMs are free.
   * - Run fetch
     - Keeps a prefetch queue of at least three rows for each of the two
       runs. The next read goes to the run whose last fetched row has the
       smaller first key, because rows are consumed in the order of their
       first keys, and waits while that run's queue is full.
   * - Stream select
     - Compares the first keys of the two queue heads and pops W keys from
       the smaller. This closes in one cycle.
   * - Concentrating merger
     - Merges by rank as described above.
   * - Row packer
     - Packs W keys into four-key rows for writing.
   * - Drain
     - Unpacks the drain SRAM to one key per cycle. Skips, at up to four keys
       per cycle, every key whose rank within its expert in this share is
       ``key_capacity`` or more, every pad key, and every key of an expert
       that the spine has reported full. Once it leaves out the whole last
       row of a block of four rows, it jumps over every following block that
       holds only that row's expert, if its reads are still in that row's
       batch. Ends each batch with a keyless ``sort_end`` transfer.
   * - Expert blocks
     - Marks, as each row is written, every block of four rows whose keys all
       have the expert of the last key before it, for each SRAM.
   * - Ring node
     - Serves TILE_STATUS and passes other frames on.

The run fetch counts, for each run, the rows it has read and the stream
select has not yet popped, and holds that run's reads while the count is
five, the depth of its queue. Every bench run reaches this limit, but the
limit only paces the reads. The fetch reads at most one row and the select
pops at most one in each cycle, so the rows outstanding over both runs grow
only while the select waits for a row still in flight, and it waits only on
a run that holds no row. In every simulation of the fetch and the select,
with or without the limit, at most seven rows are outstanding and a queue
holds at most five, so no row is ever overwritten. Without the limit some
reads would leave a few cycles sooner, and you would see a batch sorted a
few cycles sooner with the same result. The memory port enables the source
SRAM only for the fetch's own reads, to save power. An extra read in an idle
cycle would change no output, because a read writes nothing, the fetch takes
the SRAM's output only in the second cycle after one of its reads, and no
write or drain read ever goes to the SRAM that the merge reads.

Spine (``edp_spine``)
~~~~~~~~~~~~~~~~~~~~~

The spine was planned at about 15,000 cells and came to about 26,000 after
synthesis, mostly for the 80-key kept queue and the merge's skid buffers. It
has no macros.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - Key intake
     - Registers the 512-bit beat at the north edge, counts the batch, drives
       ``key_ready``, and sends each tile its 128-bit lane with ``key_last``
       and ``key_capacity`` through pipeline stations.
   * - Stream merge
     - Merges the four tile streams, one key per cycle, in a two-level tree
       of two-way mergers with skid buffers. It holds each stream that has
       sent ``sort_end`` until all four have, so batches never mix. Each
       stream's queue drops, one per cycle, every key at its head of the
       expert that the ranker reports full in the batch being ranked.
   * - Ranker
     - Restores the priority field, counts the rank within each expert, drops
       every key of rank CAPACITY or more, computes the slot and emits the 64
       kept counts of each batch. When an expert reaches CAPACITY it raises
       ``sort_skip_valid`` to every tile with that expert and the batch
       parity.
   * - Kept queue
     - 80 kept keys, sized below.
   * - Gather
     - Issues four beat requests for each kept key and keeps a queue of 40
       write addresses, sized below. Read data that arrives with no request
       outstanding is dropped.
   * - Row pipeline
     - Carries ``act_rsp_data`` from the north edge to ``exp_wr_data`` at the
       south edge in exactly 4 cycles, with its write address.
   * - Batch descriptors
     - A queue of four {CAPACITY, BATCH_SIZE} descriptors. The intake, the
       tiles and the ranker each take the next one at their own batch
       boundary, so a register write affects only later batches.
   * - Ring node and crossings
     - Serves CAPACITY, BATCH_SIZE, CONTROL and STATUS. A start crosses as a
       toggle with its descriptor held beside it. STATUS and TILE_STATUS are
       sampled in the clk domain every 64 cycles and cross as a held word
       with a toggle. A flag crosses beside them that holds the ring side at
       the reset value from a clk reset until the first sample after it.
   * - Reset synchronisers
     - One for each clock domain. The tiles receive registered synchronous
       resets.

Gather queues and the reset guard
---------------------------------

Write-address queue
~~~~~~~~~~~~~~~~~~~

The gather keeps the write address of every outstanding beat request, so it
can issue one request per cycle only if the queue holds a full round trip. The
round trip is 32 cycles of read latency, one cycle in the request register at
the north pins and one in the response register, 34 cycles in all. With N
entries the gather reaches min(1, N / 34) beats per cycle, so 32 entries give
0.94 (542 Gb/s). The queue has 40 entries, which leaves 6 cycles for pipeline
stations between the gather and the north pins.

Kept queue
~~~~~~~~~~

While kept keys reach the kept queue faster than one per four cycles, the
queue fills, because each kept key takes four write cycles. A stretch in which
the ranker keeps no key then empties it. The 80 entries hold 320 cycles of
writes, and the ranker stops taking keys at 74, so a stretch that starts with
the queue full has at least 296 cycles of writes behind it.

Inside a batch a stretch begins when an expert reaches CAPACITY. It ends when
the first key of the next expert reaches the ranker, because that key has rank
0 and is always kept. In between, three things happen at the same time.

* The ranker raises the skip. From the next cycle each tile stream's queue in
  the spine drops the full expert's key at its head, one per cycle in all four
  queues, so the keys already queued do not pass the ranker one by one.
* The skip reaches each tile's drain two cycles later, and the tile stops
  sending that expert. Its keys already in flight are dropped in the spine's
  queue.
* Each tile passes the rest of the expert's run in its share. The drain leaves
  out one row of four keys per cycle until it has left out the last row of a
  block of four rows. It then jumps over every following block that holds only
  that expert, as the expert blocks recorded when the rows were written. A run
  of any length, up to a whole share of 1,024 keys, costs at most the rows to
  the end of its block, three cycles to find and apply the jump, and the rows
  already read.

Tiles pass their runs of one expert together, and the next expert's first key
ends the stretch, so runs of different experts in different tiles no longer
add up. That key then needs the path from the tile's drain through the pin
registers, the spine's queue, both merge levels and the ranker. A stretch
inside a batch therefore lasts about 25 cycles, and the longest in any bench
run is 24.

At a batch end the ranker takes no key until it has given the 64 kept counts.
A stretch that reaches the end of a batch lasts until the counts are out and
the next batch's first key has reached the ranker, at most about 100 cycles
with the last expert's own stretch. The bench's longest is 71 cycles.

Stretches cannot add up across experts either. Each expert that fills gives
CAPACITY kept keys, which take 4 x CAPACITY write cycles, and costs CAPACITY
cycles for those keys and at most about 25 for its stretch. A batch that keeps
at least 576 keys has a CAPACITY of at least 9, because there are 64 experts,
and 36 write cycles then cover 9 + 25 = 34 cycles. Every full expert thus
leaves the queue no emptier than it found it. Over every batch that keeps at
least 576 keys, batch ends included, the longest stretch without a kept key is
about 100 cycles against the 296 cycles of queued writes. The bench runs
dropped_runs and hot_expert measure the result.

Reset guard
~~~~~~~~~~~

While ``rst_n`` is low, in the cycle in which it rises and in the 64 cycles
after that, the spine issues no request and ignores ``act_rsp_valid``. The
last request before a reset can be answered up to 34 cycles later, so the
guard leaves 30 cycles of margin over the round trip. Without it, a 16-key
batch, which runs no merge pass, could have a new request outstanding about 25
cycles after the reset and take a stale beat as its answer.

Clocks and resets
-----------------

=============  =========================  =================================
Clock          func                       shift
=============  =========================  =================================
``clk``        1.125 GHz (888.9 ps)       100 MHz
``ring_clk``   100 MHz, asynchronous      100 MHz
=============  =========================  =================================

Setup uncertainty is 27 ps and hold uncertainty 8 ps. In normal operation
``ring_clk`` must lie between 1/20 and 1/4 of the ``clk`` frequency and at
most 100 MHz, the frequency at which it is timed (56 to 100 MHz at
1.125 GHz). Interface of the slice, section Clock ratio, gives the reasons
for the two ratios.

Port budgets count from the mean clock arrival at the port registers, not
from the clock pin. From the pin, ``act_req`` would keep only
888.9 - 400 - 27 = 462 ps against about 485 ps of insertion, so a budget from
the pin cannot be met. The SDC sets every port delay with
``at_mean_arrival``. The budgets at the slice's pins are listed by edge in
Integration notes for ILFRACOMBE-EDP.

Each domain has a reset synchroniser that asserts at once and releases after
two edges. Every clock-gate wrapper ORs its domain's reset into the enable, so
flops behind a gate see their synchronous reset. The logic facing a port
leaves reset last. What each reset does is given in Interface of the slice,
section Resets.

Floorplan
---------

Tile
~~~~

The tile is about 81 x 182 um. Its height comes from two bands of SRAM
height. Each SRAM blocks M2 and M4 and has every pin on one long edge, so each
must face the logic. A band holds at most two SRAMs that do, one on each side
of the logic, so three need two bands. Two bands of 84 um with their halos
give about 182 um. The width then follows from the area at 53% utilization,
counted as OpenROAD counts design area (cells and SRAMs over the core).

=============================================  ===========
Item                                           Area (um²)
=============================================  ===========
Three SRAMs, 3 x 16.72 x 84.0                  4,213
22,000 cells at about 0.16 um² each            3,600
Core area, the sum over 0.53                   14,742
81 x 182 um                                    14,742
=============================================  ===========

The average cell area is what a flop-heavy mix gives in ASAP7, where a scan
flop (``SDFHx1``) is 0.36 um² and a small gate 0.06 to 0.1 um². The trial
synthesis replaces this estimate. Routed, the tile holds 3,868 um² of cells
with its clock tree and hold buffers, 57.4% of its core, inside the 5-point
band around 53% that the floorplan check allows (run tile-route-7).

In the R0 view SRAM A (upper band) and SRAM B (lower band) stand on the west
edge in FN, with their pins facing east. SRAM C stands on the east edge in the
lower band in R0, with its pins facing west. The logic fills the column
between them and the upper east quadrant. Every tile pin sits on the east edge
in that quadrant. The tile routes signals and power on M1 to M5 and has its
supply pins on M5, so that M6 and M7 stay free over the tiles for the top.

Tile port budgets
~~~~~~~~~~~~~~~~~

Every tile port is registered at the pin, so the tile needs little of the
period. The spine gets 60% for its wire to the die centre and its stations,
and the tile 40%, in both directions and both modes.

=========  ==========  =====================  ==================
Mode       Period      Spine (port delay)     Tile
=========  ==========  =====================  ==================
func       888.9 ps    533.3 ps               355.6 ps
shift      10 ns       6 ns                   4 ns
=========  ==========  =====================  ==================

The budgets count from one reference per clock and corner, the mean arrival
at the tile's own registers, which the tile's constraints take from the
register nearest that mean. The figures below are the mean register
arrivals from the clock pin on the routed tile of run tile-route-7, with the
flow's extraction and one corner a session, as the tile's timing views take
them. The hand-off views carry the tile's constraints with these figures
resolved.

==========  ==========  ==========  ==========
Clock       SS          TT          FF
==========  ==========  ==========  ==========
clk         184.3 ps    137.8 ps    111.8 ps
ring_clk    59.6 ps     44.9 ps     37.1 ps
==========  ==========  ==========  ==========

At the top the slice's own port budgets count in the same way from the mean
arrival at the spine's registers, since the tiles' abstracts hold no
registers. Flat timing takes that same reference register from the top
alone, so that both levels time each port from one phase. Integration notes
for ILFRACOMBE-EDP, section Clock, gives the slice's figures.

Top
~~~

The top is about 222 x 372 um. The west tile column spans x 0 to 81, the
spine x 81 to 141 and the east column x 141 to 222. The south tiles span
y 0 to 182, the channel y 182 to 190 and the north tiles y 190 to 372. The
spine's rows run from y 0.27 to 372.06 um, a row short of the north and
south edges, so that no rail, via stack or cell reaches past the die.

===========  ===========  ===========  ==========  ==================
Instance     Position     Orientation  x (um)      y (um)
===========  ===========  ===========  ==========  ==================
u_tile_0     SW           R0           0 to 81     0 to 182
u_tile_1     NW           MX           0 to 81     190 to 372
u_tile_2     NE           R180         141 to 222  190 to 372
u_tile_3     SE           MY           141 to 222  0 to 182
===========  ===========  ===========  ==========  ==================

The mirroring turns every tile's pin quadrant to the spine and to the die
centre, so all four tiles' pins lie within about 90 um of the centre, beside
the middle of the spine. The key intake, the activation request and the first
row station sit at the north end of the spine, the merge, ranker and queues
in the middle, and the expert-write and count outputs at the south end.

The spine's width is set by its vertical wires, not its cells. Its
cells need about 5,100 um² after placement, under a quarter of its area. About 1,040 long nets
run along its northern half: 512 bits of row data, 512 bits of key lanes and
the requests. M5 and M7 are the vertical layers, at 48 nm and 64 nm pitch.

===========  ==========  ==========  ==================
Spine width  M7 tracks   M5 tracks   Long vertical nets
===========  ==========  ==========  ==================
40 um        625         833         about 1,040
60 um        937         1,250       about 1,040
===========  ==========  ==========  ==================

At 40 um the row data, the clock trunk and the M7 power straps would take
nearly every M7 track, and the key lanes would have to share M5 with the
spine's own routing. At 60 um the spine's M7 and M5 carry the row data, the
key lanes and the clock.

The north and south pins all stand over the spine, between 81.5 um and
140.5 um, on M7 and M5 by turns. Pins spread over the tiles would reach the
spine only across its side edges, where M6 is the one horizontal layer free
over a tile. With the pins spread along the whole edge, 493 port nets routed
more than twice their bounding box there, and the slice missed its slew limit
at 24 port nets and its setup budget on two key bits (run top-route-9). Over
the spine, global routing used 23% less wire and left 27 ps more setup slack
(run top-pins-1). The pins lie in bit order, west to east: key bits 0 to
255, row data 0 to 255, the controls, row data 256 to 511 and key bits 256
to 511. The south edge follows the same order.

The channel between the tiles is 8 um, within the 10 um limit. It carries
the west-edge nets (about 90) into the spine on M6, which has 125 tracks in
8 um, or they cross the west tiles on M6. Signals route on M1 to M7, and M8
and M9 carry power only.

Clock tree
----------

``clk`` enters at a pin at the southwest corner, where the cluster clock
spine ends. A trunk runs from it to the H-tree root at the die centre, about
111 um east on M6 (81 um of them over the SW tile) and 186 um north on M7 up
the spine. The H-tree fans out from the root through branch and tap buffers in
the spine to the four tiles' ``clk`` pins. A Tcl script finds the ``clk`` port
and the tile pins in the floorplan, places the buffers and routes the tree on
M6 and M7 with wide wires at double spacing, and ``make`` regenerates it from
the floorplan. The wires are 96 nm wide, three times the minimum width,
because the kit's DRC deck rejects every even multiple of the 32 nm minimum,
so double width cannot be used. Wires of 160 nm, the next width in the
LEF's width table, took the tracks of the port nets beside the H-tree. The
``clk`` pin is drawn 96 nm wide to match the trunk.

=========================================  ==============  ===============
Segment                                    Estimate at SS  Limit
=========================================  ==============  ===============
Trunk, LVT or SLVT repeaters               170 ps
H-tree, SLVT buffers                       65 ps           taps within
                                                           20 ps
Tile tree, tile pin to flop                250 ps target
Pin to any flop                            485 ps          595 ps
Skew over every flop of both levels        80 ps           100 ps
=========================================  ==============  ===============

These are hand estimates from the SS Liberty tables, and leave 110 ps of the
insertion limit. With RVT buffers the same path is about 567 ps, too close to
the limit.

The trunk's first 81 um cross the SW tile, which has no rows for the top, so
it has no repeater until the spine. Driven by the port's ``BUFx4`` into about
20 fF, that segment costs up to about 77 ps and reaches the first spine
buffer with an 80 ps slew. If that slew or the insertion total fails, a strip
of rows about 5 um high along the south edge holds a repeater.

The spine's registers hang on their own tree from the root, with its
insertion set to the measured tap arrival plus the tile tree's measured
latency, so that they sit with the tile flops. The tree builder builds one
tree above the spine's clock gates and one below each gate, and does not
balance them against the free registers' tree. The flow therefore copies
each gate that drives more than 96 registers, one copy for each band of the
spine, and then delays every register group to the latest group's mean
arrival with buffers ahead of its gate. The tiles take the same delay from a
buffer ahead of both H-tree branches, which keeps the taps matched. Run
top-cts-1 gives the figures. ``ring_clk`` is built by the ordinary tree
builder and balanced at the four tile pins.

Tile clock tree
~~~~~~~~~~~~~~~

The tile's ``clk`` pin feeds three kinds of sink. The synthesis gives 28
clock gates, which hold 3,680 of the tile's 4,371 flops. Three gates drive 256
flops each, 22 drive 128 and three drive 32, each group spread over up to
43 x 36 um beside the gate's logic. The other 691 flops are free, and the
three SRAM clock pins sit at the top corner of each SRAM's pin edge, SRAM A's
near the tile's north edge. ``ring_clk`` reaches 123 flops of its own.

=================================  ====================  ====================
Sink                               Count                 Placed by
=================================  ====================  ====================
Clock gates, as synthesised        28                    the placer, beside
                                                         their enables
Flops behind the gates             3,680                 the placer
Free flops                         691                   the placer
SRAM clock pins                    3                     the floorplan
``ring_clk`` flops                 123                   the placer
=================================  ====================  ====================

You build the tree in four steps, in the clock tree stage.

#. The flow takes the SRAM clock pins off ``clk``, so that the tree builder
   does not give them a macro tree of their own.
#. It copies every gate that drives more than 32 flops. The gate's flops are
   cut in halves across the longer side of their box until each part holds
   32 or fewer, and each copy stands at the centre of its part, with the
   gate's enable and test enable. The 28 gates become 115. A gate of 128
   flops had a tree of its own below it that put its flops about 120 ps
   after the gate's clock pin, which took that much from every enable path.
#. The tree builder builds the free flops' tree, the tree above the gates
   and a small tree below each gate, and balances the gated trees against
   the free one with delay buffers.
#. Each SRAM clock pin gets a pair of buffers of its own, a source buffer
   beside the chosen tree net's driver and a second one beside the pin. The
   flow chooses the net whose arrival puts the pin about 70 ps ahead of the
   flops' mean, and chooses again from the pair's measured delay. The
   SRAM's setup paths keep about 200 ps in both directions, so the lead
   serves its 50 ps input hold. SRAM A's pin lies about 100 um from the
   nearest tree net, and its pair takes about 140 ps, so its lead stays
   smaller than the others'.

The flow then orders the tile's scan chains by clock leaf, as the top's
are, so that a hop rarely joins two leaves, and repairs setup to a margin of
25 ps and hold to 14 ps.

=====================================  ==============  ============================
Tile target, routed, at SS             Limit           Measured by
=====================================  ==============  ============================
Register arrival spread on ``clk``     at most 60 ps   ``scripts/tile_clock.tcl``
Insertion from the ``clk`` pin, mean   at most 250 ps  ``scripts/tile_clock.tcl``
over the flops
=====================================  ==============  ============================

Both figures take each flop's arrival midway between its early and late
arrival, as flat timing does, so that the 5% derates do not count into the
tree. The SRAM pins' leads and the spread of ``ring_clk`` are reported but
not judged.

Power
-----

The tile has M1 and M2 rails, M5 straps, and M4 and M5 over the SRAMs, with
its supply pins on M5. The top has M1 and M2 rails and M5 straps in the
spine, M6 and M7 straps over the whole die joined to the tiles' M5 pins, and a
dense M8 and M9 mesh. The top is fed through 16 um pads on M9 at a 50 um
pitch for each rail, which stand for the landings of the cluster's
redistribution layer. The VSS pads sit half a pitch off the VDD pads in both
directions, and each pad feeds the M9 straps of its rail under it. Each SRAM
is counted at 3 mW.

The tile's M5 straps come in pairs every 5.1 um. The rails stop at the
edge of each SRAM's 2 um halo, so the pairs are set to stand just outside
the halos on the SRAMs' pin edges, where the cells would otherwise be fed
from one side only.

The M6 straps come in pairs every 5.4 um, the M7 straps in pairs every
21.6 um, and the M8 and M9 straps, 1.6 um wide, in pairs every 5 um. With
the M6 pairs at 10.8 um and the mesh at 20 um, the routed top dropped 6.2%
of VDD from the feed points to the tile pins, most of it in M6 and M7, which
are thin in ASAP7. The M6 straps take an eighth of its tracks. M7 pairs
every 5.4 um would take almost a quarter of its tracks, and they tripled
detailed routing for 0.14 points less drop, so M7 keeps a pair every
21.6 um, 7% of its tracks.

The drops of the two levels add, so the 3% static limit is shared out.

================================================  ====================
Part of the path                                  Static drop per rail
================================================  ====================
Tile, from its M5 pins to its cells               1%
Top, from the M9 feed points to the tile pins     2%
Flat, from a feed point to any cell               3%
================================================  ====================

Cell mix
--------

At most 35% of the cells at each level may be SLVT. The merger loop and the
clock buffers are the planned users. Hold buffers must stay under 8% of the
cell area. Scan and ring hops between tiles through the spine are the likeliest
hold fixes.

Test
----

The slice is fully scanned with ASAP7 ``SDFHx*`` flops, which the flow swaps
in. Flops are reset synchronously, so only the reset synchronisers keep
asynchronous resets, and they stay off the chains. With ``test_mode`` at 1
they pass their reset input straight through. Clock gates are ``ICGx*`` cells
behind a wrapper, with ``SE`` driven by ``scan_en``.

The tile has four ``clk`` chains and one ``ring_clk`` chain. The top joins
them into eight ``clk`` chains and one ``ring_clk`` chain, each starting with
a spine segment, in the order given in Interface of the slice, section Test.
No chain mixes clocks.

The sign-off SDC of ``shift`` holds ``scan_en`` at 1 by case analysis. The
flow's SDC leaves it free, because OpenSTA passes no clock edge through a gate
whose ``SE`` is held at 1, and hold repair would then never see the flops
behind clock gates. The project's flat timing run in ``shift`` also keeps
``scan_en`` free at the clock gates and fails if any register has no clock.

Targets measured by the project
-------------------------------

The ``signoff`` command does not measure the targets below. The project's own
scripts do, and their results go into the run records.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Target
     - Limit
     - Level
   * - Tile utilization
     - 53%
     - tile
   * - Channel width between tiles
     - at most 10 um
     - top
   * - SLVT share of cells
     - at most 35%
     - tile and top, each
   * - Static IR drop per rail
     - at most 3%
     - flat
   * - Spread of the H-tree tap arrivals at SS
     - within 20 ps
     - top
   * - Insertion delay, ``clk`` pin to any flop
     - at most 595 ps
     - flat
   * - Skew over every flop of both levels
     - at most 100 ps
     - flat
   * - Skew over every ``ring_clk`` register of both levels
     - at most 100 ps
     - flat
   * - Hold-buffer area
     - under 8% of cell area
     - tile and top, each
   * - Timing in ``func`` and ``shift`` at SS and FF, with both levels'
       extracted parasitics, including every tile-to-spine, spine-to-tile
       and tile-to-tile path
     - no setup or hold violation
     - flat
   * - Scan shift simulation through every chain
     - every chain shifts a pattern intact
     - top netlist
   * - Four-state reset simulation (Icarus)
     - no control output unknown after reset
     - top

How skew is counted
~~~~~~~~~~~~~~~~~~~

The skew target reads the clock tree alone. Flat timing takes the rising
``clk`` arrival at every flop of both levels, from the slice's ``clk`` pin at
SS in ``func``, midway between the early and the late arrival, so that the
5% derates cancel. The skew is the latest of these arrivals less the
earliest, over every flop whether or not a path joins the two. It counts no
CRPR and no uncertainty, and the SRAM clock pins, which are clocked early on
purpose, count into the insertion delay but not into the skew. ``ring_clk``
is counted in the same way over its own registers.

The timer's ``report_clock_skew -setup``, which flat timing prints beside its
own figure, counts something else. It looks only at related pairs, a launch
register and a capture register joined by a data path, SRAMs included. For
each pair it takes the late launch arrival, with the 1.05 derate, less the
early capture arrival, with the 0.95 derate, gives back the CRPR of the
clock path the two share, and adds the 27 ps setup uncertainty. It reports
the pair with the largest result. Its figure is therefore the pair's own
skew plus about a tenth of the two clock paths below their common point,
plus 27 ps, and it stands well above the target's figure even for a pair
whose own skew is small. Flat timing names the timer's pair and gives that
pair's own skew, counted as the target counts it.

In run flat-timing-9 the timer's figure is 213.1 ps. Its pair launches at
the spine's row register ``u_spine/u_rows/pin_valid`` (481.1 ps late) and
captures at the clock pin of the clock gate ``u_spine/u_rows/u_first_gate``
(277.0 ps early), less 18.0 ps of CRPR, plus 27 ps. A clock gate's clock pin
sits above the branch it gates, so it is clocked well ahead of its flops,
and this pair's own skew is 154.7 ps. The gate's enable is timed against
that early edge by the setup check, which passes. Over every flop of both
levels the skew is 49.7 ps, within the target's 100 ps.
