Sign-off of the second routed slice
===================================

Run top-signoff-2 is the sign-off command's full run on the top of run
top-route-6 (``signoff run signoff/edp_slice.toml --record -j 10``, 28
minutes), on commit a56479e with the open items of run top-signoff-1 still
listed. The top was made from the detailed route without the ECO stage,
which failed. The tile's views and GDS are those of run tile-signoff-5.
The project's checks ran beside it on the same databases.

Verdict
-------

The command ended in SIGNOFF FAIL with 18 checks passed. Report line::

  SIGNOFF FAIL edp_slice (not signed off): 18 passed; failed: placement, grid, lvs, corners, parasitics, levels, faults, record; open: routing, ir, drc, slack, electrical; not applicable: frozen, antenna, rebuilt

Placement, grid, corners, parasitics, levels, faults and record failed only
because their open items from run top-signoff-1 no longer fail, and the
command asks for such rows to be removed. They are removed from
``signoff/pending``. The open supply pins of the clock cells are joined
now, so the IR analysis ran for the first time.

Misses
------

The real misses are these.

* LVS traced 10 shorts, all at the router's markers beside the piled
  ``act_rsp_data`` pins, such as VDD to net9793 and act_rsp_data[76] to
  net592. This is the one miss not listed before the run.
* Routing reads the router's 30 markers of run top-route-6.
* DRC found 10 markers on M4 at the same spot, and 12 of M6.W.3 at the
  die's centre. The H-tree net clk_balance8569 is drawn at twice the M6
  minimum width there, and the rule forbids an even multiple. The deck ran
  on 175 of the die's 874 windows.
* Slack misses setup by 9.0 ps at SS on 3 endpoints from the
  ``act_rsp_data`` ports to the spine's row registers, and hold by 0.9 ps
  at FF on one endpoint from ``act_rsp_valid``.
* Electrical finds 18 pins over the 0.32 ns slew at SS, 5 at TT and 2 at
  FF, worst 0.439 ns at hold11051/A.
* IR drop at the top is 3.95% of VDD and 3.65% of VSS against 2%, worst at
  the tiles' supply pins, with ideal supplies at 28 points a rail.

The command's own extraction gives hold at FF of -0.9 ps, against -14.4 ps
in the flow's extraction after fill. The recorded figures are in
``runs/signoff.csv``.

Project checks
--------------

==================  =======  ==============================================
Check               Result   Figure
==================  =======  ==============================================
floorplan_top       pass     every floorplan rule of the top
scan_shift_top      pass     9 of 9 chains flush, two-state
cells_top           pass     SLVT 6.81% by area, hold buffers 6.90%
flat_ir_top         FAIL     VDD 3.18% (tile 0.46%, top 2.71%), VSS 2.66%
flat_timing         FAIL     setup -11.8 ps, hold -7.7 ps, at input ports
reset_xcheck        pass     no control output unknown after reset
==================  =======  ==============================================

The flat IR check now draws the power that STA finds (210.6 mW), which
confirms that the shortfall read on the global route of run top-route-3
came from the clock cells' open supply pins. Each planted fault of
``scripts/check_targets.sh`` failed as it must. Flat timing is in run
flat-timing-2.

Open
----

* The top's file list in ``make images`` rebuilds the ECO stage, which
  fails, so the top's picture was drawn by hand with the command of the
  build file.
* The tile's final stage was rebuilt during this run, after the change to
  the final stage script. Its LEF and Liberty views came out identical by
  hash, and its GDS was not rewritten.
