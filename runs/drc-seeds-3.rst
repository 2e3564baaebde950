Other DRC draws on the slice of run top-route-21
================================================

The sign-off command's DRC check runs the kit's deck on a fifth of each
level's windows, and ``--seed`` draws other windows. Run drc-seeds-3 ran
the check alone on the slice of run top-route-21 (``signoff run
signoff/edp_slice.toml --only drc --seed N -j 3``, each draw with its own
``--out``), two at a time beside the slice's recording and release runs.

=====  =======================  ===============================  ========
Seed   Verdict                  Markers in rules not judged      Time
=====  =======================  ===============================  ========
21     pass                     115,695 in 20 rules              7,644 s
22     pass                     115,191 in 20 rules              7,668 s
23     not finished             none                             none
24     not finished             none                             none
=====  =======================  ===============================  ========

Each draw reads 175 of the slice's 874 windows, the tiles' layouts merged
in. The markers lie in the rules that stock blocks of the kit break too,
which the check counts and does not judge. The command does not say which
windows a draw read, so the share of the die that the draws covered
together is not known. The recording run's own draw (run top-signoff-11)
also passed.

The draws took over two hours each at 3 jobs beside three other runs,
against 67 minutes for the recording run's draw at 8 jobs.

What was not run
----------------

The seeds 23 and 24 were started after the first pair and had not finished
when this record was written, so they give no verdict yet. The tile's four
other draws are in run drc-seeds-2.
