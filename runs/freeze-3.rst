The drain's jump across batches, and ranks after a jump
=======================================================

Run freeze-3 is the bench on the RTL freeze of commit 56be214, which
replaces the freeze of commit 6c657e6, and on that older freeze for
comparison. Both levels ran ``signoff run --only lock,design,bench`` with
the bench of commit 3159f6e. The drain parts of run ``dropped_runs`` were
also run alone with ``+error_limit`` raised, so that every draw reports.

Cause
-----

The jump of the tile's drain, which the freeze of commit 6c657e6 added to
pass whole runs of a left-out expert, had two faults.

The drain tagged each read, queue entry and jump target with one parity
bit. Its queue of five entries can hold batch A's last rows, batch B's single
row and end token, and batch C's first row, so the reads can be two batches
ahead of the head with the same parity. When A's last row was left out
whole at the head, the jump took A's block index with C's memory and row
count and moved the reads forward inside C. C's rows in between were never
read, and their kept keys never reached the spine.

The rank filter counted the rows that reached it. Rows that a jump passes
never do, so after a jump over a run that the spine's skip had left out, the
later keys of that expert were ranked too low. Once the skip fell, the tile
drained keys whose share rank was ``key_capacity`` or more. The slice's
output stayed right, because the spine drops those keys itself, but the
tile broke its own rule at its ports.

Fix
---

* The drain counts the end tokens that it has read and not yet sent. It
  requests a jump only while the count is zero, so that the head row is in
  the batch being read. A request or target that is waiting when that
  batch's end token is read is dropped. Each batch reads at least one row,
  so the five tokens of the queue hold at most three end tokens, and the
  count has two bits.
* The filter keeps the place in the share where the last run reaches
  ``key_capacity``, the run's first place plus ``key_capacity``, and keeps a
  key of the run while its own place is below it. The rows that a jump passes
  are counted by their places.

The jump no longer fires in the first fault's layout, since the reads have
already left A. The cases of ``dropped_runs`` that the jump serves keep
their figures.

Tests
-----

Run ``dropped_runs`` goes on after its cases a to e with three drain parts
(``doc/verification.rst``). The bench allows 12 runs, so the parts joined
the run of the same unit rather than forming runs of their own.

=====================  ==========================================  ==============
Part                   Freeze of commit 6c657e6                    Commit 56be214
=====================  ==========================================  ==============
tile_later_batches     9 of 13 held draws lose kept keys of C,     0 errors
                       such as key 7542682a of expert 29, share
                       rank 0 at ``key_capacity`` 2
tile_skip_ranks        6 of 6 draws drain keys ranked 164 or more  0 errors
                       at ``key_capacity`` 164, such as key
                       1bedc6eb of share rank 240
drain_batches          5 of 8 draws, such as expert 40 of batch C  0 of 8 draws
                       counted 0 where one key is kept, and its
                       writes never come
=====================  ==========================================  ==============

The sign-off command's bench at each level::

    old freeze:  fail run/test=dropped_runs (the other 11 runs pass)
    56be214:     PASS  bench        16 of 16 items passed, 37 s
                 figures: bench_row_beats_per_kcycle=1000 bench_merge_width=4 bench_sort_cycles=1946

The cases a to e print the same ``row_beats_per_kcycle`` as before, 1,000.0
in each, and the run now takes about 148,000 cycles.

A scratch harness at the tile's ports, not kept, also ran 252 trials of the
first layout (148 failed on the old freeze, none on the new), 24 of the
second (20 and none) and 300 random trials of three batches with a random
``sort_ready`` (none failed on either).

Unchecked
---------

The tile parts draw with ``$urandom``, so the gate-level runs of the bench
see other draws than the RTL runs. The skip check accepts any number of
left-out keys of the skipped expert once a skip was raised in the batch, so
a tile that went on leaving keys out after the skip fell would pass it.
Coverage and mutants ran with the layout's sign-off, in runs tile-signoff-13
and top-signoff-16.
