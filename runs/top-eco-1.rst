ECO routing without the neighbour sweep
=======================================

Run top-eco-1 is a trial in a scratch session of the ECO stage on the
route of run top-route-9 (8 threads, 44 minutes), with the stage as in
commit b463c16 less its sweep of the changed cells' neighbours. It asks
whether the sweep caused the 1,116 stuck violations of run top-route-9.
Nothing of it is in the build.

The repair was the same, and only the 28 nets of the 27 changed cells lost
their wires. The first detailed route stopped with DRT-1231 at the same
scan enable pin of ``u_spine/u_kept/u_fifo/g_entry[14].entry[18]``, and the
retry cleared 51 nets of that flop and its neighbours. The route then stuck
at 159 violations from the fourth pass to the twentieth, with each late
pass done in seconds. Report lines::

  Unrouted 28 nets of 27 new, resized or moved cells
  Unrouted 51 nets, attempt 2
  [INFO DRT-0199]   Number of violations = 1024.
  [INFO DRT-0199]   Number of violations = 196.
  [INFO DRT-0199]   Number of violations = 159.

Most are shorts between the new buffers' nets, such as net14842, and old
nets beside them, and the router does not move the old wires. The sweep
made the count larger but did not cause the stall.

==============================  ==================  ==================
Figure                          top-route-9 ECO     top-eco-1
==============================  ==================  ==================
Nets routed again               1,200 and 49        28 and 51
Violations after 20 passes      1,116               159
==============================  ==================  ==================

Open
----

* Routing a repair among standing wires does not converge here. The next
  trial is to take every signal wire off and route again from the saved
  guides, which the route stage did cleanly in 47 minutes, or to close
  setup and hold by flavour swaps alone (run top-vt-1).
