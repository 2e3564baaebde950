Design review of ILFRACOMBE-EDP
===============================

The plan of the slice was reviewed before design work by reviewers who had
only the requirements and the plan. They worked concrete cases through it,
recomputed its budgets and reported only faults that they could show with a
failing case. The plan was then fixed, and rows DR-1 to DR-12 keep the result.
Rows DR-13 to DR-18 came later, from a second reading of the plan and the
requirements, and each gives how the design as now specified answers it.
Row DR-19 came from the routed top and changed the plan's pin placement.

Serious marks a wrong result, a hang, or a rate or budget that the plan could
not meet in ordinary operation. Moderate marks a rate or margin lost in a
corner case, a check that would miss a fault, or a case that the plan left
undefined. The last column names the bench run, the flow run or the check
that covers each row. The run records in ``runs/`` give the figures.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - The run fetch read from the run whose last fetched row had the smaller
       last key, but rows are consumed in the order of their first keys. With
       A0 = (2, 2, 2, 40), A1 starting at 41 and B = (3..6), (7..10),
       (11..14), the fetch fills B's queue while A's runs dry, and the tile
       hangs.
     - Fetch from the run whose last fetched row has the smaller first key,
       and wait while that run's queue is full.
     - bench run test=run_fetch, with random batches under
       the watchdog
   * - DR-2
     - serious
     - A 32-entry write-address queue against a 34-cycle round trip (32
       cycles of read latency and the request and response registers) gives
       32 beats in 34 cycles, 0.94 beat per cycle or 542 Gb/s.
     - The queue holds 40 entries, derived from the round trip in the
       specification.
     - bench run test=workload at 32 cycles of read latency,
       ``row_beats_per_kcycle`` at least 1,000
   * - DR-3
     - serious
     - A W = 4 merger built as a half-cleaner and a bitonic sort of the upper
       half has three 32-bit compare-exchange levels in its feedback loop,
       about 980 ps at SS even in SLVT, against 888.9 ps.
     - The merger is built by rank, with one compare level in the loop. W is
       set from the placed slow-corner timing and the cell count, with
       W = 2 as the fallback.
     - run place-1, the placed tile at SS: the merger loop closes with
       +165.7 ps at W = 4
   * - DR-4
     - serious
     - Start crosses as a toggle. A ring reset alone after one start returns
       the toggle to 0 while the clk-side edge register holds 1, so a batch
       starts about three cycles later that nobody asked for. A clk reset
       alone after an odd number of starts does the same.
     - The edge detector is loaded from the synchroniser output during either
       reset and for the synchroniser depth after it. A start pending at a
       reset is lost.
     - bench run test=reset_clk and test=reset_ring
   * - DR-5
     - serious
     - Flops reset synchronously, but most sit behind clock gates that are
       closed during reset, so they never see it. The gather's queue
       pointers stay unknown and ``exp_wr_valid`` is X after reset.
     - Every clock-gate wrapper ORs its domain's reset into the enable.
       Interface of the slice gives the minimum reset length.
     - the four-state reset simulation (no control output unknown after
       reset), bench run test=reset_clk and test=reset_ring
   * - DR-6
     - serious
     - A single copy of CAPACITY and BATCH_SIZE, sampled at batch start,
       serves batch N+1 while batch N is still being ranked. With CAPACITY
       64 for N and 32 for N+1, N's keys go to the wrong slots and its kept
       counts are wrong.
     - Each start pushes a batch descriptor, and the intake, the tiles and
       the ranker each take the next one at their own batch boundary.
     - bench run test=descriptors
   * - DR-7
     - serious
     - Ports without a ready accept transfers after a reset. Beats answering
       requests from before a 2-cycle ``rst_n`` arrive for up to 27 cycles
       after it and are written to a stale slot. A ring frame in the first
       cycle after a ring reset reaches tile 0 while it is still in reset.
     - Read data is dropped while no request is outstanding. The logic
       facing a port leaves reset last, and frames that arrive before every
       ring node has left reset are dropped, as Interface of the slice
       states.
     - bench run test=reset_clk at 32 cycles of read latency,
       bench run test=reset_ring
   * - DR-8
     - moderate
     - With ``scan_en`` held at 1 in the flow's shift SDC, OpenSTA passes no
       edge through the clock gates, so hold repair never sees the shift
       paths, including the tile-to-tile hops. A ``scan_en`` registered at
       the tile pin would itself be a scan flop and stop the shift.
     - The flow's SDC leaves ``scan_en`` free, and only the sign-off SDC of
       shift holds it. ``scan_en``, ``test_mode`` and the chain ends are not
       registered at the tile pins.
     - sign-off timing in shift at FF at both levels (runs tile-signoff-2
       and top-signoff-1), and the flat timing run in shift at SS and FF
       (run flat-timing-1)
   * - DR-9
     - moderate
     - At CAPACITY 64 an expert with 600 keys gives 536 dropped keys in a
       row at one key per cycle, and the gather idles for about 280 cycles.
     - Tiles skip every key whose rank within their own share is CAPACITY
       or more. The plan's remaining limit at CAPACITY 85 is removed by
       DR-18.
     - bench run test=hot_expert
   * - DR-10
     - moderate
     - Padding every share to 1,024 keys writes 255 pad rows after the last
       key of a 16-key batch, half of the 512-cycle allowance, and small
       batches run all seven passes.
     - Pad to the next power of two (at least 8), run log2(share / 8)
       passes, and make pad rows on read.
     - bench run test=sort_time at BATCH_SIZE 16 and 4,096
   * - DR-11
     - moderate
     - About 1,040 long vertical nets cross the spine north of the tiles,
       against 625 M7 tracks in a 40 um spine.
     - The spine is 60 um wide (937 M7 and 1,250 M5 tracks), and the north
       tiles' key lanes may run over those tiles on M7.
     - run place-1, the top's global route: no overflow, with M5 at 39%
       and M7 at 10% of their tracks
   * - DR-12
     - moderate
     - The clock table counted 30 ps for three H-tree stages (102 ps in RVT
       at SS) and 150 ps for a trunk of about 215 ps, so insertion in RVT
       reaches about 567 ps against 595 ps. A spine tree matched to the
       table would sit about 70 ps from the tile flops.
     - LVT or SLVT trunk and H-tree buffers, a 250 ps tile tree target, and a
       spine tree whose insertion is set from the measured tap arrival and
       tile latency.
     - run top-cts-1 for the trunk, H-tree and spine balance, and the flat
       timing run's insertion, tap-spread and skew figures on the routed
       top (run flat-timing-1)
   * - DR-13
     - moderate
     - The sign-off SDC of shift holds ``scan_en`` at 1, and OpenSTA then
       passes no edge through a clock gate. A gated flop that ends a tile
       chain and feeds a later-clocked spine flop could fail hold at FF
       without any report showing it.
     - The flow's SDC leaves ``scan_en`` free. The sign-off command times
       gated registers itself. The project's flat timing run in shift at SS
       and FF keeps ``scan_en`` free at the clock gates and fails if any
       register has no clock.
     - flat timing run in shift at SS and FF, which fails on an unclocked
       register (run flat-timing-1 and its planted faults)
   * - DR-14
     - serious
     - A 16-key batch runs no merge pass, so a new request can be
       outstanding about 25 cycles after a clk reset, while a beat answering
       a request from before the reset can still arrive up to 34 cycles
       after it. The stale beat is taken as the new answer.
     - For 64 clk cycles after ``rst_n`` rises, the slice issues no request
       and ignores read data.
     - bench run test=reset_clk with a 16-key batch right after
       the reset at 32 cycles of read latency
   * - DR-15
     - serious
     - The port delays named no clock reference. Counted from the ``clk``
       pin, ``act_req`` keeps 888.9 - 400 - 27 = 462 ps against about
       485 ps of insertion, so the budget can only be met against a clock
       delayed by the insertion.
     - Port budgets count from the mean clock arrival at the port registers,
       and the SDC sets them with ``at_mean_arrival``. The integration notes
       give neighbours that clock phase and the tolerance around it.
     - sign-off timing and clocks of the routed top (run top-signoff-1),
       and the measured phase in the integration notes
   * - DR-16
     - moderate
     - A START that found the descriptor queue full had no defined result.
     - The queue holds four descriptors, and STATUS.FREE reports the free
       entries. A START at a full queue is ignored and sets the sticky
       START_LOST, which CONTROL.CLEAR clears.
     - bench run test=descriptors
   * - DR-17
     - serious
     - Once the drain skips keys, the spine cannot count where a tile's
       batch ends. At CAPACITY 1 a tile whose 1,024 keys all belong to one
       expert sends a single key. The tile also had no CAPACITY of its own
       for each batch.
     - The tile takes ``key_capacity`` with each batch and ends each batch
       with a keyless ``sort_end`` transfer. The stream merge holds each
       ended stream until all four have ended.
     - bench run test=corners
   * - DR-18
     - moderate
     - Dropped keys could still stall the gather. At CAPACITY 128 with 128
       keys of one expert in each tile, 384 keys are dropped at one per cycle
       after 128 kept ones, against 256 cycles of writes in a 64-entry queue.
       Below CAPACITY 85 the plan's bound left out the tiles' own skip time.
       At CAPACITY 64 with 512 keys of one expert in each tile, about
       304 cycles pass without a kept key against 256 cycles of queued
       writes.
     - When the ranker fills an expert it tells every tile to skip that
       expert's remaining keys at four per cycle. The kept queue holds 80
       keys, 320 cycles of writes, against the longest skip of 256 cycles
       plus the signal's round trip.
     - bench run test=hot_expert
   * - DR-19
     - moderate
     - With the north pins spread along the whole edge, about 500 port nets
       from pins over the tiles enter the spine across its side edges, where
       M6 is the one horizontal layer free over a tile. Routing took 493
       port nets over twice their bounding box, up to 7.5 times, which left
       24 port nets over the 0.32 ns slew limit and two key bits 17.5 ps
       short of setup at SS.
     - Every north and south pin stands over the spine, on M7 and M5 by
       turns, in bit order, so that each net drops straight to its register.
     - run top-pins-1 at global route, and the routed tops of runs
       top-route-10 and top-route-11
