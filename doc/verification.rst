Verification of the slice
=========================

The bench ``edp_slice_tb`` drives ``edp_slice`` at its ports and checks
every output against Interface of the slice. The reference model writes the
inputs of each run, with the kept keys and counts that the interface gives
for them, into a case file of ``tests/cases``. The bench also holds a second
``edp_tile`` of its own, which it drives at the tile's ports in the drain
parts of ``dropped_runs`` alone and checks against the tile's rules in the
same document. At all other times that tile stays idle.

You select a run with ``+test=NAME``. The sign-off runs every entry of the
bench's list in ``designs/edp_slice.json``, and the tile's sign-off runs the
same list with each tile replaced by the tile under test, the bench's own
tile included. The list holds the 12 runs below, the most that the sign-off
allows, so a new check joins the run that covers its unit. The last line of
a run is ``BENCH PASS`` or ``BENCH FAIL``.

Runs
----

==============  ============================================================
Run             What it checks
==============  ============================================================
workload        Four batches of 4,096 skewed keys back to back at read
                latency 32, and the figure ``row_beats_per_kcycle``
sort_time       Batches of 16 to 4,096 keys, each on an idle slice, against
                the sort bound, and the figure ``sort_cycles``
reset_ring      Ring resets in mid-traffic, in the guard window after a
                release, and in a ring full of frames
reset_clk       Clk resets in mid-gather and mid-intake, a one-edge reset at
                full request rate, and STARTs during and just after a reset
descriptors     Batches of different CAPACITY and BATCH_SIZE back to back, a
                full descriptor queue, START_LOST and CLEAR
run_fetch       Run fetch cases of the design review, descending and dense
                shares, and random batches
hot_expert      Hot experts at CAPACITY 64, 128 and 256, a full expert across
                two batches, and a held drain, with the write rate
corners         CAPACITY 1 and 256, one expert, key gaps, read data with no
                request, and dropped runs that end at a block boundary or
                inside a block
registers       Every register of every node, the clamps, frames that pass
                unchanged, STATUS while a batch sorts, and the counts' wrap
pad_keys        Keys equal to the pad word, and equal keys
dropped_runs    Runs of dropped keys where whole tile shares of one expert
                meet, at one write per cycle, in cases a to f. Then the
                drain parts, which check kept keys of later batches at the
                slice's and the tile's ports, and ranks after a skip and
                in long shares at the tile's ports
status_reset    STATUS and TILE_STATUS during a clk reset and after a ring
                reset
==============  ============================================================

Case f of dropped_runs
----------------------

Cases a to e run batches of 4,096 keys, whose tile shares need 7 merge
passes. A tile starts each batch in its lowest free SRAM, and an odd pass
count leaves the sorted share in the second SRAM it took, so these shares
drain from SRAM B and C in turn and never from SRAM A. SRAM A holds a sorted
share only after an even pass count, so its longest share is 512 keys. Left
out without the jump, such a share costs at most 128 cycles, one row per
cycle. Even at a batch end that stays below the 296 cycles of writes that a
full kept queue holds, so no batch that starts with a full queue can show
whether the drain jumps in SRAM A.

Case f runs four batches of 4,096, 2,048, 4,096 and 4,096 keys, in which
tile 2 drains from SRAM B, A, C and B. The first batch runs at CAPACITY 16
with only expert 0. Tile 2's share is all expert 0 at low priority, each
other tile holds 16 keys of it at high priority, and the batch keeps 16
keys, so the second batch, the one in SRAM A, starts its writes with an
empty kept queue. The other three batches run at CAPACITY 9, the least at
which a batch can keep the 576 keys that hold the write rate. Tile 2's share
holds 20 keys of expert 0, a run of expert 1 at low priority and 4 keys of
expert 63, and each other tile holds 16 keys of expert 1 at high priority,
so that tile 2 leaves the run out. The 18 kept keys of experts 0 and 1 give
72 write cycles, which do not cover the run's 122 rows left out one row per
cycle, so a drain that does not jump in SRAM A leaves a write gap of about
80 cycles.

Tile 2's keys arrive in sorted order, so each merge pass takes its first run
before its second. The last pass then writes SRAM A from its second row to
its last without a pause, and the rows around that pause hold expert 0. A
tile that takes the expert of each block's last key from anything but the
rows it writes therefore marks no block of the run in SRAM A, and shows the
same gap. The case holds to the same rule as the others, at least 1,000
write beats per 1,000 cycles over the second and third batches and over the
third and fourth.

Drain parts of dropped_runs
---------------------------

After its cases a to e and their figures, ``dropped_runs`` goes on with
three drain parts, which check the same tile drain where it skips
left-out keys. Each part reports its own errors. The case file of
``dropped_runs`` holds the batches of cases a to e first, those of
``drain_batches`` after them and those of case f last. The bench runs case f
after case e. You can run a part alone with the name in the
table below, or all three with ``+test=drain``. These names are not in the
sign-off's list.

=====================  =====================================================
Part                   What it checks
=====================  =====================================================
tile_later_batches     At the tile's ports, 16 draws of three batches at
                       ``key_capacity`` 1 to 3. Batch A has 8 to 32 rows,
                       a multiple of four, and its last two rows hold eight
                       keys of one expert, so that its last row is left out
                       whole at the end of a block. Batch B is one row and
                       batch C two to eight rows. The harness lowers
                       ``sort_ready`` when two to four of A's keys are
                       left, and raises it once C is in and sorted. Every
                       batch must drain its kept keys in order, followed by
                       its end transfer.
tile_skip_ranks        At the tile's ports, six batches of 64 rows at
                       ``key_capacity`` 120 to 200, each of 250 keys of
                       expert 6 and six of expert 7. After 5 to 60 keys have
                       drained, the harness raises ``sort_skip_valid`` for
                       expert 6 with the batch's parity for 3 to 8 cycles.
                       Then come two batches of 160 to 256 rows and no
                       skip. In each, the keys of one expert fill the
                       places in key order from below 512 to more than
                       ``key_capacity`` past 512, among keys of six
                       experts on either side. The run's first place plus
                       ``key_capacity`` is 512 to 575, so the tile reads
                       every row before place 512 and ranks each key of
                       the run past it, where the row index needs all
                       eight bits. No drained key may have a share rank
                       of ``key_capacity`` or more.
drain_batches          At the slice's ports, eight draws of three queued
                       batches at CAPACITY 4. Batch A has 256 keys, and tile
                       2's share ends on a row that the rank leaves out
                       whole, behind 48 keys of experts 55 to 59 that it
                       leaves out mostly. Batches B and C have 16 keys and
                       32 to 64 keys. Every kept key must be gathered,
                       written and counted.
=====================  =====================================================

The tile parts judge each batch at its end transfer. They sort and rank the
share themselves and walk the drained keys through it in key order. A key
may be left out only when its share rank is ``key_capacity`` or more, or when
a skip of its expert with the batch's parity was raised while the batch
drained. The tile may keep a batch's SRAM until its end transfer, and then C
enters only after the drain goes on. The harness notes such a draw and does
not count it as held, and the part fails if no draw is held.

A draw of ``drain_batches`` whose writes stop for 3,000 cycles is reported,
and a clk reset clears it so that the next draw still runs. The bench stops
a run at 20 errors. Add ``+error_limit=N`` to see every draw.
