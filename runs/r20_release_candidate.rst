=====================================================================
Run r20: release candidate with the ECO route that fixes clock wires
=====================================================================

Run r20 is ``make signoff FLOW_THREADS=8 ECO_THREADS=8`` in a fresh clone of commit ``9fa3033`` with an empty build folder, whose ``eco/eco_route.tcl`` was replaced, before the ECO stages began, by the one of commit ``25a47c5``; the ECO's rule-check stage of ``eb3ffae`` was then added in the same clone and ``make eco-views`` run again from the routed ECO database (section "Rule check beside the clock wires").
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
The ECO's Liberty views differ from r18's, so they were copied into ``views/msp_eco`` (``make handoff-views``, commit ``25a47c5``); its LEF and pin order are unchanged.

ECO sign-off of the route alone
===============================

``signoff run signoff/msp_eco.toml -j 8`` on that ECO block: SIGNOFF FAIL, 29 passed; ``rebuilt`` failed (the clone still held r18's ECO Liberty views) and ``routing`` failed on one marker::

    Corner Spacing/M2: clknet_4_5_0_u_pool3.gated_clk and scan_en_leaf4069 at 132.939 34.623 um

LVS, parasitics and the faults check passed (the clock-wire fault's clean run passed), so the leaves are closed.
The marker lies between a via of the clock wire and the convex corner of the M2 shape of the SE pin of ``u_pool3.wr_slot_q[3]`` (132.943 to 133.961 um at y 34.596 to 34.614 um).
In the base, the wire of ``scan_en_leaf4069`` ran along M2 from 132.597 to 132.957 um over that corner, so the corner was not there; its new route reaches the pin elsewhere and leaves the corner bare.
The router did not report it because it read the clock wire as fixed metal and the pin is fixed too, and its checker leaves out such a pair; ``drt::check_drc`` in a session where the clock wire is plain routed metal reports it.

The own macro clock check of the ECO revision failed on one macro, as in r19::

    FAIL  u_pool2.u_lo.u_ram  rclk slow    -9.7  rclk fast    +2.4  wclk slow    -9.8  wclk fast    +2.3 ps  (late at fast)

Its clock wires are the base's, where the same pins read -12.3 and -1.0 ps; the macros' arrivals moved by up to 3.4 ps at the extraction of the ECO block, whose signal wires beside the clock wires are new.

Rule check beside the clock wires
=================================

Three repairs were tried on the routed ECO database of r20 in a stage of its own (``eco/eco_clock_drc.tcl``), each after a fresh ``drt::check_drc`` with the clock wires as plain metal.
The fresh check over the whole block took 119 s and 43 GB at eight threads (a second trial beside it was stopped by the kernel for want of memory); checked in nine tiles, the process peaked at 12 GB (trial 2 below, with the router's pin access after it).
It gave 817 markers over the whole block (859 in the tiles), 7 of them naming a clock net and another net; a second check in a box of 6 um around each of the 7 gave only the one above.

1. The base wire of ``scan_en_leaf4069`` put back as fixed metal and the other signal nets repaired by the router in single steps: the new router session stopped with ``[ERROR DRT-1231] Pin u_stamp_forward.held_base_q\[141\]$_DFF_P_/SE does not have access point``; with that net's wire taken out, its first pass counted 940 markers and its first repair pass, four minutes long, left 603. Stopped.
2. ``scan_en_leaf4069`` routed again by the router in single steps: the same DRT-1231, then about 900 markers after the first pass. Stopped.
3. The part of ``scan_en_leaf4069``'s base wire near the marker added to its wire as a patch: the whole base segment (132.597 to 132.957 um) shorted a new wire of ``_00284_`` at 132.682 um, seen by the check in a new session (a check in the same session reads the block as it was first read and did not see the patch); the segment cut to 0.1 um around the marker (132.835 to 132.957 um) left both boxes clean.

The third is the stage of ``eb3ffae``::

    eco_clock_drc: scan_en_leaf4069 takes its base wire's M2 shape 132.835 34.596 132.957 34.614 um as a patch
    eco_clock_drc: 1 markers beside clock wires mended by 1 patches of base metal, 2 boxes checked clean in a new session; done in 209 s

After it, the clock-wire check passed 870 of 870, and the ECO's views were equal to those committed in ``25a47c5``.
