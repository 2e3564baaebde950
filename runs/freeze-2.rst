The second RTL freeze
=====================

Run freeze-2 is the bench of the sign-off command (``signoff run
signoff/edp_slice.toml --only design,bench``) on the RTL frozen at commit
36b586c and on the RTL of commit d6fcd13, which replaces it. Commit 6c657e6
then changed only how the expert blocks register their experts, so that
Icarus elaborates them, and the bench gives the same lines. Two new bench
runs, dropped_runs and status_reset, came first (commits 0cdabc8, 5e69791
and 12548c4) and fail on the old RTL.

Write rate where long runs of dropped keys meet
-----------------------------------------------

A tile skipped a whole share of one expert at four keys per cycle, 256
cycles. A tile reaches its share only once the merge has passed the expert
before it, and the ranker takes no key while it gives a batch's 64 counts.
Shares in different tiles were therefore skipped one after the other, and a
share next to a batch end added the counts' wait. The 80-entry kept queue,
sized for one skip, then ran dry. A second cause showed at CAPACITY 9 with
each expert's surplus in every tile. After an expert filled, 25 or more of
its keys already queued in the spine passed the ranker one by one, so each
full expert cost more cycles than its nine kept keys could write.

The mend has two parts, and the kept queue stays at 80 entries.

* ``tile_expert_blocks`` marks, as each row is written, every block of four
  rows whose keys all continue the expert of the key before it. Once the
  drain leaves out the last row of a block, it jumps over every following
  marked block of the batch that it reads.
* Each tile stream's queue in the spine drops the key at its head while the
  ranker reports that key's expert full in the batch being ranked, in all
  four queues at once.

With the jump alone, a scratch copy of the bench's workload run with the
layouts of cases c and d wrote 1,000.0 and 931.6.
Both parts together give 1,000 in every case. In a scratch copy of the RTL
that counted the cycles between kept keys, the longest stretch without one
was 24 cycles inside a batch and 71 at a batch end, against 296 cycles of
writes that the queue holds at the ranker's fill limit. The specification's
Kept queue section derives the bound.

=========================================  =============  ==============
dropped_runs case, row_beats_per_kcycle    RTL 36b586c    RTL d6fcd13
=========================================  =============  ==============
a, tile 3 all expert 63                    996.5          1000.0
a with expert 0 in tile 0                  996.3          1000.0
a with expert 31 in tile 1 (control)       1000.0         1000.0
b, tiles 0 and 1 all expert 20 and 21      958.1          1000.0
c, tiles 0, 1 and 2 all expert 20 to 22    902.2          1000.0
d, every expert full at CAPACITY 9         932.0          1000.0
=========================================  =============  ==============

The old RTL's lines::

    ERROR cycle 75854: dropped_runs case b, tiles 0 and 1 all expert 20 and 21: row_beats_per_kcycle 958.1, below 1,000 (358 write-free cycles)
    ERROR cycle 94590: dropped_runs case c, tiles 0, 1 and 2 all expert 20, 21 and 22: row_beats_per_kcycle 902.2, below 1,000 (808 write-free cycles)

STATUS and TILE_STATUS around either reset
------------------------------------------

While ``rst_n`` was low, ``edp_status_cross`` cleared its held word to 0 and
stopped sampling. If its toggle was 1, the toggle fell and carried 0 across,
so STATUS read 0x0000 (FREE 0). If it was 0, the ring side kept the sample
from before the reset. ``ring_rst_n`` cleared the ring side's copy, which came
back only with the next toggle, up to 64 clk cycles and the synchroniser
later.

The held word now stays still during a clk reset, and the sample count
restarts at 1, so the next sample comes 64 cycles after the reset's start at
the earliest. A flag set by the reset and cleared by the first sample after
it crosses beside the toggle and holds the ring side at the register's reset
value, STATUS 0x0004 and TILE_STATUS 0. The ring side also captures the word
as the flag falls. The ring reset leaves the copy alone.

====================================================  ==============  ==============
status_reset                                          RTL 36b586c     RTL d6fcd13
====================================================  ==============  ==============
Part 1, reads during four 300-cycle clk resets        fails, 0000     0 wrong
Part 2, reads from ring edge 8 after 12 ring resets   12 of 12 fail   0 wrong
====================================================  ==============  ==============

The old RTL's lines::

    ERROR cycle 2960: clk reset trial 0: 6 of 35 reads wrong; first: STATUS read entering 22 clk cycles after rst_n fell (19.5 ns, 277 clk cycles before the release) returned 0000, expected 0104 or 0004
    ERROR cycle 21469: ring reset of 1 edges at clk 1/4 of ring_clk: 9 of 150 reads wrong, up to ring edge 15; first: TILE_STATUS of tile 0 read entering at ring edge 8 after the release returned 0000, expected 0304

Mutants
-------

The sign-off command's mutant check on the new RTL first left, besides the
two survivors of the old freeze in the run fetch and a memory port, a
wrongly marked block 13 in tile 3, a tile whose expert blocks lost their
row order, and a ring node whose ``served_valid`` kept its value through the
ring reset. Three bench extensions followed (commits 825308c, 9cc2624 and
c9909e9). dropped_runs gained case e, tiles 0 to 2 each holding a whole
share of expert 63, and judges every case's third and fourth batches too.
corners gained eight batches whose dropped runs end at row 51 with kept
keys from row 52, and three shares of 162 rows. reset_ring fills the ring
with frames up to resets of one to three edges. The first two fail on a
scratch copy of the RTL with their mutants applied by hand. The third does
not catch its mutant, for the reason given below, and stays as a check of
the interface's rule that frames inside the ring are lost::

    ERROR cycle 15146: batch 7: expert 40 kept 0, expected 4
    ERROR cycle 120489: dropped_runs case e, tiles 0, 1 and 2 all expert 63: row_beats_per_kcycle 997.0, below 1,000 (22 write-free cycles)

==================  ==========================  ==========================
Mutant check        Slice                       Tile
==================  ==========================  ==========================
First draw, caught  28 of 30, 15 of 20 control  29 of 30, 18 of 20 control
After the tests     29 of 30, 16 of 20 control  29 of 30, 18 of 20 control
==================  ==========================  ==========================

The survivors left change no output that a port-level test can see.

* The run fetch's ``full_a`` stuck at 0 and a memory port's ``read_issue``
  stuck at 1, as argued in the specification's tile section.
* ``flag_seen`` stuck at 0 or 1 in a status crossing. The flag and the
  toggle change on the same clk edge and pass through like synchronisers,
  so in simulation the capture on the flag's fall always coincides with the
  toggle's edge, and a capture in every ring cycle reads the same settled
  word two cycles sooner.
* Tile 2's expert blocks of SRAM A losing their row order. SRAM A holds
  only shares of an even pass count, at most 512 keys, so losing every jump
  there costs at most about 128 cycles against 296 cycles of queued writes.
* Block 40's clear decoded wrongly in the tile. Rows are written upwards
  from row 0, so the bit can only be cleared too often, which costs one
  extra stop of about 8 cycles in a long run.
* ``served_valid`` left out of the ring node's reset. A ``ring_rst_n``
  pulse of one edge holds the node in reset for three edges after the
  synchroniser, and ``served_valid`` takes the cleared ``frame_valid`` from
  the second. In test mode the synchroniser passes the reset straight
  through, and a frame inside the ring then leaves after a one-edge reset
  with or without the mutant. The interface gives the ring's reset rules
  for normal operation only.
* The pass sequencer's ``state == STATE_MERGE`` stuck at 1. ``pass_done``
  comes only from a packer write, which happens only in a merge pass.

Cells
-----

====================================  =============  ==============
Synthesis                             RTL 36b586c    RTL d6fcd13
====================================  =============  ==============
Tile cells                            21,883         24,322
Tile expert blocks                    none           1,649
Slice cells, tiles as black boxes     26,162         26,341
====================================  =============  ==============

Unchecked
---------

The bound on the longest stretch rests on the derivation and on the bench's
layouts, not on a proof over every input. The probe that counted the
cycles between kept keys was a scratch copy and is not in the tree.
