The slice of the RTL freeze of commit 56be214
=============================================

Run top-route-23 is ``make top`` of commit fbc2e2f over the tile of run
tile-route-7, with 8 threads, from the top's floorplan on (its synthesis had
run on the same RTL beforehand). It took 60 minutes through the timing ECO's
route of the whole die, the hold ECO and the final stage. Run top-signoff-13
is the sign-off command's run on it with ``--record`` (11 threads, 19
minutes), run top-signoff-14 the same with ``--release``, and run
flat-timing-11 the project's flat timing of both levels. Runs
top-signoff-15 and top-signoff-16 came after the bench changes below.

Cause and fix
-------------

Flat timing of run top-route-22 missed hold at FF in shift by 2.7 ps on
``key_data[282]`` into the spine's intake register, after the top's own
timing had met it. Those input paths are an input buffer and a few microns
of wire, so their hold rests on where the port budgets' reference register
is clocked, and flat timing takes that arrival over both levels' parasitics.
The flow's SDC now asks 10 ps more hold at the key and read-response inputs
(a minimum input delay of -10 ps while the test pins are free). Sign-off and
flat timing hold the test pins and keep the minimum delay of 0, so the
constraint that is signed off is unchanged.

The tile brings its new grid, its chains ordered by leaf and 23.1 mW on the
workload (run tile-route-7).

Results
-------

Placement put 28,986 cells. Timing at each stage, with the flow's estimates
until the route and its extraction after, and the flow's extra input hold
included where the test pins are free::

    Placement at slow: setup WNS 55.2 ps, TNS 0.0 ps, hold WNS 40.2 ps
    Clock tree stage at fast: setup WNS 243.3 ps, TNS 0.0 ps, hold WNS 7.0 ps
    Repair at global routing at slow: setup WNS 73.2 ps, TNS 0.0 ps, hold WNS 5.6 ps
    Repair at global routing at fast: setup WNS 251.5 ps, TNS 0.0 ps, hold WNS -4.4 ps
    Routed at fast: setup WNS 223.6 ps, TNS 0.0 ps, hold WNS -4.8 ps
    Repair at fast: setup WNS 223.6 ps, TNS 0.0 ps, hold WNS 12.0 ps
    Extracted at slow: setup WNS 20.6 ps, TNS 0.0 ps, hold WNS 8.0 ps
    Extracted at fast: setup WNS 204.3 ps, TNS 0.0 ps, hold WNS 4.5 ps

Global routing ended with no overflow, and detailed routing and the timing
ECO's route of the whole die with no violation. The timing ECO added 123
buffers for slew and 920 hold buffers. The hold ECO, timed with the test
pins held as sign-off holds them, found one path under 8 ps in ``func`` and
swapped two cells to RVT::

    Round 1: 1 paths under 8 ps, 2 cells swapped
    Swapped at fast: setup WNS 204.3 ps, TNS 0.0 ps, hold WNS 8.2 ps
    Swapped at fast: setup WNS 1722.9 ps, TNS 0.0 ps, hold WNS 10.4 ps   (shift)

Run top-signoff-13::

    PASS  slack        39 of 39 items passed, 99 s
    PASS  mutants      2 of 2 items passed, 881 s
    PASS  drc          3 of 3 items passed, 1153 s
    OPEN  ir           0 of 2 items passed, 506 s
            fail drop/VDD: 3.2513 % (at most 2), 22.8 mV at u_tile_3 (181.456, 90.99) [open: tool: ...]
            fail drop/VSS: 3.8677 % (at most 2), 27.1 mV at u_tile_3 (181.648, 90.991) [open: tool: ...]
    SIGNOFF OPEN edp_slice (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, record

The IR row is the ``tool:`` row of ``signoff/pending``. Tried again with
the new tile, the check still draws each tile's current at the middle of its
supply pins, at u_tile_3's centre row. Run top-signoff-14 fails on it alone,
as the release bars allow nothing open. The project's flat drop check, which
draws the tile's current along its pins by the tile's own power map, passes::

    Rail     Tile (mV)     Top (mV)    Flat (mV)     Flat    Limit
    VDD           3.11         9.94        13.05   1.864%     3.0%
    VSS           3.45        13.10        16.55   2.364%     3.0%

Run flat-timing-11 passes in both modes at both corners::

    PASS func_slow setup WNS 21.4 ps, TNS 0.0 ps, 0 violating endpoints
    PASS func_fast hold WNS 8.2 ps, TNS 0.0 ps, 0 violating endpoints
    PASS shift_fast hold WNS 8.2 ps, TNS 0.0 ps, 0 violating endpoints
    PASS func_slow skew 46.9 ps, 400.6 ps at u_spine/u_rows/first_data[402]$_DFF_P_/CLK to 447.5 ps ... (limit 100 ps)
    PASS func_slow taps_clk 0.1 ps over u_tile_0 to u_tile_3, arrivals 258.6, 258.8, 258.7, 258.7 ps (limit 20 ps)
    FLAT PASS

The top's scan flush passed on all nine chains (``SCAN PASS``, 119 s with
Verilator), the four-state reset check passed, and the targets check gave
6.80% SLVT by area and 5,232 hold buffers, 6.33% of the cell area.

==================================  ===============  ===============
Figure                              top-route-22     top-route-23
==================================  ===============  ===============
Tile                                tile-route-5     tile-route-7
Setup at SS, sign-off               +24.3 ps         +21.1 ps
Hold at FF, sign-off                +3.2 ps          +8.2 ps
Flat hold at FF, func               +3.7 ps          +8.2 ps
Flat hold at FF, shift              -2.7 ps          +8.2 ps
Flat static drop, VDD and VSS       2.99%, 3.37%     1.86%, 2.36%
Top static drop, flat check         1.60%, 2.10%     1.42%, 1.87%
Sign-off IR check (``tool:``)       3.27%, 3.81%     3.25%, 3.87%
Skew over every flop, clk           69.1 ps          46.9 ps
Insertion, clk pin to any flop      474.6 ps         447.5 ps
Power, workload                     117.2 mW         115.7 mW
Hold buffers                        5.56%, 4,609     6.33%, 5,232
Mutants, all and control            96.7%, 80%       96.7%, 90%
==================================  ===============  ===============

Two survivors of the mutant run showed behaviour that the specification
states, a tile 2 whose expert blocks never marked a block of SRAM A, or
loaded one register on idle cycles instead of on writes. Cases a to e never
drain a tile from SRAM A, so case f of run ``dropped_runs`` now does (commits
eb55a92 and e9d75d1, ``doc/verification.rst``), and both mutants fail it
(982.0 beats per 1,000 cycles). Run top-signoff-15, started beside the
tile's own sign-off run, read the tile's folder while that run had emptied
it. Its levels check failed, and its power and IR checks counted the spine
alone (23.1 mW), so the IR check passed. It judged nothing and is kept only
as a warning: the top's run must not share the machine with a tile run that
writes the tile's sign-off folder. Run top-signoff-16, alone on that folder,
is the verdict on the bench of commit e9d75d1::

    OPEN  ir           0 of 2 items passed, 550 s
            fail drop/VDD: 3.2513 % (at most 2), 22.8 mV at u_tile_3 (181.456, 90.99) [open: tool: ...]
    PASS  mutants      2 of 2 items passed
    SIGNOFF OPEN edp_slice (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, record

Its mutant run catches 96.7% of all mutants and 90% of the control ones,
and leaves the run fetch's ``full_a`` and the status crossings' ``flag_seen``,
which the README's known weaknesses argue.

Run views-3 is ``make views`` on this build, and ``scripts/load_views.sh``
loaded the views as an integrator would. Every mode and corner timed from
the views came within 0.04 ps of sign-off, and the LEF and GDS pins and
outlines matched the databases::

    load_views: PASS edp_slice func fast hold: worst slack 8.2 ps, sign-off 8.2 ps, difference -0.01 ps
    LOAD VIEWS PASS

Unchecked
---------

The top's timing ECO still routes the whole die again after its repair,
which cost 53 ps of setup on the flow's estimate here (+74.8 ps before it,
+21.7 ps after). The tile's flat drop rests on the STA's default activity,
not on a workload.
