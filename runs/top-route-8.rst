Global routing of the top with the 160 nm clock rule
====================================================

Run top-route-8 repeats the clock tree and global routing stages of run
top-route-7 twice, side by side at 8 threads each, to separate the effects
of the padding and of the 160 nm trunk and H-tree wires. Variant A pads the
port and hold buffers by one site on each side, and variant B has no
padding. Both keep the 160 nm rule.

Cause and result
----------------

Run top-route-6 routed globally without overflow with the double-width
rule and no padding. Both variants overflowed, B more than A, so the
padding does not cause the overflow. With the wide rule as the only
remaining change, the H-tree's 160 nm wires took the M6 and M7 tracks that
the port nets used beside it. Report lines::

  A  M5              636825        241702           37.95%             0 /  1 / 30
  A  M6             1165573         99766            8.56%             1 /  0 / 23
  B  M5              636825        237296           37.26%             0 /  2 / 85
  B  M6             1165573         98776            8.47%             1 /  0 / 16
  B  M7             2127426        240120           11.29%             0 /  2 / 35
  B  Global routing at slow: setup WNS -73.4 ps, TNS -105.8 ps, hold WNS -2.1 ps

The M6 overflow lies in two gcell rows, near y 290 and 345 um, where the
port nets cross the spine's edges. The wires went to three times the
minimum width (96 nm), which the deck allows, for run top-route-9. The LEF
lists 160 nm as the next legal wide width, but neither the router's checker
nor the deck flags 96 nm.

===============================  ===========  ==========  ==========
Figure                           top-route-6  A           B
===============================  ===========  ==========  ==========
Clock rule width                 64 nm        160 nm      160 nm
Padding of port buffers          none         1 site      none
Global-route overflow            0            53          136
===============================  ===========  ==========  ==========

Open
----

* Variant A was stopped during its repair once the overflow was known, and
  variant B ran in a scratch folder. Neither wrote a database that later
  runs use.
