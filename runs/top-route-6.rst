Routing of the top to GDS, fifth pass
=====================================

Run top-route-6 rebuilds the top from the power grid stage on commit
e42de77 (8 threads), with the pins spread evenly over each edge again, and
takes it to a final database, GDS and netlist. It is the first top of the
second pass that reaches GDS.

Clock tree and global route
---------------------------

Both stages repeat run top-route-3 exactly, as they must with the same
inputs and thread count. Report lines::

  Scan order by leaf: hops across leaves 7086 to 1227, hop wire 17592 to 24408 um
  Tap arrivals at slow: 292.7 292.7 292.4 292.4 ps
  Total          6147773       1074870           17.48%             0 /  0 /  0
  Repair at global routing at fast: setup WNS 184.9 ps, TNS 0.0 ps, hold WNS 3.2 ps

Detailed routing
----------------

The capped route repeats the first 22 passes of run top-route-4 and ends at
the same 30 violations, in 68 minutes on this machine against 142 minutes
before. The stage no longer routes the marked nets again. Report line::

  [INFO DRT-0267] cpu time = 05:29:27, elapsed time = 01:07:42, memory = 22639.48 (MB), peak = 26079.88 (MB)

The marker report names the same nets as in run top-route-4. The markers
beside the piled ``act_rsp_data`` pins lie on bits 76 and 157 and the
buffers behind them, three are the rect-only markers at the clk pin, and
five name VSS.

ECO stage
---------

The ECO stage extracted the routed wires and repaired them with a 2 ps hold
margin. Report lines::

  Routed at slow: setup WNS 9.2 ps, TNS 0.0 ps, hold WNS 5.2 ps
  Routed at fast: setup WNS 190.6 ps, TNS 0.0 ps, hold WNS -14.4 ps
  Routed: 18 slew and 0 load misses
  [INFO RSZ-0032] Inserted 45 hold buffers.
  Repair at fast: setup WNS 190.6 ps, TNS 0.0 ps, hold WNS 2.0 ps
  Repair: 14 slew and 0 load misses
  Unrouted 62 nets of new, resized or moved cells

The repair worked, but its routing failed. After the incremental global
route, the detailed router found guides that miss pins on 5,431 nets, the
spine's clock leaf nets among them. After its first pass it reported a
connectivity break on 3,337 nets and stopped with a segmentation fault, 20
minutes in, without a database. The stage had not run at the top before.
The likely cause is that the incremental global route of a new session
writes guides for every net without the routed wires, but this is not
confirmed.

Final stage
-----------

The final stage then ran by hand on the detailed route, with
``FINAL_INPUT`` naming the route stage's database, as in run top-signoff-1.
Its first attempt stopped when the database refused to join the supply
pins of a dont-touch clock cell. The stage now takes the mark off for the
join and puts it back (commit a56479e). Report lines::

  Joined 192 open supply pins
  Extracted at slow: setup WNS 9.2 ps, TNS 0.0 ps, hold WNS 5.2 ps
  Extracted at fast: setup WNS 190.6 ps, TNS 0.0 ps, hold WNS -14.4 ps

The GDS, with the tile's GDS merged, and the routed netlist were written
with the commands of the build file. Because the ECO stage failed, the
build file's own ``make top`` does not yet reach this database, and the
hold and slew misses above stand unrepaired.

==============================  ==================  ==================
Figure                          top-route-4         top-route-6
==============================  ==================  ==================
Route passes and time           22, 2 h 22 min      22, 1 h 8 min
Violations at the route's end   30                  30
ECO stage                       not run             failed in routing
Final database and GDS          not run             written
Hold FF, flow's extraction      not timed           -14.4 ps
==============================  ==================  ==================

Open
----

* The ECO stage fails in its incremental routing at the top, so ``make
  top`` stops there. The final database of this run was made by hand.
* The 30 route violations, the hold misses at FF and 18 slew misses at SS
  are unrepaired.
