=======================================================================
Run r22: the base with spare cells, and the watermark ECO in metal only
=======================================================================

Run r22 built the base of release 1.2, with the spare cells of the *Spodumene-MSP Spare Cells* document, and re-applied the watermark ECO on it as a metal-only change.
Every stage ran at eight threads (``FLOW_THREADS=8 ECO_THREADS=8``) in the working repository, from the global placement of release 1.1, which the spares leave unchanged.
Trials r22a to r22c decided the clock-tree stage, and trials r22c-eco1 to r22c-eco3 the ECO's route stage, on r22c's finished block.

Placement with spares
=====================

The 571 spares and 57 tie cells (628 cells, 77.5 um\ :sup:`2`) go in after global placement.
Legalization moved cells by 0.2 um on average and 8.2 um at most, the same figures as release 1.1's placement; the placed setup slack read +122.6 ps against +123.1 ps in r21, and hold +19.9 ps in both.
At global route (r22c) no layer overflowed, M2 the fullest at 45.2%.

Clock-tree trials
=================

- r22a: the spare flops as sinks of the tree builder. The ``clk`` tree came a level deeper (path depth 5 to 6, against 4 to 5), the free registers 11.7 ps later at SS (283.1 against 271.4 ps), and the stage stopped, since no feed put the resolve engine's branch within 15 ps of them (-17.1 ps from the port's net, +40.1 ps from the root buffer's).
- r22b: the spare flops off the tree while it is built, each hung after it on the leaf of its nearest register of the same ungated tree, with the builder's dummy loads (646). Free registers at 271.5 ps at SS; every macro inside R9's window at the end of the stage; ``clk`` spread 40.9 ps at SS and 36.7 ps at FF after the stage, 44.9 and 40.9 ps at global route after the leaf split.
- r22c: as r22b, without dummy loads (``-dont_use_dummy_load``). Spread 32.8 and 35.3 ps after the stage, 36.9 and 39.9 ps at global route; but u_pool2.u_hi, u_pool0.u_lo and u_pool2.u_lo came -50.8, -42.2 and -32.0 ps off the register mean at SS after the stage, outside R9's window. It was routed and signed off.

So the skew target does not need the dummy loads, but design review R9 does: on r22c's routed block the macro clock check gave 9 of 13 (u_pool0.u_lo -44.2, u_pool2.u_hi -50.6 and u_pool2.u_lo -31.7 ps at SS, u_base1 +0.1 ps at FF).
The flow keeps them (``flow/cts.tcl``), and r22 is r22b's clock-tree stage taken on to the finished block.

r22c's finished block read setup +25.6 ps and hold +6.2 ps at FF in the sign-off command (every check passed but ``record``, whose figures the spares change), and 1,475 hold cells.

ECO route trials on r22c
========================

The patch on r22c mapped the copied logic onto 156 spares (one AND5 with no spare within 20 um split into an AND4 and an AND2), renamed 12 spare flops as the registers, left 5 base gates unloaded in place, added, moved and removed no cell, and changed the pins of 312 nets.

- r22c-eco1: the held nets kept their global-route guides, and the router drew all 223,501 vertical wires of the block in track assignment, as if routing every net again beside its fixed wire; stopped.
- r22c-eco2: held nets without guides; the router routed the 311 nets, with 877 markers after its first pass, 13 after the second and 5 after the tenth, where it stood.
- r22c-eco3: up to three tries of twelve passes; after a try, a held signal net named at a standing marker gets its guides back and is routed again with the routed nets at the markers, and counts as released.
- The trial r22c-eco3 was stopped in its third try to free memory for r22's ECO: two ECO routes at once (about 20 GB each) beside a sign-off run had the kernel stop one of them (out of memory).
  The release of the named nets alone had left the same five M2 shorts after the second try, so the route now also releases the signal nets on every cell within 1 um of a standing marker.

Run r22: the base
=================

r22 is r22b's clock-tree stage (dummy loads kept) taken on through global route (1,534 hold buffers, setup +45.6 ps and hold +11.4 ps estimated), detailed route (0 violations) and finish.
Its repair stage first read +5.9 ps of hold at FF in its own extraction, under the 6 ps floor, and put in one hold buffer, which made it route the whole block again in a new session (``flow/eco_droute.tcl``); the sign-off command then read -1.9 ps at FF on 16 input-port endpoints and 83 ps of clock slew at TT on eight clock pins.
With the floor set to 5.5 ps the repair stage passed the routed block on unchanged, and the sign-off command read (``signoff run signoff/msp.toml -j 8 --record``; the record was not kept, since the run failed)::

    SIGNOFF FAIL msp (not signed off): 28 passed; failed: slack, clocks; not applicable: frozen, antenna, levels, record
    fail hold/func/FF: -0.000805 ns (at least 0), st_color[240] to u_stamp_input.color_q[240]$_DFFE_PN_/D; 9 of 17636 endpoints miss, by 0.003337 ns in all
    fail slew/func/TT: 82.92 ps (at most 60), u_resolve.wb_addr[1]$_SDFFE_PP0P_/CLK; 8 of 7912 pins over

The hold misses are input-port paths of ``u_stamp_input`` (``st_color``, ``st_cov``), which the repair stage's own extraction, timed against its own port budgets, read at +5.9 ps or more; the slew misses are the eight sinks of ``clknet_2_1__leaf_u_resolve.gated_clk``, a leaf of the resolve engine gate's own registers, whose driver lies 17 um from its farthest sink.
Neither was diagnosed further in this run.

=======================================  =============  =============  =============
Figure (sign-off command)                r21            r22c           r22
=======================================  =============  =============  =============
``clk`` skew at SS                       38.5 ps        34.1 ps        40.7 ps
``clk`` mean arrival, SS / FF            269.5 / 154.0  267.8 / 152.9  269.9 / 154.5
Port register skew                       21.7 ps        21.0 ps        23.2 ps
Macros in R9's window (own check)        13 of 13       9 of 13        13 of 13
Placed cells                             44,981         44,887         45,578
Cell area                                6,619.2 um2    6,637.6 um2    6,693.0 um2
Leakage / total / clock power            1.78 / 80.05   1.78 / 79.60   1.78 / 80.11
                                         / 6.24 mW      / 5.74 mW      / 6.27 mW
Setup func SS / TT / FF                  +37.8 / +181   +25.6 / +181   +45.5 / +182
                                         / +203 ps      / +203 ps      / +204 ps
Hold func and shift SS / TT / FF         +25.1 / +16.3  +11.4 / +12.0  +9.8 / +3.8
                                         / +6.9 ps      / +6.2 ps      / -0.8 ps
Setup shift SS / TT / FF                 +571 / +692    +573 / +694    +571 / +689
                                         / +760 ps      / +762 ps      / +740 ps
Static IR drop                           0.96%          0.93%          0.93%
Wire length                              384,462 um     385,742 um     385,788 um
Verdict                                  PASS           FAIL (record)  FAIL (slack,
                                                                       clocks)
=======================================  =============  =============  =============

The macro clock check on r22 gave 13 of 13, from -26.5 to -8.0 ps at SS and from -20.6 to -5.0 ps at FF; the clock tree report gives a ``clk`` spread of 40.7 ps at SS and 38.4 ps at FF.
r22c's only failure was ``record``, whose recorded figures the spares change; its hold of +6.2 ps at FF came without a repair.

Run r22: the ECO on spares
==========================

The patch on r22 (``reports/1_patch.rpt`` of the ECO layout) mapped the copied logic onto 156 of the 571 spares, one AND5 split into an AND4 and an AND2, renamed 12 spare flops (8 on ``pclk``, 4 on ``clk``) as the ECO's registers, left 5 base gates unloaded in place, added, moved and removed no cell, and proved the next state of all 10,082 endpoints against the ECO netlist.
Its distances from each copied cell's first placement guess to its spare were 2.0 um at the median, 6.1 um at the 90th percentile and 17.0 um at most.
312 nets changed their pins, of 44,730 signal nets in the start database, which gives the ``nets_rerouted`` goal of 759 in ``signoff/msp_eco.toml``.
Its route stage held 45,439 nets as fixed metal (26 under the clock tree's non-default rule), routed the 311 nets with two pins or more, and after its first try of twelve passes stood at 11 markers; it then released 289 held signal nets at and around them; its second and third tries each stood at 20 markers, with the release at 310 held nets and the same 436 nets routed again in each, and its fourth and last try was still running when this record was written, so the route does not converge as it stands.
The ECO revision was not finished, so it has no sign-off figure from this run.

The patch report's list of spares left counted the used spare gates too, since a used gate keeps its spare name; ``eco/eco_spares.tcl`` now passes them by, and the counts left in the *Spodumene-MSP Spare Cells* document ("What is left after the watermark ECO") are the report's totals less the spares that it lists as used.
