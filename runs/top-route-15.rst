ECO with a hold margin of 16 ps
===============================

Run top-route-15 ran the ECO stage of commit 3093a4c on the detailed route
of run top-route-11, with its hold repair raised from 12 ps to 16 ps. The
margin came from runs top-route-14 and top-signoff-7, where an input-port
path repaired to 12 ps read 10.4 ps less at sign-off and a path between
registers 6.3 ps less.

The stage stopped in the hold repair. Between 12 and 16 ps lie far more
endpoints than below 12 ps, and the repair reached its limit of buffers
before it met the margin. Report lines::

  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 2027 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.

Over 2,027 buffers would also have taken the top's hold buffers past about
8.5% of its cell area, against the 8% target. The margin went back to
12 ps, and the cause of the loss was fixed instead (run top-route-16). No
database was written, and nothing after the stage ran.
