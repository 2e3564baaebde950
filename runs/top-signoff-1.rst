First sign-off run of the top
=============================

Run top-signoff-1 ran ``signoff run signoff/edp_slice.toml -j 10`` on the
top's first routed database. Its final stage read the detailed route of run
top-route-1 directly, without the ECO stage, which had not run. The run was
still running after 42 minutes, when drc, grid, levels, faults and record
had not reported, so it has no verdict. The items below are those that
reported.

Before it, detailed routing went from 12,979 violations after its first
pass to 3 after its last, in 66 minutes. The final stage measured +24.6 ps
setup at SS and -12.2 ps hold at FF with the flow's extraction.

Results
-------

===========  ======  ==================================================
Check        Result  Figure or cause
===========  ======  ==================================================
lock         pass
size         pass
design       pass
bench        pass    14 of 14
coverage     pass
mutants      pass    survivors in tile_run_fetch and tile_memory_port
structure    pass    but for a stale open item
crossings    pass    but for a stale open item, 8 of 8 scheme items
equiv        pass    but for a stale open item
rtl          pass    but for a stale open item
gatesim      pass    but for a stale open item, 20 of 20
macros       pass    but for a stale open item
lvs          pass    but for a stale open item, metal traced to pins
power        pass    but for a stale open item, each tile at 21.86 mW
antenna      none    the kit has no antenna rules
placement    fail    180 supply pins of clock cells on no net
routing      fail    3 rect-only markers on M6 at the clk pin
parasitics   fail    34 pins over 0.32 ns slew at SS
electrical   fail    26 to 37 pins over 0.32 ns slew at each corner
slack        fail    hold -12.2 ps at FF (106 endpoints), removal
                     -47.8 ps in shift from rst_n
corners      fail    the same misses at TT and FF
ir           error   the open supply pins stopped the current count
clocks       pass    but for a stale open item: ports near the mean
sdc          pass    21 of 21
constrained  pass    19 of 19
exceptions   pass    3 of 3
===========  ======  ==================================================

"Stale open item" means that the check passed while ``signoff/pending``
still listed it as not run, which the command counts as a failure. Those
rows are now gone from the list.

Causes and fixes
----------------

* Open supply pins. The trunk, H-tree and split gate cells are made by
  script, and ``global_connect`` skips them once they are dont-touch. The
  H-tree and clock tree stages now connect them as they are made, and the
  final stage joins any open supply pin. Not yet rebuilt.
* Rect-only markers. The clk port net carries the double-width rule, and its
  wide wire meets the single-width M6 pin in a shape that is not a
  rectangle. The ECO stage takes the rule off that net and routes it again.
* Trunk layers. With clock nets allowed on M4 to M7, the router took the
  trunk and the H-tree on M4 and M5, not M6 and M7 as the plan asks, and the
  clk port net runs on M4 along the south edge. This is a miss of the plan
  that the next route must mend.
* Hold at FF and the slew misses are for the ECO stage. The removal miss of
  ``rst_n`` in shift is a constraint question for the next run: the port is
  asynchronous, and the shift SDC times it against the synchroniser.

Project checks on the same database
-----------------------------------

===========================  =================  ===========  ======
Check                        Measured           Limit        Result
===========================  =================  ===========  ======
Floorplan, top               channel 8.31 um    10 um        pass
SLVT share, top              6.52% by area      35%          pass
Hold-buffer area, top        12.48%             under 8%     miss
Flat static IR drop, VDD     6.65%              3%           miss
Flat static IR drop, VSS     6.28%              3%           miss
Scan flush, nine top chains  all flush          every chain  pass
Flat timing                  see flat-timing-1  every class  miss
===========================  =================  ===========  ======

The scan flush ran in Verilator, which keeps no unknown values. The flat
IR drop uses the tile's STA power at default activity, 39.6 mW a tile
against 21.9 mW on the workload.
