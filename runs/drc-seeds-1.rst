Other DRC draws on the tile
===========================

The sign-off command's DRC check runs the kit's deck on 36 of the tile's
171 windows, a fifth of the die, and ``--seed`` draws other windows. Run
drc-seeds-1 ran the check alone (``signoff run signoff/edp_tile.toml --only
drc --seed N -j 3``) four more times on the tile of run tile-route-3, with
the seeds 11 to 14, two at a time.

=====  ==========  ==============================  ========
Seed   Verdict     Markers in rules not judged     Time
=====  ==========  ==============================  ========
11     pass        10,756 in 12 rules              397 s
12     pass        10,701 in 13 rules              423 s
13     pass        11,046 in 13 rules              410 s
14     pass        11,419 in 12 rules              420 s
=====  ==========  ==============================  ========

Each draw found no violation of a judged rule. The markers lie in the rules
that stock blocks of the kit break too, which the check counts and does not
judge. If the draws are independent, five draws of 36 windows read about
69% of the 171 windows, counting the whole run's own draw. The command does
not say which windows a draw read.

The slice's DRC was not drawn again. Each slice draw takes about 23 minutes,
and the release build that these draws are for has not been made yet.
