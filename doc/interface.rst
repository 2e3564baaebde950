Interface of the slice
======================

This document gives everything that is seen at the ports and in the registers
of ``edp_slice`` and of its tile partition ``edp_tile``. You can verify the
slice from it alone. Sizes and derivations are in the specification.

The slice takes one batch of router keys, sorts them by expert and priority,
keeps at most CAPACITY keys for each of the 64 experts, and copies each kept
token's 2,048-bit activation shard into the expert buffer as four 512-bit
beats. It also reports how many keys it kept for each expert.

Keys
----

A key is a 32-bit word.

======  ==============================================
Bits    Field
======  ==============================================
31:26   expert, 0 to 63
25:12   gate priority, a larger value is more important
11:1    token index, 0 to 2,047
0       top-2 choice
======  ==============================================

Keys are ordered by ascending expert, then descending priority, then ascending
token index, then ascending choice. Inside the slice the priority field is
inverted, so that this order is the plain unsigned order of the 32-bit word.
The internal word ``0xFFFFFFFF`` pads a tile's share to a power of two. It
stands for the key with expert 63, priority 0, token 2,047 and choice 1.

The rank of a key is its position among the keys of its expert in this order,
starting at 0. A key is kept when its rank is below CAPACITY. Its slot in the
expert buffer is ``expert * CAPACITY + rank``.

Ports of ``edp_slice``
----------------------

Every port belongs to ``clk`` except the ring ports and ``scan_ring_in`` and
``scan_ring_out``, which belong to ``ring_clk``, the two resets, and
``scan_en`` and ``test_mode``, which are static in each mode. Inputs are
sampled and outputs change on the rising edge.

=================  ====  ====  ============================================
Port               Dir   Bits  Function
=================  ====  ====  ============================================
clk                in    1     Main clock, 1.125 GHz
rst_n              in    1     Reset of the clk domain, active low
key_valid          in    1     A beat of 16 keys is offered
key_data           in    512   Key lane i in bits 32i+31 to 32i
key_ready          out   1     The slice takes the beat
act_req_valid      out   1     Activation read request
act_req_addr       out   13    {token[10:0], beat[1:0]}
act_rsp_valid      in    1     Activation read data
act_rsp_data       in    512   One beat of a row shard
exp_wr_valid       out   1     Expert buffer write
exp_wr_addr        out   16    {slot[13:0], beat[1:0]}
exp_wr_data        out   512   The beat to write
count_valid        out   1     One kept count
count_expert       out   6     Expert of the count
count_kept         out   9     Keys kept for that expert, 0 to 256
ring_clk           in    1     Register ring clock, 100 MHz
ring_rst_n         in    1     Reset of the ring domain, active low
ring_in_valid      in    1     A ring frame enters
ring_in_data       in    32    The frame
ring_out_valid     out   1     A ring frame leaves
ring_out_data      out   32    The frame
scan_en            in    1     Scan shift enable
test_mode          in    1     Test mode, 0 in normal operation
scan_in            in    8     Scan chain inputs on clk
scan_out           out   8     Scan chain outputs on clk
scan_ring_in       in    1     Scan chain input on ring_clk
scan_ring_out      out   1     Scan chain output on ring_clk
=================  ====  ====  ============================================

In normal operation you hold ``scan_en`` and ``test_mode`` at 0. The scan
ports are described under Test.

Normal operation
----------------

Setting up a batch
~~~~~~~~~~~~~~~~~~

You write CAPACITY and BATCH_SIZE through the ring and then write CONTROL with
START set. The start pushes a batch descriptor {CAPACITY, BATCH_SIZE} into a
queue of four. Each part of the slice takes the next descriptor at its own
batch boundary, so a register write affects only batches started after it. You
can queue up to four starts ahead.

Keys
~~~~

``key_ready`` rises once a descriptor is waiting and the tiles can take a
batch. The slice then takes BATCH_SIZE/16 beats. A beat is taken in every
cycle in which ``key_valid`` and ``key_ready`` are both high. Once the first
beat of a batch is taken, ``key_ready`` stays high until the batch's last beat
is taken, so you can send a whole batch at one beat per cycle. You may leave
gaps by lowering ``key_valid``. ``key_ready`` may fall between batches. Key
lanes 4t to 4t+3 go to tile t.

Sorting
~~~~~~~

The tiles sort their shares while the previous batch is still being gathered.
On an idle slice the first activation request of a batch comes at most
``7 * 1024 / W + 512`` cycles after its last key is taken, where W is the merge
width (2,304 cycles at W = 4). The bench measures this as the figure
``sort_cycles``.

Gather
~~~~~~

For each kept key, in key order and batch by batch, the slice issues four
requests, beats 0 to 3, with ``act_req_addr = {token, beat}``. The activation
buffer takes a request in every cycle and answers each with one
``act_rsp_valid`` beat, in request order, 1 to 32 cycles later. The latency
may differ from beat to beat, but the order may not change.

Every answered beat appears as an expert buffer write exactly 4 cycles after
it arrives. If ``act_rsp_valid`` is high in cycle t, ``exp_wr_valid`` is high
in cycle t+4 with ``exp_wr_data`` equal to the beat and ``exp_wr_addr`` equal
to {slot, beat} of the request that it answers. The expert buffer has no
backpressure.

The slice keeps at most 40 requests outstanding. That covers the round trip of
a 32-cycle read with every register between the request and the response, so
a read latency of 32 cycles still gives one beat per cycle.

Kept counts
~~~~~~~~~~~

When the ranker has seen the end of a batch, the slice gives 64 counts on
``count_valid``, one per cycle in consecutive cycles, for experts 0 to 63 in
order. ``count_kept`` is the number of keys of that expert that were kept, so
at most CAPACITY. Counts have no backpressure. The counts of a batch may come
before that batch's last writes, but always after every count of the batch
before.

Throughput
~~~~~~~~~~

With back-to-back batches of 4,096 keys, the slice writes one beat per cycle
while kept keys wait to be gathered. The bench measures this as write beats per
1,000 cycles between the first write of the second batch and the last write of
the third (``row_beats_per_kcycle``), which must be at least 1,000 at the
largest read latency.

Dropped keys cost no write cycles as long as the kept queue is not empty.
When an expert is full, the slice drops its keys still queued from all four
tiles at once, and the tiles pass the rest of that expert's keys in their
shares within a few cycles. In a batch that keeps at least 576 keys, no
stretch without a kept key outlasts the writes that the kept queue holds,
batch ends included. Specification of ILFRACOMBE-EDP, section Kept queue,
derives the bound. A batch that keeps fewer than ``(7 * 1024 / W + 512) / 4``
keys (576 at W = 4) is gathered faster than the next can be sorted, so the
write rate then follows the sort rate.

Register ring
-------------

Frames
~~~~~~

The ring is a chain of nodes on ``ring_clk``. A frame enters at ``ring_in``,
visits the spine node, then tiles 0, 1, 2 and 3, and leaves at ``ring_out``
after a fixed number of cycles. Frames leave in the order in which they
entered, and you may send one in every cycle.

======  ===================================================================
Bits    Field
======  ===================================================================
31      WRITE: 1 writes the register, 0 reads it
30      DONE: set by the node that served the frame
29:27   NODE: 0 is the spine, 1 to 4 are tiles 0 to 3
26:24   REGISTER within the node
23:16   Reserved, write 0. Returned unchanged
15:0    DATA: the value to write; on return, the register's value
======  ===================================================================

The node named by NODE serves a frame that arrives with DONE at 0. It sets DONE
and puts the register's value into DATA. For a write, that is the value after
the write. A read of an unused register returns 0, and a write to a read-only
or unused register changes nothing. A frame with DONE already set, or with
NODE above 4, passes through unchanged.

Spine registers (NODE 0)
~~~~~~~~~~~~~~~~~~~~~~~~

====  ==========  ====  =======  ===========================================
Reg   Name        Bits  Reset    Function
====  ==========  ====  =======  ===========================================
0     CAPACITY    8:0   64       Keys kept per expert. Writes are clamped to
                                 1 to 256
1     BATCH_SIZE  12:0  4096     Keys per batch. Writes are rounded down to
                                 a multiple of 16 and clamped to 16 to 4,096
2     CONTROL     1:0   0        Write only, reads 0. Bit 0 START pushes a
                                 descriptor. Bit 1 CLEAR clears START_LOST
3     STATUS      15:0  0x0004   Read only, see below
====  ==========  ====  =======  ===========================================

====  ============  ========================================================
Bits  Field         Meaning
====  ============  ========================================================
2:0   FREE          Free entries of the descriptor queue, 0 to 4
3     START_LOST    Sticky. A START found the queue full and was ignored
4     BUSY          A START has been taken whose batch is not fully written
7:5   Reserved      0
15:8  DONE_COUNT    Batches fully written, modulo 256
====  ============  ========================================================

A descriptor takes a queue entry from its START until the ranker has passed
the end of its batch. A START that finds all four entries taken is ignored and
sets START_LOST. A CONTROL write with both bits set clears START_LOST first and
then starts. STATUS is sampled from the clk domain at least once every 64 clk
cycles, so a START shows in FREE about 100 ns after its frame is served.
Clamping and rounding act on the DATA field as written, bits 15:0.

Tile registers (NODE 1 to 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====  ===========  ====  ========================  =======================
Reg   Name         Bits  Reset                     Function
====  ===========  ====  ========================  =======================
0     TILE_STATUS  15:0  0 while the tile's clk    Read only, see below
                         domain is in reset, and
                         0x0004 (BATCH_READY)
                         once the tile is idle
                         after it
====  ===========  ====  ========================  =======================

====  ============  ========================================================
Bits  Field         Meaning
====  ============  ========================================================
0     SORTING       Set from a batch's first row until the tile has sorted
                    it
1     DRAINING      Set while a sorted batch waits for the drain or drains,
                    until its end transfer
2     BATCH_READY   The tile's ``key_batch_ready``
7:3   Reserved      0
15:8  SORTED_COUNT  Batches sorted, modulo 256
====  ============  ========================================================

TILE_STATUS is sampled from the clk domain like STATUS.

Clock ratio
~~~~~~~~~~~

In normal operation ``ring_clk`` must lie between 1/20 and 1/4 of the ``clk``
frequency and at most 100 MHz, the frequency at which it is timed (56 to
100 MHz at 1.125 GHz). CONTROL crosses into the clk domain with its
descriptor held beside a toggle for one ``ring_clk`` cycle, which needs at
least four clk cycles. STATUS crosses the other way held for 64 clk
cycles, which must cover the three ``ring_clk`` cycles of its capture.

Resets
------

Each domain has its own reset, and either may be asserted alone at any time.
Each reset is asserted asynchronously and released synchronously. It must be
low for at least one rising edge of its clock.

Reset of the clk domain
~~~~~~~~~~~~~~~~~~~~~~~

While ``rst_n`` is low, in the cycle in which it rises and in the 64 cycles
after that, ``key_ready``, ``act_req_valid``, ``exp_wr_valid`` and
``count_valid`` are low, and ``act_rsp_valid`` is ignored. The reset discards
every batch in flight and every queued descriptor. CAPACITY and BATCH_SIZE
keep their values. The clk-domain fields of STATUS return to their reset
values: FREE to 4, and START_LOST, BUSY and DONE_COUNT to 0. Each tile's
TILE_STATUS returns to its reset value, so its count of sorted batches,
SORTED_COUNT, restarts at 0.

A read of STATUS served while ``rst_n`` is low gives 0x0004, and a read of
TILE_STATUS gives 0, once four ``ring_clk`` cycles have passed since
``rst_n`` fell. Before that it may still give the sample from before the
reset. Both registers keep their reset values until the first sample after
the reset, about 64 clk cycles after ``rst_n`` rises, and follow the clk domain
again once that sample has crossed.

A beat that answers a request from before the reset is never written. The
64-cycle guard is longer than the 34-cycle round trip of a request, so every
such beat arrives while no request is outstanding and is dropped.

A START that reaches the spine node while ``rst_n`` is low is lost. One served
64 or more clk cycles after ``rst_n`` rises is taken. In between, either may
happen, and FREE tells which. A reset never starts a batch by itself.

Reset of the ring domain
~~~~~~~~~~~~~~~~~~~~~~~~

While ``ring_rst_n`` is low, ``ring_out_valid`` is low and frames are dropped.
Counting the first rising edge of ``ring_clk`` at which ``ring_rst_n`` is
high as edge 1, a frame taken at edges 1 to 7 is dropped and one taken at edge
8 or later is served. Frames inside the ring are lost. CAPACITY and
BATCH_SIZE return to their reset values. A START not yet taken by the clk
domain is lost, and a reset never starts a batch by itself. Batches already
started, and queued descriptors, go on. STATUS and TILE_STATUS belong to the
clk domain, so a read served after the release gives the clk domain's sample
as before the reset.

Where requests meet
-------------------

================================  ==========================================
Case                              Outcome
================================  ==========================================
A write to CAPACITY or            Only batches started after the write use
BATCH_SIZE while a batch runs     it
START while a batch runs          The descriptor is queued. If the queue is
                                  full, the START is ignored and START_LOST
                                  is set
START and CLEAR in one write      START_LOST is cleared, then the START is
                                  judged, so it may set START_LOST again
Read of STATUS while the clk      The value is a sample no older than 64 clk
domain changes it                 cycles plus the crossing
Read data with no request         Dropped. Nothing is written
outstanding
Read data after a clk reset       Dropped, see above
A key equal to the pad word       Treated as a real key. The output is exact,
                                  because the pad word sorts last and equal
                                  keys are interchangeable
Equal keys                        Both are ranked and may both be kept. Which
                                  of the two takes the lower rank is free,
                                  and the written rows are the same either
                                  way
Two keys of one token             Each is ranked in its own expert and may
(top-2 choices)                   both be kept
================================  ==========================================

Ports of ``edp_tile``
---------------------

A tile sorts the keys of lanes 4t to 4t+3 of each beat and drains them, in
key order, to the spine. All of its ports are on the edge that faces the
spine. Every input and output is registered at the pin, except the clocks,
``scan_en``, ``test_mode``, the scan chain ends and the tied ``ring_node``. Keys inside the tile and on
``sort_key`` are in the internal form, with the priority inverted.

================  ====  ====  ==============================================
Port              Dir   Bits  Function
================  ====  ====  ==============================================
clk               in    1     Main clock
rst_n             in    1     Synchronous reset of the clk domain, active low
ring_clk          in    1     Ring clock
ring_rst_n        in    1     Synchronous reset of the ring domain, active low
key_valid         in    1     A row of four keys
key_data          in    128   The row, key j in bits 32j+31 to 32j
key_last          in    1     The last row of this tile's share
key_capacity      in    9     CAPACITY of the batch, held from its first row
                              to its last
key_batch_ready   out   1     The tile can take a batch
sort_valid        out   1     A drain transfer
sort_end          out   1     The transfer ends the batch and has no key
sort_key          out   32    The key
sort_ready        in    1     The spine can take transfers
sort_skip_valid   in    1     An expert of the draining batch is full
sort_skip_expert  in    6     That expert
sort_skip_batch   in    1     Parity of the batch that it belongs to
ring_node         in    2     This tile's number, tied at the top
ring_in_valid     in    1     A ring frame enters
ring_in_data      in    32    The frame
ring_out_valid    out   1     A ring frame leaves
ring_out_data     out   32    The frame
scan_en           in    1     Scan shift enable
test_mode         in    1     Test mode
scan_in           in    4     Scan chain inputs on clk
scan_out          out   4     Scan chain outputs on clk
scan_ring_in      in    1     Scan chain input on ring_clk
scan_ring_out     out   1     Scan chain output on ring_clk
================  ====  ====  ==============================================

Key rows
~~~~~~~~

The spine sends a batch's rows to all four tiles in the same cycles. It starts
a batch only when ``key_batch_ready`` is high at every tile and at least 4
cycles have passed since the last row of the batch before.
``key_batch_ready`` is low from the second cycle after a batch's first row
reaches the tile until the tile has two SRAMs free again. A tile takes a row in
every cycle in which ``key_valid`` is high, and a share is 1 to 256 rows.

Drain
~~~~~

A transfer takes place in every cycle in which ``sort_valid`` is high. Because
``sort_ready`` is registered at the tile's pin, the tile may send a transfer in
cycle t only if ``sort_ready`` was high in cycle t-2. The spine therefore needs
room for two transfers beyond the one in hand when it lowers ``sort_ready``.

A batch drains as its keys in order, followed by one transfer with
``sort_end`` set. The tile leaves out every key whose rank among the keys of
its expert in this tile's share is ``key_capacity`` or more, because its rank
in the whole batch is at least as large. It never drains the pad keys that
fill its share to a power of two, while a real key equal to the pad word is
drained like any other. ``sort_key`` carries no meaning on an end transfer. The
batch parity starts at 0 after reset and flips after each end transfer. While
``sort_skip_valid`` is high and ``sort_skip_batch`` equals the parity of the
batch being drained, the tile may leave out any key of expert
``sort_skip_expert``. The spine raises it only once that expert has CAPACITY
keys kept, so every such key would be dropped. It never raises
``sort_skip_valid`` with a batch's parity before the tile's end transfer of
the batch before it, so how a tile would treat such a skip is free. If a
batch's end transfer is in cycle t, ``sort_skip_valid`` is low from cycle
t+1, so the skip never outlives its batch even where the parity of a later
batch repeats.

Tile ring node
~~~~~~~~~~~~~~

The tile serves frames whose NODE equals ``ring_node`` + 1, as described
above, and passes the others on.

Test
----

The slice is fully scanned with muxed scan flops. With ``test_mode`` at 1 the
reset synchronisers pass their reset input straight through, so that the
tester controls every reset. With ``scan_en`` at 1 every clock gate is open and
every scan flop shifts.

================  =========================================================
Chain             Path
================  =========================================================
``scan_in[k]``    A spine segment, then one chain in each of two tiles,
                  then ``scan_out[k]``
``scan_ring_in``  The spine's ring segment, then tiles 0, 1, 2 and 3, then
                  ``scan_ring_out``
================  =========================================================

Chain k (0 to 7) passes tile ``k mod 4``, chain ``k div 4``, and then tile
``(k + 1) mod 4``, chain ``k div 4 + 2``. So each of the 16 tile chains is used
once, and each top chain passes two different tiles. No chain mixes clocks.
