Sign-off timing of run top-route-16
===================================

Run top-signoff-8 ran the sign-off command's parasitics, electrical,
slack, corners, exceptions, constrained, clocks and sdc checks on the
final database of run top-route-16 (``--only timing,clocks,electrical``,
6 jobs, 10 minutes). All eight pass. It ends in SIGNOFF PARTIAL, since the
other checks were left out. Report lines::

  PASS  slack        39 of 39 items passed, 109 s
  PASS  clocks       16 of 16 items passed, 614 s
  PASS  electrical   13 of 13 items passed, 108 s
  figures: period_ns=0.8889 setup_slack_ns=0.065374 hold_slack_ns=0.005778

The worst hold path at FF runs from ``act_rsp_data[393]`` to
``u_spine/u_rows/pin_data[393]`` at +5.8 ps. The worst clock pin slew at TT
is 43.4 ps against 60 ps, and the worst data slew 0.294 ns at
``u_spine/u_rows/pin_data[367]`` against 0.32 ns.
