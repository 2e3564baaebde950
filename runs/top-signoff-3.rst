Sign-off of the third routed slice
==================================

Run top-signoff-3 is the sign-off command's full run on the top of run
top-route-9 (``signoff run signoff/edp_slice.toml --record -j 10``, 28
minutes), on commit b463c16 with the open items of run top-signoff-2 still
listed. The top was made from the clean detailed route without the ECO
stage, whose routing failed. The power sources are the 16 um feed pads.
The project's checks ran beside it on the same databases.

Verdict
-------

The command ended in SIGNOFF FAIL with 24 checks passed. Report line::

  SIGNOFF FAIL edp_slice (not signed off): 24 passed; failed: routing, drc, lvs; open: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, record

Routing, DRC and LVS failed only because their open items of run
top-signoff-2 no longer fail, and the command asks for such rows to be
removed. The router's checker found no marker, LVS traced no short and no
open, and the deck found nothing that stock blocks do not break too, in 175
of the die's 874 windows. The rows are removed from ``signoff/pending``.

Misses
------

* Slack misses setup by 17.5 ps at SS on 2 endpoints from the ``key_data``
  ports to the spine's intake registers, and hold by 2.8 ps at FF on 3
  endpoints from ``ring_in_data`` to the ring node. The flow's own
  extraction found the same two setup endpoints, now that it reads the SDC
  after the parasitics.
* Electrical finds 24 pins over the 0.32 ns slew at SS, 8 at TT and 26 at
  FF, worst 0.530 ns at hold14497/A, all at hold buffers' inputs.
* IR drop at the top is 3.05% of VDD and 3.60% of VSS against 2%, at the
  tiles. The command draws each tile's 21.9 mW at the middle of its supply
  pins. In ``ir/VSS.current.csv``, 27.5 of the 31 mA of tile 3 enter the
  grid through the M5 to M6 vias within 10 um of the tile's centre row,
  and the largest currents flow along the M5 pins from that row to the
  nearest M6 straps. The tile draws its current along the whole of its
  pins, as its own run shows, so this item stands as a ``tool:`` row. The
  project's flat check stands in.

The slack and electrical misses are those that the ECO stage repaired in
run top-route-9 before its routing failed. The recorded figures are in
``runs/signoff.csv``.

Project checks
--------------

==================  =======  ==============================================
Check               Result   Figure
==================  =======  ==============================================
floorplan_top       pass     every floorplan rule of the top
scan_shift_top      pass     9 of 9 chains flush, two-state
cells_top           pass     SLVT 6.85% by area, hold buffers 6.52%
flat_ir_top         pass     VDD 1.99% (tile 0.46%, top 1.53%), VSS 2.50%
                             (tile 0.53%, top 1.97%)
flat_timing         FAIL     setup -21.6 ps, hold -5.5 ps, at input ports
reset_xcheck        pass     no control output unknown after reset
==================  =======  ==============================================

Each planted fault of ``scripts/check_targets.sh`` failed as it must. Flat
timing is in run flat-timing-3.

==============================  ==================  ==================
Figure                          top-signoff-2       top-signoff-3
==============================  ==================  ==================
Checks passed                   18                  24
Router markers                  30                  0
LVS shorts                      10                  0
DRC markers judged              22                  0
Setup at SS                     -9.0 ps (3)         -17.5 ps (2)
Hold at FF                      -0.9 ps (1)         -2.8 ps (3)
Slew pins over, SS              18                  24
IR drop, VDD and VSS            3.95%, 3.65%        3.05%, 3.60%
Flat IR drop, VDD and VSS       3.18%, 2.66%        1.99%, 2.50%
==============================  ==================  ==================

Open
----

* The slack and electrical misses stand until the ECO stage routes its
  repair.
* The top's picture was drawn by hand with the command of the build file,
  since ``make images`` rebuilds the ECO stage.
