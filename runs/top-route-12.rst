ECO for slew and clock leaves on the top of run top-route-11
=============================================================

Run top-route-12 ran the ECO stage again on the detailed route of run
top-route-11, then the final stage, GDS and a full sign-off run
(top-signoff-5). It aimed at the two misses of run top-signoff-4.

The 44 data pins over 0.32 ns all lay on one net of the spine's count
logic, 101 loads on one BUFx10. Its far loads read 260 ps on the route
stage's wires and 357 ps once the ECO had routed the die again, since the
router gave its wire a new shape. 243 data nets have over 40 loads, and on
the route stage's wires the worst of them read 200 to 330 ps. The 9 clock
pins over 60 ps at TT were 9 registers of one gated leaf in the spine's row
store, 44 um from their buffer. Two more leaves read over 55 ps at the
route stage, one of them the ``ring_clk`` leaf that drives three clock
gates and the clock pins of ``u_tile_0`` and ``u_tile_3`` at 86 to 93 ps.
Sign-off's clock slew check leaves out the tiles' pins and did not see it.

The ECO stage now splits each clock leaf whose sinks see over 55 ps into
groups at most 20 um wide, each driven by a buffer like the leaf's own, and
repairs slew with 30% of the limit to spare in place of 10%. A fanout limit
of 40 was tried first and stopped before routing, since the repair built
chains of BUFx2 that left setup at -122.3 ps. Report lines::

  Routed: 1 slew and 0 load misses
  Routed: 3 clock leaf nets over 55 ps
  Split clknet_3_3__leaf_u_spine\/u_rows\/second_clk (68.2 ps, 10 sinks) into 2 groups
  [INFO RSZ-0038] Inserted 131 buffers in 117 nets.
  [INFO RSZ-0032] Inserted 178 hold buffers.
  Repair at fast: setup WNS 230.7 ps, TNS 0.0 ps, hold WNS 6.0 ps
  [INFO DRT-0199]   Number of violations = 0.
  Extracted at fast: setup WNS 215.7 ps, TNS 0.0 ps, hold WNS -2.7 ps

The route ended clean after 5 passes in 23 minutes. Sign-off then found no
data or clock pin over its slew limit, but it failed in two new ways. The
tool numbers new buffers and new nets from one count, and both were given
the stem ``clock_leaf``, so the buffer ``clock_leaf12871`` and a net of the
same name stood in one module. Yosys and Verilator refused the netlist, so
the checks that read it (gatesim, equiv, rtl, structure, crossings, power)
ended in errors, the scan flush did not compile, and five nets had no
parasitics in sign-off or in flat timing. Hold at FF missed by 2.7 ps on a
scan hop from ``u_kept`` to ``u_intake``, which the ECO's repair had read
as meeting. Run top-route-13 traces that miss to the ECO's estimate of the
nets that its slew repair changed.

==================================  ================  ================
Figure                              top-signoff-4     top-signoff-5
==================================  ================  ================
Setup at SS, sign-off               +58.6 ps          +60.8 ps
Hold at FF, sign-off                +3.8 ps           -2.7 ps
Data slew misses at SS              44                0
Clock slew misses at TT             9                 0
Checks ending in error              0                 6
Checks passing                      26                19
==================================  ================  ================

The ECO stage now names the buffers ``clock_leaf_buffer`` and their nets
``clock_leaf_net``, and repairs hold to 12 ps instead of 6 ps. Run
top-route-13 is the build with both changes.
