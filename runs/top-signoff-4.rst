Sign-off of the top with the pins over the spine
================================================

Run top-signoff-4 is the sign-off command's full run (version 1.6d, 8
jobs, 18 minutes) on the top of run top-route-11, the first top that
``make top`` built unattended. It ended in SIGNOFF FAIL with 26 checks
passing. Routing, DRC, LVS, placement, grid, corners, crossings and levels
all pass, and setup and hold now meet at every mode and corner. Report
lines::

  OPEN  electrical   7 of 13 items passed
        fail slew/func/SS: 44 pins over; worst u_spine/u_ranker/u_counts/_1921_/A2 0.3573 ns (at most 0.32)
  FAIL  slack        39 of 40 items passed
        fail pending/*: nothing fails under the pending row edp_slice:slack: remove the row
  FAIL  clocks       14 of 16 items passed
        fail slew/func/TT: 66.921 ps (at most 60), u_spine/u_rows/second_entry[13]$_DFF_P_/CLK; 9 of 9372 pins over
  OPEN  ir           0 of 2 items passed
  figures: setup_slack_ns=0.058637 hold_slack_ns=0.003835 wire_length_um=4.7812e+05 power_mw=110.62

The slack failure is the stale pending row, now removed. Two misses are
new. The data slew misses sit on the spine's count logic, not on port nets,
and the flow's own extraction saw one miss before the ECO and none after its
repair, so the ECO's route of the whole die moved them. Nine spine clock
pins see 66.9 ps of slew at TT against 60 ps. Neither was repaired, since a
further ECO round costs a route of the whole die and this run came last.
The IR check still draws the tiles' current at the middle of their supply
pins (a ``tool:`` row, retried with version 1.6d).

==========================  ==================  ==================
Figure                      top-signoff-3       top-signoff-4
==========================  ==================  ==================
Setup slack, worst          -17.5 ps            +58.6 ps
Hold slack, worst           -2.8 ps             +3.8 ps
Data slew misses at SS      24                  44
Clock slew misses           0                   9 at TT
IR drop, VDD and VSS        3.05% and 3.60%     3.05% and 3.59%
Checks passing              24                  26
==========================  ==================  ==================

The project's checks on the same database all passed: the floorplan, scan
flush through 9 of 9 chains, the cell mix (SLVT 6.92% of area, hold buffers
5.42%), the flat IR check (1.99% VDD and 2.48% VSS, top share 1.53% and
1.96%), the reset check and flat timing (run flat-timing-4).
