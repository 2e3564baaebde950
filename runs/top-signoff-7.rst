Sign-off of the top of run top-route-14
=======================================

Run top-signoff-7 is the sign-off command's full run (version 1.6d, 8
jobs, 40 minutes) on the top of run top-route-14, commit d966a2a. It ended
in SIGNOFF OPEN with 29 checks passing and none failing. The only open
check is IR drop, which stands as a ``tool:`` row in the pending list.
Report lines::

  PASS  electrical   13 of 13 items passed
  PASS  slack        39 of 39 items passed
  PASS  clocks       16 of 16 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  OPEN  ir           0 of 2 items passed
  SIGNOFF OPEN edp_slice (not signed off): 29 passed; open: ir
  figures: setup_slack_ns=0.061142 hold_slack_ns=0.001624 wire_length_um=4.7911e+05 power_mw=110.84

The worst data slew is 0.294 ns at SS, against 0.32 ns, on an input of the
spine's row store. The worst clock slew is 57.8 ps at TT on a register of
the row store's ``first_clk`` tree, against 60 ps. That leaf read under
55 ps on the route stage's wires, so the ECO stage did not split it. The
hold margin of 1.6 ps at FF is on the input-port path that flat timing
reads at -1.6 ps (run flat-timing-5).

==========================  ==================  ==================  ==================
Figure                      top-signoff-4       top-signoff-6       top-signoff-7
==========================  ==================  ==================  ==================
Setup slack, worst          +58.6 ps            +52.3 ps            +61.1 ps
Hold slack, worst           +3.8 ps             -2.4 ps             +1.6 ps
Data slew misses at SS      44                  0                   0
Clock slew misses at TT     9                   0                   0
IR drop, VDD and VSS        3.05% and 3.59%     3.05% and 3.59%     3.05% and 3.59%
Checks passing              26                  26                  29
Verdict                     FAIL                FAIL                OPEN
==========================  ==================  ==================  ==================

The project's checks on the same database passed except flat timing: the
floorplan, scan flush through 9 of 9 chains, the cell mix (SLVT 6.85% of
area, hold buffers 6.25%), the flat IR check (1.99% VDD and 2.48% VSS, top
share 1.53% and 1.96%) and the reset check. The IR row was not retried
with another version, since 1.6d is the installed one.
