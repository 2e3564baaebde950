The kept queue's select tree with 60 ps of setup margin at global route
=======================================================================

Run top-route-20 started again from the clock tree database of run
top-route-18, on the tile of run tile-route-3, with the global route
stage's setup margin raised to 60 ps and the hold repair told to keep it
(commit b44dc17). It ran the stages from global route to GDS with 8 threads.

Cause and fix
-------------

In run top-route-18 the read pointer of the spine's kept queue reached the
queue's ``out_data`` register through a select tree of placement buffers.
The path passed at global route by 0.9 ps, lost 20.6 ps to the detailed
routes and 20.7 ps more to a slew buffer of the ECO, and missed by 40.4 ps.
With 30 ps to spare the repair stopped after one threshold swap, and the
path lost most of its gain again when the changed nets were routed (run
top-route-19).

With 60 ps to spare, the repair keeps working on the path until the
estimate has room for both losses. The hold repair that follows it takes
the same setup margin, so that no hold buffer spends the room again.

Result
------

======================  ==============  ==============
Stage                   top-route-18    top-route-20
======================  ==============  ==============
Global route, before    -9.1 ps         -9.1 ps
Global route, repaired  +0.9 ps         +50.5 ps
Routed, before the ECO  -19.7 ps        +35.7 ps
ECO, repair's estimate  +8.6 ps         +57.1 ps
Final setup at SS       -40.4 ps        +42.4 ps
Final hold at FF        +3.4 ps         +3.5 ps
======================  ==============  ==============

The setup figures are at SS and the final ones on the flow's extraction.
At global route the repair added 2 buffers and swapped 2 cells to a faster
threshold voltage, and the hold repair added 675 buffers. The ECO added
108 slew buffers and 1,109 hold buffers and split 7 clock leaves, and its
detailed route ended with no violation.

The repair's own log at global route, where its first iteration finds the
kept queue's ``out_data[24]`` 43 ps short of the 60 ps it must keep::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   16.950 | ... | u_spine/u_kept/out_data\[24\]$_DFF_P_/D
    final |       0 |       2 |        2 |      0 |     0 |    +0.0% |   71.858 | ... | u_spine/u_gather/u_write_queue/g_entry\[24\].u_gate/u_icg/ENA
    [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
    [INFO RSZ-0032] Inserted 675 hold buffers.

The stage figures::

    Global routing at slow: setup WNS -9.1 ps, TNS -14.7 ps, hold WNS 0.6 ps
    Repair at global routing at slow: setup WNS 50.5 ps, TNS 0.0 ps, hold WNS 20.3 ps
    Repair at global routing at fast: setup WNS 232.3 ps, TNS 0.0 ps, hold WNS 3.0 ps
    Routed at slow: setup WNS 35.7 ps, TNS 0.0 ps, hold WNS 6.7 ps
    Routed at fast: setup WNS 224.5 ps, TNS 0.0 ps, hold WNS -5.5 ps
    Repair at slow: setup WNS 57.1 ps, TNS 0.0 ps, hold WNS 21.6 ps
    Repair at fast: setup WNS 229.6 ps, TNS 0.0 ps, hold WNS 12.0 ps
    Extracted at slow: setup WNS 42.4 ps, TNS 0.0 ps, hold WNS 20.1 ps
    Extracted at fast: setup WNS 219.8 ps, TNS 0.0 ps, hold WNS 3.5 ps

The cell check on the final database::

    pass SLVT share 6.99% by area, the stricter reading (5.17% by count, 6.99% by area), limit 35%
    pass hold buffers 4851, 353.6 um2, 5.93% of 5959.4 um2 of standard cells, limit under 8%

These lines come from the logs of run release-2, which built the same
commit again from an empty folder on another machine and gave the same
figures at every stage.

What was not checked
--------------------

The sign-off command, flat timing, the scan flush and the views were not
run on this build, whose folder was lost with its machine. Run release-2
repeats it exactly, and those checks are in that run's record.
