=====================================================================
Run r20: release candidate with the ECO route that fixes clock wires
=====================================================================

Run r20 is ``make signoff FLOW_THREADS=8 ECO_THREADS=8`` in a fresh clone of commit ``9fa3033`` with an empty build folder, whose ``eco/eco_route.tcl`` was replaced, before the ECO stages began, by the one that the next commit brings.
That route marks every clock wire as fixed metal for the router: each clock net's wire gets a first path of one point, of type ``FIXED``, which draws no shape, so that the router reads the whole net as fixed and writes nothing back to it; after the route every clock net takes its base wire again from the start database, and the seven leaves that new flops joined take their taps' wires.
It started at 14:43.

Base revision
=============

The base stages are those of ``12e939a`` (run r19), and their results equal r19's: ``signoff run signoff/msp.toml -j 8``: SIGNOFF PASS, 30 passed; every own check of the base passed, the macro clock check with 13 of 13 (-1.0 to -27.7 ps from the register mean at SS and FF).
``clk`` skew 38.5 ps at SS and 35.9 ps at FF, mean register arrival 269.5 ps at SS and 154.0 ps at FF; ``pclk`` 101.9 and 57.0 ps.
The base's views equal the committed ones (from r18).

ECO route
=========

The patch stage gave the same patch as in r19 (155 cells added, 13 removed, 0 of 44,994 instances moved against the limit of 899, 287 nets with changed pins).
The route stage's own lines::

    eco_route: 7 clock leaves back on their base wires, 10 taps; guides of 870 clock nets removed, rule of 26 lifted
    eco_route: wires of 870 clock nets set FIXED for the router
    eco_route: wires of 44531 signal nets taken out, every clock net keeps its wire
    eco_route: try 1, 44822 nets to route
    [INFO DRT-0199]   Number of violations = 20755.
    [INFO DRT-0199]   Number of violations = 2668.
    [INFO DRT-0199]   Number of violations = 1682.
    [INFO DRT-0199]   Number of violations = 105.
    [INFO DRT-0199]   Number of violations = 0.
    eco_route: 44822 nets routed with the taps, 0 base nets taken out on DRT-1231 or at standing markers (), 2020 s
    eco_route: 0 markers (0 more between taps and their leaves), 0 on the tapped leaves after the merge, 0 antenna violations

``scripts/check_clock_wires.tcl`` on the finished ECO database against the base: 870 passed, 0 failed; each of the seven joined leaves keeps all its base shapes and gains its taps' wires, for example::

    PASS  clknet_leaf_286_clk          extended for u_apb.u_cfg_cdc.cfg_q\[34\]$_DFFE_PP_/CLK, u_apb.u_cfg_cdc.cfg_q\[36\]$_DFFE_PP_/CLK: all 83 base shapes kept, 39 added
    PASS  clknet_4_4_0_pclk            extended for u_apb.watermark_q\[0\]$_SDFFE_PP0P_/CLK, u_apb.watermark_q\[1\]$_SDFFE_PP0P_/CLK, u_apb.watermark_q\[2\]$_SDFFE_PP0P_/CLK: all 92 base shapes kept, 24 added

The flow's own figures after the ECO's extraction (``eco.rpt``): setup +48.8 ps at SS, hold +25.6 ps at SS and +6.8 ps at FF.
The ECO's Liberty views differ from r18's, so they were copied into ``views/msp_eco`` (``make handoff-views``); its LEF and pin order are unchanged.
