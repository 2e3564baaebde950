Design review of ILFRACOMBE-EDP
===============================

The plan of the slice was reviewed before design work by reviewers who had
only the requirements and the plan. They worked concrete cases through it,
recomputed its budgets and reported only faults that they could show with a
failing case. The plan was then fixed, and rows DR-1 to DR-12 keep the result.
Rows DR-13 to DR-18 came later, from a second reading of the plan and the
requirements, and each gives how the design as now specified answers it.
Row DR-19 came from the routed top and changed the plan's pin placement.
Rows DR-20 to DR-31 came from a review of that change by a reviewer who had
only the requirements, the specification and the integration notes, and who
read figures from the routed top of run top-route-14 where the documents gave
none. Each row gives what was checked and how it was answered. Rows DR-32 to
DR-34 came from simulation at the slice's ports of the laid-out design, and
rows DR-35 and DR-36 from simulation at the slice's and the tile's ports of
the design that mended DR-32. Each changed the RTL.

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
     - While ``rst_n`` is low, in the cycle in which it rises and in the 64
       cycles after that, the slice issues no request and ignores read data.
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
       expert's remaining keys, and the spine drops those already queued.
       Specification of ILFRACOMBE-EDP, section Kept queue, bounds the
       stretch without a kept key, as DR-32 gives.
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
       turns, in bit order, so that each net drops straight into the spine.
     - run top-pins-1 at global route, and the routed tops of runs
       top-route-10 and top-route-11
   * - DR-20
     - minor
     - The 1,041 north pins in the 59 um span need 42% of the M5 tracks and
       57% of the M7 tracks. Adjacent pins stand at the minimum spacing and 96
       nm or more from the straps.
     - None needed. The pins fit, and the port nets leave M7 within 1.3 um of
       the edge.
     - routed top of run top-route-14, DRC clean in run top-signoff-7
   * - DR-21
     - minor
     - The integration notes gave the south edge 1,049 pins at 113 nm, where
       it has 545 at about 217 nm, so the expert buffer's side was told twice
       the real density.
     - The notes give each edge's pin count and pitch per layer.
     - Integration notes, section Pins
   * - DR-22
     - minor
     - The specification put the M7 straps in pairs every 5.4 um, where the
       flow builds them every 21.6 um. At 5.4 um one strap would overlap the
       clock trunk's M7 column.
     - The specification gives the built pitch and its reason. The flow is
       unchanged.
     - Specification, section Power
   * - DR-23
     - minor
     - The trunk's M7 column starts 0.86 um above the south pins, one pin
       touching its x range, and its wide-wire rule sets 64 nm spacing against
       the kit's 72 nm for wires wider than 32 nm.
     - Checked. The sign-off DRC deck passes the routed top, so the spacing
       and the pins beside the column stand.
     - DRC in run top-signoff-7
   * - DR-24
     - moderate
     - Buses from neighbours as wide as the slice must run up to 126 um
       sideways onto the 59 um span, which costs a buffer stage of 80 to 100
       ps at SS out of the neighbour's share, against 50 ps at the budgets' 4
       fF.
     - The notes give the stage cost and the reach left in each share, and
       allow the activation buffer to retime near the slice.
     - Integration notes, section Pins
   * - DR-25
     - moderate
     - Each output is timed against 4 fF, about 23 um of wire, but a
       converging bus loads it with 18 fF or more, which doubles the output
       buffer's delay.
     - The notes ask for a receiving buffer within about 20 um of each output
       pin, or the extra load counted in the neighbour's share.
     - Integration notes, section Pins
   * - DR-26
     - moderate
     - About 380 wires cross each end of the north span, and up to 710 where
       the responses come round the router, so a neighbour cannot abut the
       slice. The notes gave no channel height.
     - The notes give the channel height for each edge.
     - Integration notes, section Pins
   * - DR-27
     - moderate
     - Supply rails and their via stacks, the ends of the M5 and M9 straps
       and the cells of the spine's top row reach up to 23 nm past the north
       and south edges of the outline, where they can touch a neighbour's
       shapes.
     - The spine's rows and the core stop one row short of the north and
       south edges, which keeps every rail, via stack, strap end and cell
       inside the die at the cost of one spine row. The M6 and M8 straps
       keep their places. The notes no longer ask for clearance.
     - The outline tests of the floorplan check on each level's final
       database and of the GDS check on each level's GDS, in the sign-off
       script, each seen to fail on a planted shape
   * - DR-28
     - moderate
     - The pins are on the kit's track grid only when the slice's origin is,
       and the notes gave no placement grid.
     - The notes give the origin grid, 1.728 um in x and 8.64 um in y.
     - Integration notes, section Pins
   * - DR-29
     - moderate
     - The port registers sit 100 to 220 um inside the spine, behind a buffer,
       where the documents said each net drops straight to its register.
     - The documents now say the nets drop into the spine. The slice's share
       of each budget covers the wire, as sign-off and flat timing show.
     - Integration notes, section Pins, and runs top-signoff-7 and flat-
       timing-6
   * - DR-30
     - moderate
     - The port reference moves from 435.6 ps at SS to 275.1 ps at FF. A
       neighbour's tree that matches it at SS is early at FF, and one that
       matches it at FF is late at SS.
     - The notes say to match at SS and cover the FF difference with launch
       delay for hold.
     - Integration notes, section Clock
   * - DR-31
     - moderate
     - When ``rst_n`` falls alone, ``key_ready``, ``act_req_valid``,
       ``exp_wr_valid`` and ``count_valid`` fall through gating logic at once,
       not on a clock edge, so a neighbour that is not reset may capture them
       mid-change.
     - The RTL is frozen and the behaviour matches the specified asynchronous
       assertion. The notes tell you to reset neighbours with the slice or
       ignore these outputs in that cycle.
     - Integration notes, section Resets
   * - DR-32
     - serious
     - Whole tile shares of one expert skipped at four keys per cycle meet at
       batch ends and follow one another. A tile reaches its share only once
       the merge has passed the expert before it, and the ranker takes no key
       while it gives a batch's counts. At CAPACITY 16, three such shares in
       tiles 0 to 2 wrote 902 beats per 1,000 cycles, two wrote 958, and one
       next to a batch end 996.5. At CAPACITY 9 with every expert's surplus
       spread over the tiles, 25 or more keys of each full expert passed the
       ranker one by one, and the rate was 932.
     - The tile jumps over every block of four rows that holds only an expert
       it leaves out, so a whole share costs a few cycles. Each tile stream's
       queue in the spine drops the full expert's keys at its head, in all
       four queues at once. Specification of ILFRACOMBE-EDP, section Kept
       queue, derives the longest stretch without a kept key, about 100
       cycles against 296 cycles of queued writes.
     - bench run test=dropped_runs, cases a to e
   * - DR-33
     - moderate
     - While ``rst_n`` was low, the status crossing cleared its held word to
       0 and stopped sampling. STATUS and TILE_STATUS then read either the
       sample from before the reset, for as long as the reset lasted, or
       0x0000, which gives FREE 0.
     - The crossing keeps its word during the clk reset and sends a flag
       beside it that holds the ring side at the register's reset value
       (STATUS 0x0004, TILE_STATUS 0) until the first sample after the reset.
     - bench run test=status_reset, part 1
   * - DR-34
     - moderate
     - ``ring_rst_n`` cleared the ring side's copy of STATUS and TILE_STATUS,
       which came back only with the next sample, up to 64 clk cycles and the
       synchroniser later. At 4 to 6 clk periods per ``ring_clk`` cycle, reads
       served in the eighth ring cycle after the release and later returned
       0x0000 for up to 15 ring cycles.
     - The ring reset leaves the copy alone, because the status belongs to
       the clk domain.
     - bench run test=status_reset, part 2
   * - DR-35
     - serious
     - The drain marked the batch of each read, queue entry and jump target
       with one parity bit. Its queue of five entries can hold batch A's last
       rows, batch B's one row and end token and batch C's first row, so the
       reads ran two batches ahead of the head with A's parity. When A's last
       row was left out whole, the jump took A's block with C's memory and
       row count and passed rows of C that were never read. At CAPACITY 4,
       with batches of 256, 16 and 64 keys queued, keys of C never reached
       the spine in most draws.
     - The drain counts the end tokens that it has read and not yet sent, and
       jumps only while that count is zero, so that the head row is in the
       batch being read. A request or target that waits when that batch's
       end token is read is dropped.
     - bench run test=dropped_runs, drain parts tile_later_batches and
       drain_batches
   * - DR-36
     - moderate
     - The rank filter counted the rows that reached it, and the rows that a
       jump passes never do. After a jump over an expert that the spine's
       skip had left out, and the skip's fall, the tile drained keys of that
       expert whose share rank was ``key_capacity`` or more, against the
       tile's own rule. The slice's output stayed right, because the spine
       drops such keys itself.
     - The filter ranks the keys of a run by their place in the share against
       the run's first place plus ``key_capacity``, which counts the passed
       rows.
     - bench run test=dropped_runs, drain part tile_skip_ranks
