Integration notes for ILFRACOMBE-EDP
====================================

ILFRACOMBE-EDP is the token-dispatch slice of a compute cluster. It takes a
batch of router keys on the north edge, sorts them, and for each kept key
copies a 2,048-bit activation shard from the activation buffer to the expert
buffer, writing on the south edge. You place one slice in each cluster.

The slice is a hard macro of about 222 x 372 um in ASAP7, timed for 1.125 GHz
(888.9 ps) at SS (0.63 V, 100 C). It holds about 103,000 cells and 12
``fakeram_256x128`` SRAMs in four sorting tiles around a central spine. It
routes signals on M1 to M7 and uses M8 and M9 for power only.

No layout has been built yet. The size, the cell count, the clock figures and
the SRAM power are estimates from the specification, and the SRAM model has a
typical view only. The run records replace each estimate once it is
measured. Ports, registers and reset behaviour are given in Interface of the
slice, and the derivations in Specification of ILFRACOMBE-EDP.

Pins
----

Each budget is the delay outside the slice, counted from the mean clock
arrival at the slice's port registers (see Clock). Every minimum delay is 0.
The budgets assume that each input is driven by a ``BUFx4_ASAP7_75t_R`` and
that each output drives 4 fF. In ``shift`` every port has 4 ns in and out.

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
   * - South, at the SW corner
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

The north and south pins stand over the spine, within the 59 um between
x = 81.5 um and x = 140.5 um, on M7 and M5 by turns at an average pitch of
113 nm on each layer. Bring those buses to the slice on M5 and M7 from
directly north and south, because a bus that arrives along the edge has no
horizontal layer below M6 over the tiles. The ``clk`` pin sits at the
southwest corner, where the cluster clock spine ends.

Clock
-----

The port budgets count from the mean clock arrival at the slice's port
registers, not from the ``clk`` pin, because the slice's own clock tree
delays its registers by about half a period. A neighbour must clock its
interface registers at that phase.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Mean ``clk`` arrival at the port registers, from the ``clk`` pin, at SS
     - Measured after the clock tree, see the run records
   * - Insertion delay, ``clk`` pin to any flop
     - 595 ps at most
   * - Skew over every flop of the slice
     - 100 ps at most

The clock plan puts the mean arrival near 485 ps, but that is a hand estimate.

The budgets charge the setup uncertainty (27 ps) and the hold uncertainty
(8 ps) to the slice, and every minimum delay is 0. The slice's outputs
therefore change no earlier than 8 ps after the mean edge, and its inputs may
change at the mean edge itself. A neighbour whose interface registers are
clocked a time Δ away from the mean pays for it on its own side, as follows.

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

``ring_clk`` runs at 100 MHz, asynchronous to ``clk``, and must stay at or
below a quarter of the ``clk`` frequency. Its 4 ns budgets count from its
mean arrival at the ring port registers in the same way. In ``shift`` both
clocks run at 100 MHz.

Resets
------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ring. Each is
asserted asynchronously, released synchronously inside the slice, and must be
low for at least one rising edge of its clock. You may assert either alone at
any time. For 64 ``clk`` cycles after ``rst_n`` rises the slice holds
``key_ready``, ``act_req_valid``, ``exp_wr_valid`` and ``count_valid`` low and
ignores ``act_rsp_valid``, so a read answered across a reset is never written.
The ring registers keep their values over a ``clk`` reset. Interface of the
slice, section Resets, gives the full behaviour of each reset.

Register ring
-------------

The slice is configured through a register ring on ``ring_clk``. A 32-bit
frame enters at ``ring_in``, visits the spine node and the four tiles, and
leaves at ``ring_out`` in the order it entered, one frame per cycle at most.
You set CAPACITY and BATCH_SIZE and then write CONTROL.START. Up to four starts
may be queued. The frame format and the registers are in Interface of the
slice, section Register ring.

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
``signoff/edp_slice.toml`` lists the contact points. The slice's static drop is held
to 3% per rail from those points to any cell, shared as 1% inside a tile and
2% at the top level. Your drop above the feed points comes on top of that.

Each SRAM is counted at 3 mW, 36 mW for the 12. This figure is the
specification's estimate, because the SRAM model is an abstract. The logic's
power comes from the bench's sustained workload and is not measured yet.

Test
----

The slice is fully scanned with muxed scan flops. Hold ``scan_en`` and
``test_mode`` at 0 in normal operation. With ``test_mode`` at 1 the reset
synchronisers pass their input straight through, so the tester controls every
reset. With
``scan_en`` at 1 every clock gate is open and every scan flop shifts.

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - Chains
     - Clock
     - Path
   * - ``scan_in[k]`` to ``scan_out[k]``, k = 0 to 7
     - ``clk``
     - A spine segment, then one chain in each of two tiles
   * - ``scan_ring_in`` to ``scan_ring_out``
     - ``ring_clk``
     - The spine's ring segment, then tiles 0, 1, 2 and 3

Shift both clocks at 100 MHz. The chain lengths are set by scan insertion and
are given in the run records.

Hand-off views
--------------

The Makefile builds the views below from a clean checkout. None has been
built yet.

=========  =================================================================
View       Contents
=========  =================================================================
GDS        Layout of the slice, with the tile layout inside it
LEF        Abstract of the slice, with its pins and its M9 supply
Liberty    Timing model of the slice at its ports
Netlist    Verilog netlist of the slice and the tile
SPEF       Extracted parasitics of the slice and of the tile
SDC        Constraints of ``func`` and ``shift``
=========  =================================================================

The hand-off also contains the H-tree script, the tile port budgets and the
flat timing reports. The README gives each target against its measured result
and says whether the slice is signed off.
