The kept queue's select tree with 30 ps of setup margin at global route
=======================================================================

Run top-route-19 started again from the clock tree database of run
top-route-18, in the same build folder on the tile of run tile-route-3, with
the global route stage's setup margin raised from 5 to 30 ps. It was judged
at global route and stopped in detailed routing.

Cause
-----

In run top-route-18 the read pointer of the spine's kept queue reached the
queue's ``out_data`` register through a select tree of placement buffers,
a ``BUFx5`` driving 60 mux inputs (46 fF, 104 ps slew) behind a
``BUFx16f`` driving 77. The path passed at global route by 0.9 ps, lost
20.6 ps to the detailed routes and 20.7 ps more to a slew buffer that the
ECO put on the tree, and missed by 40.4 ps. The path's clocks are balanced
(460.1 ps at the read pointer and 464.8 ps at ``out_data``, late, at SS),
but they part at the spine's tree root, so the 5% derates on the unshared
part of the tree cost the path about 30 ps besides the 27 ps of
uncertainty.

Result
------

The repair swapped one cell to a faster threshold voltage, reached
+34.1 ps, and stopped, since that met its 30 ps margin. Legalising the
675 hold buffers and routing the changed nets again took the path to
+17.9 ps, with the tree's ``BUFx3`` and ``BUFx2`` still driving 42 and 30
mux inputs at 104 and 98 ps of slew::

    Repair at global routing at slow: setup WNS 17.9 ps, TNS 0.0 ps, hold WNS 20.3 ps

======================  ===============  ===============
Global route            top-route-18     top-route-19
======================  ===============  ===============
Setup margin            5 ps             30 ps
Before the repair       -9.1 ps          -9.1 ps
After the repair        +0.9 ps          +17.9 ps
======================  ===============  ===============

Since the route stage had lost 20.6 ps on this path before, +17.9 ps would
not have held, and the run was stopped. Run top-route-20 takes a margin of
60 ps.

What was not checked
--------------------

The run was not routed in detail, so it has no extracted timing.
