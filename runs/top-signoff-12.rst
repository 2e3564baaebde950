Sign-off of the slice of the new freeze
=======================================

Run top-signoff-12 is ``signoff run signoff/edp_slice.toml --record -j 13``
on the slice of run top-route-22 after its hold ECO, with the tile of run
tile-route-5 (signoff 1.6d). It wrote the slice's rows of
``runs/signoff.csv``. A run stopped after its timing checks on the slice
before the hold ECO read one hold miss, which the ECO mends.

Results
-------

::

    PASS  slack        39 of 39 items passed, 176 s
    PASS  drc          3 of 3 items passed, 1152 s
    OPEN  ir           0 of 2 items passed, 511 s
            fail drop/VDD: 3.2669 % (at most 2), 22.9 mV at u_tile_3 (181.476, 90.99)
            fail drop/VSS: 3.805 % (at most 2), 26.6 mV at u_tile_3 (181.668, 90.991)
    SIGNOFF OPEN edp_slice (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, record

==================================  ===============  ===============
Figure                              top-signoff-11   top-signoff-12
==================================  ===============  ===============
RTL freeze                          36b586c          6c657e6
Setup at SS                         +63.8 ps         +24.3 ps
Hold, worst corner                  +4.2 ps          +3.2 ps
Static drop, VDD and VSS (tool:)    3.12%, 3.63%     3.27%, 3.81%
Power, workload                     111.9 mW         117.2 mW
Cell area                           6,004 um²        6,041 um²
Mutants caught, all and control     96.7%, 90%       96.7%, 80%
Checks passed                       29               29
==================================  ===============  ===============

The IR check still draws each tile's current at the middle of its supply
pins, and reads more with the tile's 23.2 mW. It stays a ``tool:`` row.
The project's flat check, which stands in for it, reads 1.60% of VDD and
2.10% of VSS at the top and 2.99% and 3.37% flat, over the 3% limit at VSS,
and that miss stands in ``signoff/pending`` on its own.

Unchecked
---------

The run was not repeated with ``--release``. The DRC check ran on the
windows it draws, and no other seed was drawn for this slice. The top's scan
flush (``scripts/scan_shift.sh``) did not finish its compile within
15 minutes beside this run and was not run on the new build. The hand-off
views were not rebuilt.
