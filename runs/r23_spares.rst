=====================================================================
Run r23: the base with spares, and the ECO route in special wiring
=====================================================================

Run r23 took the base of run r22 (*Run r22*, ``runs/r22_spares.rst``) on from its clock-tree stage with three changes, and re-applied the watermark ECO on it with a new route stage.
Every stage ran at eight threads (``FLOW_THREADS=8 ECO_THREADS=8``) in the working repository; the databases up to the clock-tree stage are r22's, whose scripts have not changed since (their content stamps are the same).
Trials r22f to r22h tried the new route stage on r22's finished block, and trial r23a a change of the global-route stage that was taken back.

Changes to the base
===================

- Input-port hold (``flow/route.tcl``). The sign-off command times each corner in a session of its own, and there its port budgets at FF count from another register than in the flow's two-corner session (``at_mean_arrival`` picks the register nearest the mean at every corner loaded).
  On r22's routed block, timed by the flow at FF alone and with both corners, the reference register sat at 155.7 ps, and at sign-off at 142.7 ps, so that ``st_color[240]`` to ``u_stamp_input.color_q[240]`` read +12.1 ps in the flow and -0.8 ps at sign-off.
  The global-route stage's hold repair now gives every input port a second minimum input delay of -13 ps; on r22's block 102 input paths lay under 26 ps at FF in the flow's own timing.
- Clock pins with a slow edge (``flow/leaf_split.tcl``). In r22 the 8 registers of ``clknet_2_1__leaf_u_resolve.gated_clk``, 7 of them in the channel between ``u_base3`` and ``u_ptr`` and the leaf's driver east of ``u_ptr``, read 82.9 ps of slew at TT (limit 60); the routed leaf ran 100 um on M2 and M3 around the macro, down to y = 67 um.
  A global route of r22's leaf-split database gave those 8 pins 84.8 to 96.8 ps at SS, and every other register clock pin 32.8 ps or less.
  The leaf-split stage now routes the whole block globally after its split and gives every leaf with register clock pins over 45 ps at SS a copy of its driver at the centroid of those pins, fed from the driver's input net.
  On r23 it split that one leaf (8 pins up to 97.1 ps) to ``clkbuf_slew_0``; the ``clk`` spread at global route went from 44.9 to 45.9 ps at SS and from 40.9 to 38.3 ps at FF.
  Measured after the stage's incremental route instead, as its second try did, every pin read under 45 ps, so the measure takes a global route of the whole block as the global-route stage makes it.
  Its first try counted the clock gates' clock pins too and stopped on the four gates on ``clk`` (up to 119.3 ps at SS on that estimate, where the sign-off command reads every clock pin under 60 ps at TT), so it counts flip-flops alone.
- Trial r23a: routing blockages on M2 and M3 over the 574 open outputs of the spares (*Spodumene-MSP Spare Cells*, "Access at the open outputs").
  Global route was clean (1,697 hold buffers, setup +40.2 ps estimated), but the detailed route stalled at 896, 783, 764, 756 and 751 markers after its fourth to eighth passes, where r22's had 79 after its fourth and none after its ninth; it was stopped and the blockages taken out.

The ECO's route stage
=====================

The route stage of r22 (attempt 1, ``eco/eco_route_spare.tcl`` of commit ``4adf7b7``) held every other net by a wire path of type ``FIXED``, and the router moved those nets anyway: the same 436 nets were routed again in each of its tries, which stood at 11 to 20 markers.
Attempt 2 (``eco/eco_route_hold.sh``, ``eco/eco_route_hold.tcl``, ``eco/def_hold.py``, ``eco/def_routes.py``) routes the changed nets in a scratch database in which every other net is a special net of the same shapes, and splices their wires into the patched database (*Spodumene-MSP Spare Cells*, "The route on spares").

- r22f: the stage on r22's patch as it stood. Try 1 (8 router passes, 890 markers after the first, 10 from the sixth) left 8 shorts on M2 at the open outputs of used spares and 2 end-of-line markers; try 2, with the 8 held signal nets that those markers named released, ended with none.
  The splice then showed two faults of the patch stage: 14 clock and ``scan_en`` leaves and 10 nets of the chains had been taken for changed (their pins differed only by the renaming of the spare flops), so the scratch route had given 8 clock leaves new wires; and two unchanged nets (``_27591_``, ``_27646_``) had come out of the patch without a wire.
  On that splice, the rule check of ``eco/eco_clock_drc.tcl`` found 8 markers beside clock wires standing in their boxes, where the same check on r22's base found none.
  ``eco/def_hold.py`` now stops on both faults, and was seen to: on r22f's DEF it stopped at ``_27591_`` (a net of two pins or more without a wire that is not among the changed nets).
- r22g: the patch with both faults mended (288 changed nets). Try 1 stood at 10 markers, try 2 with 7 released nets at 1: a short on M2 between ``clknet_leaf_339_clk`` and the output of the TIEHI ``spare_e1_TIEHIx1_1``, whose pin that clock wire crosses; a clock net is never released.
- r22h: the patch leaves out every spare gate whose open output lies under a clock net's M2 wire (75 of r22's 522 spare gates).
- r22h: the patch leaving out every spare gate whose open output lies under a clock net's M2 wire, with every held segment on M2 and M3 widened by 2 nm for the corner spacing rule (20 nm against a least spacing of 18 nm). The scratch route stood at 722 markers after its fifth pass and was stopped: widened held signal wires close the places that the changed nets must reach. Only the clock nets' segments are widened now.
  A rule check of r22g's splice (``drt::check_drc`` over the box of the routed nets' cells, each marker confirmed in a box of 6 um) found 65 markers that name a routed net, almost all corner spacing on M2 and M3 against held signal wires, and 5 of them beside a clock wire; the same boxes on r22's base hold none.

Run r23: the base
=================

r23 took r22's clock-tree database through the changed leaf-split stage, global route (1,763 hold buffers, setup +35.0 ps and hold +11.9 ps estimated, the port margin included; no layer overflowed), detailed route (0 violations after the eighth pass) and finish.
The repair stage read setup +24.0 ps and hold +7.1 ps at FF in its own extraction and passed the routed database on unchanged.
The sign-off command, with ``--record``, after the views of r23 had been copied into ``views/msp`` (``signoff run signoff/msp.toml -j 6 --record``)::

    SIGNOFF PASS msp: 30 passed; not applicable: frozen, antenna, levels, record

The worst hold at FF is now a register path (``u_resolve.u_skid.skid_data_q[6]`` to ``rs_data[6]``, +7.1 ps in func and shift); the clock pins' slew at TT is 24.5 ps at most (82.9 ps in r22).
Setup at TT and FF fell against r22 (+129.9 and +164.6 ps, against +182 and +204), and at SS from +45.5 to +24.0 ps; the input ports' hold buffers lengthen the input paths, whose budgets are the tightest (445 ps of ``st_*`` against the 1,111 ps cycle), which was not measured path by path in this run.
The macro clock check (``make so-macro-clocks``) gave 13 of 13, from -27.2 to -7.4 ps at SS and from -19.8 to -4.9 ps at FF.

=======================================  =============  =============  =============
Figure (sign-off command)                r21            r22            r23
=======================================  =============  =============  =============
``clk`` skew at SS                       38.5 ps        40.7 ps        42.3 ps
``clk`` mean arrival, SS / FF            269.5 / 154.0  269.9 / 154.5  270.9 / 155.5
Port register skew                       21.7 ps        23.2 ps        21.3 ps
Macros in R9's window (own check)        13 of 13       13 of 13       13 of 13
Clock pin slew at TT, most               55.9 ps        82.9 ps        24.5 ps
Hold cells (global-route repair)         1,564          1,534          1,763
Placed cells                             44,981         45,578         45,810
Cell area                                6,619.2 um2    6,693.0 um2    6,717.8 um2
Leakage / total / clock power            1.78 / 80.05   1.78 / 80.11   1.78 / 80.16
                                         / 6.24 mW      / 6.27 mW      / 6.27 mW
Setup func SS / TT / FF                  +37.8 / +181   +45.5 / +182   +24.0 / +130
                                         / +203 ps      / +204 ps      / +165 ps
Hold func and shift SS / TT / FF         +25.1 / +16.3  +9.8 / +3.8    +27.0 / +14.0
                                         / +6.9 ps      / -0.8 ps      / +7.1 ps
Setup shift SS / TT / FF                 +571 / +692    +571 / +689    +568 / +689
                                         / +760 ps      / +740 ps      / +756 ps
Static IR drop                           0.96%          0.93%          0.93%
Wire length                              384,462 um     385,788 um     386,886 um
Verdict                                  PASS           FAIL (slack,   PASS
                                                        clocks)
=======================================  =============  =============  =============

The sign-off command's ``drc`` check was run twice more on r23's finished base, with ``--seed 2`` and ``--seed 3`` (``signoff run signoff/msp.toml --only drc --seed N -j 2 --out build/signoff/msp_drc_seedN``): each passed, on 41 of the die's 204 windows, with no judged marker; 27,070 and 27,678 markers lay in the 15 rules that stock blocks break too, which the check does not judge.
The windows drawn, as x and y ranges in um of the first via layer's shapes in each window's GDS (the deck's own window boxes are not written out), from ``scripts/drc_windows.py build/signoff/msp_drc_seed2 build/signoff/msp_drc_seed3``::

  seed 2:
    105-116x48-59  86-97x48-59  95-106x58-69  76-87x68-79  67-77x38-49  38-49x29-40  47-58x68-79  57-68x38-49
    95-106x68-79  105-116x29-40  57-68x29-40  115-126x38-49  95-106x29-40  124-135x58-69  47-58x29-40  105-116x68-79
    76-87x29-40  28-39x68-79  95-106x97-108  38-49x48-59  115-126x97-108  47-58x9-20  19-29x58-69  86-97x68-79
    124-135x107-116  19-29x29-40  115-126x30-40  67-77x30-40  47-58x78-88  9-20x68-79  28-39x19-30  86-97x78-88
    9-20x29-40  19-29x19-30  86-97x107-116  124-135x68-79  57-68x78-88  53-58x87-98  134-145x29-40  28-34x87-98
    106-112x1-10
  seed 3:
    95-106x48-59  105-116x48-59  115-126x48-59  86-97x48-59  105-116x58-69  95-106x58-69  115-126x58-69  67-77x58-69
    38-49x38-49  67-77x38-49  28-39x29-40  38-49x29-40  95-106x68-79  105-116x29-40  86-97x38-49  76-87x58-69
    86-97x58-69  124-135x38-49  76-87x29-40  95-106x97-108  115-126x87-98  105-116x78-88  124-135x107-116  105-116x87-98
    86-97x29-40  67-77x30-40  115-126x107-116  1-10x38-49  86-97x78-88  76-87x107-116  105-116x107-116  124-135x87-98
    9-20x29-40  1-10x19-30  57-68x78-88  28-34x87-98  106-112x9-20  57-62x9-20  131-135x9-20  28-34x97-108
    134-136x19-30

The record run wrote the base's figures of r23 to ``runs/signoff.csv``; the base's views in ``views/msp`` are r23's (the LEF and pin order are unchanged, the three Liberty views are new).

Run r23: the ECO on spares (r23e)
=================================

The patch on r23 (``reports/1_patch.rpt`` of the ECO layout) left out 76 of the 522 spare gates, their open output under a clock net's M2 wire, mapped the copied logic onto 156 spares (one AND5 split into an AND4 and an AND2), renamed 12 spare flops as the ECO's registers, left 5 base gates unloaded in place, added, moved and removed no cell, gave ``_27591_`` and ``_27646_`` their wires back from the start database, and proved the next state of all 10,082 endpoints against the ECO netlist.
290 nets changed their pins, of 44,961 signal nets in the start database, which gives the ``nets_rerouted`` goal of 739 in ``signoff/msp_eco.toml``.

The route stage held 45,695 nets as special wiring (26 under the non-default rule) and stood, after each try of eight router passes:

- try 1: 13 markers on routed nets; 7 held signal nets released;
- try 2: 3 markers; 1 more released;
- try 3: 2 markers, and the stage failed: a short on M2 between ``clknet_leaf_19_u_resolve.stage_clk`` and the tie net ``spare_e2_lo_1``, whose remaining spare inputs it reaches again, and a short on M2 between the held ``net2007`` and ``eco__37296_`` (the output of a spare NAND2), which a fourth try would release.

No try ended clean in the scratch route, so the rule check after the splice did not run on r23.
The marker beside the clock leaf stood in tries 2 and 3: the tie net's base wire reached that pin beside the clock wire, and the clock wire, widened by 2 nm for the corner rule in the scratch copy, leaves the router no such access.
Trial r23f ran the route stage again on the same patch (``eco/eco_route_hold.sh`` directly, eight router passes a try, at seven threads), with two changes that the stage now has: each end of a clock segment on M2 and M3 gets a box of its end cap widened by 2 nm, where the convex corners lie, in place of the whole segment's widening, and up to five tries.
Try 1 stood at 15 markers, 7 held signal nets were released, and try 2 at 1: a metal spacing marker on M2 between ``clknet_leaf_19_u_resolve.stage_clk`` and the same tie net ``spare_e2_lo_1``, with no held signal net to release, so the stage stopped.

Trial r23g gave the held signal nets' segment ends the same boxes as the clock nets' (773,610 boxes): the scratch route stood at 172 markers after its eighth pass and was stopped, so the boxes stay on clock nets alone.

The splice of r23f's second try (its one marker aside), checked as the stage checks a clean try (``drt::check_drc`` around the routed nets' cells, each marker confirmed in a box of 6 um), held 73 standing markers on routed nets, none of them beside a clock wire, naming 67 held signal nets: the corner markers against held signal wires that the scratch route does not see, as on r22g.

So the second approach leaves one marker on r23 in the scratch route, at a tie net that must reach its remaining spare inputs again beside a clock leaf (the tie net's base wire did so legally, and the route makes it anew), and 73 more that only the check after the splice finds.
Keeping a changed tie net's base wire with only its branches to the inputs that left it cut away would keep that access; that is not built.
The approach stays open (attempt 2 of 3, in two trials); the ECO revision was not finished and has no sign-off figure from this run.
