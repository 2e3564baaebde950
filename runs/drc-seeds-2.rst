Other DRC draws on the release candidate
========================================

The sign-off command's DRC check runs the kit's deck on a fifth of each
level's windows, and ``--seed`` draws other windows. Run drc-seeds-2 ran
the check alone (``signoff run signoff/edp_tile.toml --only drc --seed N
-j 3``, each draw with its own ``--out``) four more times on the tile of
run candidate-1, with the seeds 21 to 24, two at a time beside the top's
detailed routing.

=====  ==========  ==============================  ========
Seed   Verdict     Markers in rules not judged     Time
=====  ==========  ==============================  ========
21     pass        11,344 in 13 rules              988 s
22     pass        11,604 in 13 rules              991 s
23     pass        10,704 in 12 rules              838 s
24     pass        10,461 in 13 rules              864 s
=====  ==========  ==============================  ========

Each draw reads 36 of the tile's 171 windows. The markers
lie in the rules that stock blocks of the kit break too, which the check
counts and does not judge. The command does not say which windows a draw
read, so the share of each die that the five draws of a level covered
together is not known. If the draws are independent, five draws of a fifth
read about two thirds of the windows.

The tile of this build gives the figures of run tile-route-3, on which run
drc-seeds-1 drew the seeds 11 to 14, each with no violation of a judged
rule.

The same four seeds on the top (2 jobs each, beside the top's recording
sign-off run) had read about 47 of the top's 175 windows each after
35 minutes, when they were stopped, so the top has no other draw yet.
They gave no verdict and count for nothing.
