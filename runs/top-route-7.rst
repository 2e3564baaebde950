Global routing of the top with padded port buffers
==================================================

Run top-route-7 rebuilds the top from the power grid stage (8 threads) with
four changes against run top-route-6. It was stopped by its own global
routing stage, and its figures decided the padding of run top-route-8.

* The trunk and H-tree are routed 160 nm wide at double spacing, since the
  double-width wires broke the deck's M6.W.3 rule (run top-signoff-2).
* The clk pin is drawn 160 nm wide, as wide as the trunk wire, to end the
  rect-only markers where the trunk joins it.
* The port and hold buffers carry three free sites of padding on each side
  in the clock tree and global routing stages.
* The global routing stage estimates the wires before it reads the SDC.

Cause
-----

The 27 router markers of run top-route-6 sit in 8 x 7 um at the spine's
northwest corner. That box holds 629 cells, 498 of them hold buffers and 101
input buffers, at a density near 100% in a spine whose rows are 28% full.
Hold buffers on the north port nets are created near their pins over the
tile, where no rows lie, and legalisation puts each at the nearest free
site, which fills the corner.

The sign-off run read the input paths 18 ps worse than the flow did, on the
same wires. The SDC takes the port budgets' reference register from the
clock arrivals at the time it is read. The flow read it before any wire
estimate, which picked a register whose arrival later read 18 ps early.
Read after the wires, the flow picks the sign-off's register and reads the
same slack (-8.1 ps against -9.0 ps on ``act_rsp_data[38]``).

Result
------

With three sites of padding the buffers spread 80 um down both edges of the
spine, and the port nets that reach them overflowed M6 at the spine's edges
near y 290 and 345 um. Report lines::

  Padded 5791 port and hold buffers
  Hold buffers: 4260, 310.6 um2
  Total          6147823       1139769           18.54%             1 /  2 / 72
  Global routing at slow: setup WNS -24.6 ps, TNS -38.3 ps, hold WNS -13.7 ps
  [ERROR GRT-0116] Global routing finished with congestion.

The first global route ended with an overflow of 72 (55 on M5, 17 on M6).
Repair fixed setup and hold, but the incremental route after legalisation
stopped on the congestion, without a database. The padding of names with
escaped brackets also failed there, since ``get_cells`` does not find them.

==============================  ==================  ==================
Figure                          top-route-6         top-route-7
==============================  ==================  ==================
Padding of port buffers         none                3 sites each side
Global-route overflow           0                   72
Setup WNS at SS, global route   +11.3 ps (early     -24.6 ps (sign-off's
before repair                   reference)          reference)
Stage result                    database            stopped, GRT-0116
==============================  ==================  ==================

Open
----

* The padding went down to one site on each side, set on the database
  instances, for run top-route-8, which also found the 160 nm rule behind
  the overflow.
