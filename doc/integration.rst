Integration notes for ILFRACOMBE-EDP
====================================

ILFRACOMBE-EDP is the token-dispatch slice of a compute cluster. It takes a
batch of router keys on the north edge, sorts them, and for each kept key
copies a 2,048-bit activation shard from the activation buffer to the expert
buffer, writing on the south edge. You place one slice in each cluster.

The slice is a hard macro of 222.048 x 372.33 um in ASAP7, timed for
1.125 GHz (888.9 ps) at SS (0.63 V, 100 C). It holds about 103,000 cells and
12 ``fakeram_256x128`` SRAMs in four hardened sorting tiles (``edp_tile``)
around a central spine. It routes signals on M1 to M7 and uses M8 and M9 for
power only. The SRAM model is an abstract with a typical view only. Ports,
registers and reset behaviour are given in Interface of the slice, and the
derivations in Specification of ILFRACOMBE-EDP. The README's release section
lists what is signed off and which run each figure comes from.

These notes give what the hand-off views do not say. ``make views`` builds
the views themselves, listed at the end.

Pins
----

Each budget is the delay outside the slice, counted from the slice's port
reference (see Clock). Every minimum delay is 0. The budgets assume that each
input is driven by a ``BUFx4_ASAP7_75t_R`` and that each output drives 4 fF.
In ``shift`` every port has 4 ns in and out.

.. list-table::
   :header-rows: 1
   :widths: 12 44 8 36

   * - Edge
     - Ports
     - Dir
     - Budget in ``func``
   * - North
     - ``key_valid``, ``key_data[511:0]``
     - in
     - 320 ps input
   * - North
     - ``key_ready``
     - out
     - 320 ps output
   * - North
     - ``act_req_valid``, ``act_req_addr[12:0]``
     - out
     - 400 ps output
   * - North
     - ``act_rsp_valid``, ``act_rsp_data[511:0]``
     - in
     - 450 ps input
   * - South
     - ``exp_wr_valid``, ``exp_wr_addr[15:0]``, ``exp_wr_data[511:0]``
     - out
     - 360 ps output
   * - South
     - ``count_valid``, ``count_expert[5:0]``, ``count_kept[8:0]``
     - out
     - 360 ps output
   * - West, at the SW corner
     - ``clk``
     - in
     - 888.9 ps period
   * - West
     - ``ring_clk``
     - in
     - 10 ns period
   * - West
     - ``ring_in_valid``, ``ring_in_data[31:0]``, ``ring_out_valid``,
       ``ring_out_data[31:0]``
     - in, out
     - 4 ns input and output
   * - West
     - ``rst_n``
     - in
     - asserted asynchronously
   * - West
     - ``ring_rst_n``
     - in
     - asserted asynchronously, 4 ns input for its release
   * - West
     - ``scan_en``, ``test_mode``
     - in
     - static in each mode
   * - West
     - ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_ring_in``,
       ``scan_ring_out``
     - in, out
     - 40% of the period

The pins stand as follows. Every north and south pin lies over the spine, so
that each port net drops straight into the spine. The port registers sit 100
to 220 um inside, behind an input or output buffer, and the slice's share of
each budget already covers that wire.

.. list-table::
   :header-rows: 1
   :widths: 14 26 20 40

   * - Edge
     - Span
     - Layers
     - Order
   * - North
     - x = 81.5 to 140.5 um
     - M7 and M5 by turns
     - West to east, key bits 0 to 255, response bits 0 to 255, the
       controls, response bits 256 to 511, key bits 256 to 511
   * - South
     - x = 81.5 to 140.5 um
     - M7 and M5 by turns
     - West to east, write data 0 to 255, the write address, the counts,
       write data 256 to 511
   * - West
     - y = 126.2 to 246.2 um
     - M6
     - South to north, ``ring_clk``, the ring ports, the resets, the test
       pins and the scan chain ends
   * - West, SW corner
     - y = 0.5 to 1.5 um
     - M6, 96 nm wide
     - ``clk`` alone

The north edge has 1,041 pins, 521 on M7 and 520 on M5, at an average pitch
of about 113 nm on each layer. The south edge has 545 pins, 273 on M7 and
272 on M5, at about 217 nm. Each layer keeps the order of the table, but the
two layers interleave by up to 0.6 um where one group ends and the next
begins, so take each pin's place from the LEF. The west edge has 89 pins on
M6, and ``clk`` stands alone 126 um south of them.

You must bring the north and south buses to the slice on M5 and M7 from
directly north and south. A bus that arrives along the edge has no
horizontal layer below M6 over the tiles, and the pins leave no room to turn
on M5 or M7 within the span. The router and the activation buffer therefore
need a channel north of the slice in which their buses converge onto the
span, and the expert buffer one to the south. The table gives the figures
for a neighbour as wide as the slice, with M4 and M6 free in the channel.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - North
     - South
   * - Wires that cross each end of the span
     - about 380, or about 710 at the east end if the responses come round
       the router
     - about 200
   * - Channel height on M4 and M6
     - 11 to 28 um, or 21 to 52 um
     - 6 to 15 um
   * - Sideways run of the outermost bit
     - 82 um for the keys, 96 to 126 um for the responses
     - 82 um

A buffer stage that drives such a run costs about 80 to 100 ps at SS against
about 50 ps at the budgets' assumed 4 fF. It comes out of your share of the
budget, which then reaches about 220 um of repeated wire for the keys,
350 um for the responses and 310 um for the writes. The activation buffer may
retime the responses near the slice, which its latency of 1 to 32 cycles
allows. Each output is timed against 4 fF, about 23 um of wire, so place a
receiving buffer within about 20 um of each south pin and of ``key_ready``
and the request pins, or count the extra load into your share.

The west pins take M6, which runs freely over the west tiles. The LEF also
shows supply pins on M6 and M8 where the straps meet the east and west
edges. They need no connection, since the slice is fed through its M9 pads
(see Power).

Place the slice with its origin on a multiple of 1.728 um in x and 8.64 um
in y. The M5 pins then stay on a 48 nm track grid offset 12 nm, the M7 pins
on a 64 nm grid offset 16 nm and the west M6 pins on a 64 nm grid offset
16 nm, as the kit's tracks require, and the rows stay aligned. Every shape
of the slice and of its tiles lies inside the outline on every layer, in the
final database and in the GDS. Only the signal pins and the M6 and M8 supply
straps at the east and west edges end on the outline, so keep your own
shapes at the kit's spacing from them, as from any wire of your own.

Clock
-----

``clk`` enters at the southwest corner, where the cluster clock spine must
end. Inside the slice a trunk runs on M6 and M7 from the pin to an H-tree
root at the die centre, and the H-tree drives the four tiles' ``clk`` pins
and a separate tree for the spine's registers. The slice is timed with a
``BUFx4_ASAP7_75t_R`` driving the pin, like every input. The trunk's first
81 um cross the southwest tile with no repeater, so place your last clock
buffer at the pin.

The port budgets count from one reference per clock and corner, the mean
``clk`` arrival at the spine's registers. The slice's own tree delays its
registers by about half a period, so you must clock your interface
registers at that phase, not at the ``clk`` pin. The figures below are
measured from the ``clk`` and ``ring_clk`` pins on the routed slice of run
top-route-23 with the flow's extraction, midway between the early and late
arrivals, by ``scripts/port_reference.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - SS
     - TT
     - FF
   * - ``clk`` port reference, ``func``
     - 422.3 ps
     - 322.5 ps
     - 268.5 ps
   * - ``clk`` port reference, ``shift``
     - 433.5 ps
     - 331.5 ps
     - 275.1 ps
   * - ``ring_clk`` port reference, ``func``
     - 235.4 ps
     - 182.1 ps
     - 155.8 ps
   * - ``ring_clk`` port reference, ``shift``
     - 234.4 ps
     - 181.4 ps
     - 155.5 ps

The reference moves less from corner to corner than a small neighbour's
tree does, so match your interface registers to it at SS. At FF they then
clock early by the difference, which your launching wires and clock-to-output
delay must cover for hold, as the second table shows.

The sign-off command takes this reference from the register nearest the
mean at each corner, so its figure can differ from the table by a picosecond
or two. Insertion from the ``clk`` pin to any flop is at most 595 ps and the
skew over every flop of both levels at most 100 ps. The README's status table
gives the measured figures.

The budgets charge the setup uncertainty (27 ps) and the hold uncertainty
(8 ps) to the slice, and every minimum delay is 0. The slice's outputs
therefore change no earlier than 8 ps after the reference edge, and its
inputs may change at the reference edge itself. A neighbour whose interface
registers are clocked a time Δ away from the reference pays for it on its
own side, as follows.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Your registers
     - Clocked Δ early
     - Clocked Δ late
   * - Launching into the slice (keys, read data)
     - Allowed while your minimum clock-to-output and wire delay exceed Δ
     - Δ comes out of your share of the input budget
   * - Capturing from the slice (``key_ready``, requests, writes, counts)
     - Δ comes out of your share of the output budget
     - Allowed up to 8 ps plus your minimum wire delay less your hold time

With no hold margin of your own, the window is therefore up to 8 ps late and
up to your minimum clock-to-output delay early.

``ring_clk`` is asynchronous to ``clk``. In normal operation it must lie
between 1/20 and 1/4 of the ``clk`` frequency and at most 100 MHz, the
frequency at which it is timed (56 to 100 MHz at 1.125 GHz), as Interface of
the slice, section Clock ratio, gives. Its 4 ns budgets count from its own
reference in the table. In ``shift`` both clocks run at 100 MHz.

Regenerating the clock trunk and H-tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make`` builds the trunk and H-tree from the floorplan, in the stage
``top-htree`` (``flow/top_htree.tcl``). The script reads the placed and
stitched database and finds the ``clk`` port, the four ``edp_tile``
instances and their ``clk`` pins, and the spine's edges. It places SLVT
buffers on legal sites along the trunk from the spine's edge to the root at
the centre of the four tile pins, the two branches, and one tap 1.5 um inside
the spine beside each tile pin. It routes the trunk and tree on M6 and M7
with 96 nm wires at double spacing, and hangs the spine's registers on a
root of their own. If you move the ``clk`` pin or a tile, rerun ``make`` and
the stage follows the new positions. Nothing in it is drawn by hand.

Resets
------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ring. Each is
asserted asynchronously, released synchronously inside the slice, and must be
low for at least one rising edge of its clock.

You may assert either alone at any time.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset alone
     - Effect
   * - ``rst_n``
     - Discards every batch in flight and every queued descriptor. While
       ``rst_n`` is low, in the cycle in which it rises and in the 64
       ``clk`` cycles after that, the slice holds ``key_ready``,
       ``act_req_valid``, ``exp_wr_valid`` and ``count_valid`` low and
       ignores ``act_rsp_valid``, so a read answered across the reset is
       never written. CAPACITY and BATCH_SIZE keep their values. A START
       that reaches the spine node while ``rst_n`` is low is lost.
   * - ``ring_rst_n``
     - Holds ``ring_out_valid`` low and drops frames. Counting the first
       rising edge of ``ring_clk`` at which ``ring_rst_n`` is high as edge
       1, a frame taken at edges 1 to 7 is dropped and one taken at edge 8
       or later is served. CAPACITY and BATCH_SIZE return to their reset
       values, and a START not yet taken by the ``clk`` domain is lost.
       Batches already started go on.

A reset never starts a batch by itself. The assertion of ``rst_n`` is
asynchronous at the outputs too. ``key_ready``, ``act_req_valid``,
``exp_wr_valid`` and ``count_valid`` fall through gating logic as soon as
``rst_n`` falls, not on a clock edge, so reset your neighbours with the slice
or treat these outputs as unknown in the cycle in which ``rst_n`` falls.
Interface of the slice, section
Resets, gives the full behaviour of each reset.

Register ring
-------------

The slice is configured through a register ring on ``ring_clk``. A 32-bit
frame enters at ``ring_in``, visits the spine node (NODE 0), then tiles 0,
1, 2 and 3 (NODE 1 to 4), and leaves at ``ring_out`` in the order it
entered, one frame per cycle at most. You set CAPACITY and BATCH_SIZE and
then write CONTROL.START. Up to four starts may be queued. The frame format
and the registers are in Interface of the slice, section Register ring.

Buffers beside the slice
------------------------

The slice assumes the following of the activation buffer and the expert
buffer.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Buffer
     - What the slice needs
   * - Activation buffer
     - Takes a read request in every cycle, with no ready. Returns one
       ``act_rsp_valid`` beat for each request, in request order, 1 to 32
       cycles after it. The slice keeps at most 40 requests outstanding.
       The slice addresses 2,048 tokens x 4 beats of 512 bits (512 KiB).
   * - Expert buffer
     - Takes a write in any cycle, with no backpressure. Each write comes
       exactly 4 cycles after the read beat that it carries. The slot is
       ``expert * CAPACITY + rank``, so the buffer needs 64 x CAPACITY slots
       of 4 beats, 4 MiB at CAPACITY 256.

At a read latency of 32 cycles the slice still writes one beat per cycle,
576 Gb/s, while kept keys wait. A latency above 32 cycles is outside the
specification. Read data that arrives with no request outstanding is dropped.

Power
-----

Supply the slice through 16 um pads on M9 at a 50 um pitch for each rail,
which stand for the landings of the cluster's redistribution layer. The VSS
pads sit half a pitch off the VDD pads in both directions, and each pad
contacts the M9 straps of its rail under it. The ``[power]`` table of
``signoff/edp_slice.toml`` lists the contact points.

The slice's static drop is held to 3% per rail from those points to any
cell, shared as 1% inside a tile and 2% at the top level. Your drop above
the feed points comes on top of that.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Part of the path
     - Share
     - Measured, VDD and VSS
   * - Tile, from its M5 pins to its cells
     - 1%
     - 0.20% and 0.22%, from the tile's sign-off
   * - Top, from the M9 feed points to the tile pins
     - 2%
     - 1.42% and 1.87%, from ``scripts/flat_ir.tcl``
   * - Flat, from a feed point to any cell
     - 3%
     - 1.86% and 2.36%, from ``scripts/flat_ir.tcl``

The tile's figures are from its sign-off in run tile-signoff-10, and the
top's and the flat ones from the project's check on run top-route-23. The
project's check draws the logic's power at the STA's default activity,
41.3 mW a tile, where the sign-off draws the workload's 23.1 mW.

Each SRAM is counted at 3 mW, 36 mW for the 12, as the specification
estimates, because the SRAM model is an abstract. The logic's power comes
from the bench's sustained workload. The sign-off command's own IR check at
the top draws each tile's current at the middle of its supply pins and reads
above 2% there, so it stays open (see What is not signed off).

Test
----

The slice is fully scanned with muxed scan flops. Hold ``scan_en`` and
``test_mode`` at 0 in normal operation. With ``test_mode`` at 1 the reset
synchronisers pass their input straight through, so the tester controls every
reset. With ``scan_en`` at 1 every clock gate is open and every scan flop
shifts. Shift both clocks at 100 MHz. The chains invert, because the scan
flop has only an inverted output.

.. list-table::
   :header-rows: 1
   :widths: 34 12 14 40

   * - Chain
     - Clock
     - Flops
     - Order from the input
   * - ``scan_in[k]`` to ``scan_out[k]``, k = 0 to 3
     - ``clk``
     - 3,517 or 3,518
     - A spine segment of 1,148 or 1,149 flops, chain 0 of tile k (1,185
       flops), then chain 2 of tile k + 1 (modulo 4, 1,184 flops)
   * - ``scan_in[k]`` to ``scan_out[k]``, k = 4 to 7
     - ``clk``
     - 3,517
     - A spine segment of 1,147 flops, chain 1 of tile k - 4, then chain 3
       of tile k - 3 (modulo 4), 1,185 flops each
   * - ``scan_ring_in`` to ``scan_ring_out``
     - ``ring_clk``
     - 706
     - The spine's ring segment of 202 flops, then the ring chains of tiles
       0, 1, 2 and 3, 126 flops each

The flow stitches the chains by location after placement and reorders the
tiles' chains and the spine's segments by clock leaf after the clock tree, so
the lengths and the order of the flops within a segment come from the build.
``build/edp_slice/4_cts_chains.tsv`` lists every chain's flops in shift
order, and ``build/edp_tile/4_cts_chains.tsv`` the tile's.

What is not signed off
----------------------

The sign-off command signs off the tile on its own. At the top its IR check
draws each tile's 23.1 mW at the middle of the tile's supply pins, which
reads above the top's 2% share. That item stays open as a ``tool:`` row in
``signoff/pending``, and ``scripts/flat_ir.tcl`` stands in for it by drawing
the tile's current along its pins from the tile's own power map. The SRAM
has a typical view only, derated by 10% for timing, and its power is an
estimate. ``signoff/pending`` lists every open item with its figure and
reason.

Hand-off views
--------------

``make views`` builds the views below into ``build/views/``, one folder for
the tile and one for the slice, from the final databases and the sign-off
extraction. ``make signoff`` builds them too. A ``README.rst`` in the folder
names every file and the run that made it.

=========  =================================================================
View       Contents
=========  =================================================================
GDS        Layout of the level, the slice with the tile layout merged in
LEF        Abstract of the level, with its pins, obstructions and supply
           pins
Liberty    Timing model at the SS, TT and FF corners, one session a corner
Netlist    Verilog netlist of the level
SPEF       Sign-off extraction at each corner
SDC        Constraints of ``func`` and ``shift`` with every value resolved
=========  =================================================================

Each Liberty view holds one clock-to-output arc for each output pin. The SS
and TT views give the latest arrival at the pin, for setup, and the FF view
gives the earliest, for hold, so time setup at SS and hold at FF through
them. The timer's model writer keeps only the latest arrival, so the flow
moves each clock-to-output table of the FF view down to the earliest arrival
at the pin, by up to 106 ps on the slice where an output has both short and
long paths behind it. The five outputs that ``rst_n`` and ``ring_rst_n``
gate also have a combinational arc from the reset, which keeps its latest
delay. The views carry no derates, so your own derates apply to them.

The tile's SDC in the views carries its port budgets, 60% of the period to
the spine and 40% to the tile. The flat timing reports by path class, mode
and corner go into the views as well.
