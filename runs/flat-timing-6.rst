Flat timing with the top's port reference
=========================================

Run flat-timing-6 times both levels flat on the same netlists and
extraction as run flat-timing-5 (the top of run top-route-14), with
``scripts/flat_timing.sh`` of commit 3093a4c, in func at SS and FF only
(3 minutes). It passes.

The cause of the miss in run flat-timing-5 was the port budgets' reference.
The top's constraints take the register nearest the mean clock arrival at
their registers. At the top alone those are the spine's registers, since
the tiles' abstracts hold none. Flat, the tiles' 17,988 registers join the
mean and move it 3.4 ps earlier, so every input-port hold path lost 3.4 ps
against sign-off. A port budget has one reference per clock and corner. It
is now settled as the top's, the mean over the spine's registers, because
that is what sign-off times and what the integration notes give the
neighbours. Flat timing first reads the top alone with the tile's abstract
of the corner, as sign-off does (``scripts/port_reference.tcl``), and then
passes that reference register to the flat session. Report lines::

  clk       func   SS  mean  434.5 ps, reference u_spine/u_rows/pin_data[225]$_DFF_P_/CLK
  clk       func   FF  mean  274.3 ps, reference u_spine/u_merge/g_input[2].u_input/receive_key[17]$_DFF_P_/CLK
  PASS func_slow setup WNS 5.5 ps, TNS 0.0 ps, 0 violating endpoints
  PASS func_fast hold WNS 2.3 ps, TNS 0.0 ps, 0 violating endpoints
  PASS func_slow skew_ring_clk 25.1 ps over 693 registers (limit 100 ps)
  NOTE func_slow insertion_ring_clk 215.4 ps at u_spine/u_ring/capacity[4]$_SDFF_PP0_/CLK

The worst input path, ``act_rsp_data[205]`` to
``u_spine/u_rows/pin_data[205]``, now reads +3.3 ps flat. The run also
judges ``ring_clk`` skew over both levels against 100 ps for the first time,
and reports its insertion from the ``ring_clk`` pin.

==========================  ==================  ==================
Figure                      flat-timing-5       flat-timing-6
==========================  ==================  ==================
Setup at SS, func           +5.5 ps             +5.5 ps
Hold at FF, func            -1.6 ps             +2.3 ps, inside a tile
Hold at FF, input ports     -1.6 ps             +3.3 ps
Skew over both levels       79.5 ps             79.5 ps
``ring_clk`` skew           not judged          25.1 ps
``ring_clk`` insertion      not reported        215.4 ps
==========================  ==================  ==================

The shift sessions were not run here. The flat timing of the release build
runs all four sessions.
