First sign-off run of the tile
==============================

The sign-off command ran in full on the routed tile of run tile-route-1
(``signoff run signoff/edp_tile.toml``, 14 cores, 10 minutes). Every check
of the design itself passed. The verdict was FAIL for three reasons of
bookkeeping and configuration, not of the layout.

- Each check that now passed still had its row in ``signoff/pending``, and
  the command fails a row under which nothing fails.
- The crossings check found 17 crossings with no entry, the toggle and the
  held word of the status crossing into ``ring_clk``.
- The structure check found ``test_mode`` unread. The tile takes its resets
  already synchronised from the spine, so it has no use for the port.

The fix lists the two crossings (a synchroniser and a qualified word), allows
the unread ``test_mode`` with its reason, removes the tile's rows from
``signoff/pending``, and runs again with ``--record``.

==========================  ===========  =========================
Figure                      Limit        Run 1
==========================  ===========  =========================
Setup slack, SS             0 or more    +1.5 ps
Hold slack, FF              0 or more    +2.3 ps
Setup slack in shift, SS    0 or more    +3,741.5 ps
Clock skew                  none set     78.4 ps
Clock arrival at SS         none set     219.8 ps
Port skew                   ASAP7 rule   19.7 ps
Static IR drop              1%           0.57% (4.0 mV)
Power, workload             none set     21.9 mW (18.5 mW SRAMs)
DRC violations              0            0 (11,702 stock markers)
Router violations           0            0
Logic cells                 66,000       19,952
Mutants caught              85%, 70%     96.7%, 95%
Line and branch coverage    90%          100%, 100%
==========================  ===========  =========================

The power figure counts each SRAM at the specification's 3 mW on top of its
Liberty view, and every path that touches an SRAM is an estimate, because
the SRAM has a typical timing view only. The drc check ran the flow's deck
on 36 of the die's 171 windows.



The second run (tile-signoff-2), on the same layout with the two crossings
listed, ``test_mode`` allowed and the tile's open items removed, passed every
check: ``SIGNOFF PASS edp_tile: 27 passed; not applicable: frozen, antenna,
rebuilt, levels, goals, faults, record``. Its figures are recorded in
``runs/signoff.csv``.
