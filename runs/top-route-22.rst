The slice of the new RTL freeze
===============================

Run top-route-22 is ``make top`` of commit 95d7591 over the tile of run
tile-route-5, with 8 threads, in the build folder of that tile. It built
the slice from synthesis through placement, the clock trees, global and
detailed routing, the timing ECO and the final stage in 75 minutes. The
sign-off command then missed hold on one input path by 5.8 ps at FF. Two
attempts at a hold ECO with buffers failed in detailed routing (commits
11b6e19 and ab0cd62, taken out by 038410b). The third, a hold ECO by
threshold swaps (commit db5cfa1), mended the path, and the final stage ran
again on its database. Run top-signoff-12 is the sign-off command's run on
that slice.

Results
-------

The slice synthesises to 26,341 cells with the tiles as black boxes, 179
more than on the old freeze, for the spine's changes.
Placement put 28,970 cells. Timing at each stage, with the flow's
estimates until the route and its extraction after::

    Placement at slow: setup WNS 60.8 ps, TNS 0.0 ps, hold WNS 43.7 ps
    Clock tree stage at fast: setup WNS 224.4 ps, TNS 0.0 ps, hold WNS 7.7 ps
    Repair at global routing at slow: setup WNS 59.3 ps, TNS 0.0 ps, hold WNS 2.2 ps
    Repair at global routing at fast: setup WNS 236.8 ps, TNS 0.0 ps, hold WNS -0.7 ps
    Routed at slow: setup WNS 40.2 ps, TNS 0.0 ps, hold WNS -12.9 ps
    Routed at fast: setup WNS 211.2 ps, TNS 0.0 ps, hold WNS -12.8 ps
    Repair at fast: setup WNS 211.2 ps, TNS 0.0 ps, hold WNS 12.0 ps
    Extracted at slow: setup WNS 24.3 ps, TNS 0.0 ps, hold WNS -18.6 ps
    Extracted at fast: setup WNS 200.6 ps, TNS 0.0 ps, hold WNS -15.5 ps

Global routing ended with no overflow, and detailed routing and the timing
ECO's route of the whole die with no violation. The timing ECO split 9
clock leaves and repaired 55 slew misses and the routed hold misses, to
+12.0 ps on its estimate. After its route of the whole die the final
stage's extraction read -15.5 ps at FF on ``key_data`` paths into the
spine's intake registers, each an input buffer and a wire straight to the
register::

    key_data[282] (in)                          249.8
    input746/Y (BUFx2_ASAP7_75t_L)              268.3
    u_spine/u_intake/beat_data[282]$_DFF_P_/D   290.5   data arrival
    clock network delay (propagated)            298.1   capture
    slack (VIOLATED)                            -15.5

The hold ECO attempts
---------------------

The new stage extracted the timing ECO's database in a session of its own
and timed it with that extraction, which read -5.6 ps at FF on the same
database where the final stage read -15.5 ps. The final stage reads its
constraints before extraction, and the SDC takes its port reference from
the clock arrivals at the time it is read. That is the likely cause of the
difference, but it was not isolated. The stage added 90 hold buffers, to +12.0 ps on
its estimate, and routed only the nets around them.

==============================  ==========================================
Attempt                         Result
==============================  ==========================================
Buffers' nets alone (11b6e19)   DRT-1231 in pass 3, no access point on
                                ``u_spine/u_intake/beat_data[471]/D``
With 8,885 nets near their      573 markers after pass 2, then DRT-1231
loads (ab0cd62)                 on ``u_spine/u_rows/pin_data[227]/SI``
==============================  ==========================================

As the timing ECO's own notes record for run top-route-9, routing a few
nets among the standing wires does not converge at the top.

The sign-off command, stopped after its timing checks on the slice built
from the timing ECO's database, read the same path::

    fail hold/func/FF: -0.005783 ns (at least 0), key_data[282] to u_spine/u_intake/beat_data[282]$_DFF_P_/D; 1 of 19776 endpoints miss, by 0.005783 ns in all

The third attempt swaps the cells of every path under 3 ps of hold, the
capture flop included, from LVT or SLVT to their RVT twins, whose LEF is
the same, so that no wire moves. Swapping the input buffer alone gained
4.0 ps on the missing path, and the RVT register a further 5.0 ps. The
stage swapped the input buffers and intake registers of six ``key_data``
bits::

    Round 1: 6 paths under 3 ps, 12 cells swapped
    Swapped at slow: setup WNS 24.3 ps, TNS 0.0 ps, hold WNS 6.6 ps
    Swapped at fast: setup WNS 214.7 ps, TNS 0.0 ps, hold WNS 3.1 ps

With the hold ECO run once in each mode and a margin of 8 ps, the stage
swapped 28 cells on 13 paths in func and 2 in shift. The final stage and
flat timing then read::

    Extracted at slow: setup WNS 24.3 ps, TNS 0.0 ps, hold WNS -6.2 ps
    PASS func_slow setup WNS 24.3 ps, TNS 0.0 ps, 0 violating endpoints
    PASS func_fast hold WNS 3.7 ps, TNS 0.0 ps, 0 violating endpoints
    PASS shift_slow hold WNS 0.1 ps, TNS 0.0 ps, 0 violating endpoints
    FAIL shift_fast hold WNS -2.7 ps, TNS -2.7 ps, 1 violating endpoints

The final stage's own hold figure comes from its port reference, taken
before extraction, and the sign-off command's slack check passes (run
top-signoff-12). Flat timing still misses by 2.7 ps on ``key_data[282]`` in
shift at FF, whose buffer and register are both RVT, the slowest threshold
the kit gives. It takes the port budgets of shift from a register clocked
3.8 ps later than the stage's. The miss stands in ``signoff/pending``.

==============================  ===============  ===============
Figure                          top-route-21     top-route-22
==============================  ===============  ===============
RTL freeze                      36b586c          6c657e6
Cells after synthesis           26,162           26,341
Setup at SS, flow extraction    +63.8 ps         +24.3 ps
Flat hold at FF, func           +5.5 ps          +3.7 ps
Flat hold at FF, shift          +5.5 ps          -2.7 ps, one path
Skew over every flop, clk       49.7 ps          69.1 ps
Tap spread, clk                 2.2 ps           0.6 ps
==============================  ===============  ===============

Unchecked
---------

The buffer attempts' databases were not finished, so nothing was timed on
them. The figures above come from the flow's extraction, and run
top-signoff-12 gives the sign-off command's own.
