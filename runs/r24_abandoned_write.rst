=====================================================================
Run r24: a new layout of the RTL mended for an abandoned APB write
=====================================================================

Run r24 laid the block out again from the RTL of commit ``8734d23``, in which the APB write decode takes the pin-gated ``apb_pready`` and the configuration crossing launches from flops only, and re-applied the watermark ECO on it.
Every stage ran at eight threads (``FLOW_THREADS=8 ECO_THREADS=8``) in the working repository, from an empty build folder, with the outline, pin order, port budgets, constraints' figures and locked limits as before.

The defect
==========

A transfer completes at a ``pclk`` edge where ``PSEL``, ``PENABLE`` and ``PREADY`` are all high.
The write decode looked at ``ready_q``, which falls three ``pclk`` edges after ``presetn``, while ``apb_pready`` falls with the pin at once.
A write that the master abandoned because ``presetn`` fell in its access phase therefore updated ``CLEAR_COLOR`` (in the ECO revision also ``WATERMARK`` and the pending flag), and the crossing launched it into the ``clk`` domain, which is not in reset and took it.
The locked testbench's ``pclk_reset`` run now ends with that case, and on the previous RTL it printed::

    BENCH FAIL pclk_reset at 3606.216 ns (cycle 3243): beat 0 of a final pass (tile 10), lane 0: rs_data 0xabad0dd5, expected 0x600dc0de

The mend
========

- The decode takes ``apb_pready`` (``rtl/msp_apb.sv``), so an abandoned write changes nothing.
- ``presetn`` falls asynchronously, so the flops that the decode reaches may each see the pin differently at the edge next to the fall, and ``CLEAR_COLOR`` may be written in part. The crossing therefore launches only from flops (``pending_q`` and the register, never at the edge that ends a write), and not at the edge after a write's access phase (``write_phase_q``, taken from ``ready_q`` and so independent of the pin) nor at an edge after one at which ``pin_low_q`` took the pin low (``rtl/msp_cfg_cdc.sv``). A register that a write reached in part is never sent, and the synchronized reset clears it two or three edges later, before any read can complete. The held value changes only at a launch, so the repeat of the last load that the reset's clear of a high toggle causes is never half old.
- A write now launches at the second ``pclk`` edge after it ends when nothing is outstanding. The interface's bound (4 ``pclk`` cycles plus 8 ``clk`` cycles) still holds: the worst case at the rated clocks, with a transfer outstanding and a further write behind it, is about 23.3 ns against 28.9 ns (worked out from the RTL and seen in a short simulation of ``msp_apb``, which has no metastability).
- The ECO patch sends ``CTRL`` the same way, as an update of ``pending_q``.
- ``flow/msp_func.sdc`` states why the pin's new paths keep its input delay and no exception. The sign-off command's crossings check judges the pin under an entry of scheme ``other`` (``signoff/msp.toml``), because synthesis merges the reset synchronizer's first stage with ``pin_low_q`` (both take the inverted pin), so the first stage feeds the launch hold as well as the second stage, which the ``reset`` scheme does not allow; the command takes that entry on its reason alone and does not verify it.

Tests
=====

- The locked testbench (``pclk_reset``) passes on the mended RTL of both revisions.
- The ECO bench has a ``CTRL`` write of ``WATERMARK`` 15 that ``presetn`` abandons at 224 free slots, which must raise no request; on the previous RTL it printed ``BENCH FAIL watermark at 27105.000 ns (cycle 24375): ts_flush_req rose after a CTRL write that presetn abandoned``.
- The mutants check left two survivors on the mended RTL: the write-phase hold with its decode inverted (base and ECO), and the held value rewritten at every edge (ECO draw). A top-level extra bench (``tests/cfg_launch/msp_cfg_take_tb.sv``) now times ``CLEAR_COLOR`` writes against the final pass's copy of the clear colour from both sides of the earliest take that the launch rule allows, and cuts a write off by a reset of ``pclk`` before its launch. It fails on each mutant applied by hand (``tile 2 beat 0 lane 0: rs_data 0xb2b20002, expected 0xa1a10001`` and ``tile 8 beat 0 lane 0: rs_data 0xf6f60006, expected 0xe5e50005``), and the mutants check then catches 30 of 30 in both revisions (control 20 of 20).

The base
========

==========================  ===========================================================
Stage                       Note
==========================  ===========================================================
synthesis                   42,149 cells
clock trees                 ``clk`` registers 266.4 to 311.3 ps at SS (spread 44.9 ps)
leaf split                  12 leaves split for slew, spread 47.1 ps at SS after it
global route and repair     2,092 cells (hold and slew), no overflow, setup +21.9 ps
                            and hold -4.3 ps at FF estimated
detailed route              0 violations after the eighth pass
repair stage                extracted setup -14.9 ps at SS (``u_stamp_forward.match4_q[6]``)
                            and hold -1.4 ps at FF; one Vt swap and 6 hold buffers, then
                            DRT-1231 on ``u_resolve.u_gearbox.assembly_q[114]/SI``, so the
                            whole block was routed again inside its guides
                            (0 violations after the eighth pass)
finish, GDS, views          LEF and pin order equal to r23's, Liberty views changed
==========================  ===========================================================

``signoff run signoff/msp.toml -j 6 --record`` printed::

    SIGNOFF PASS msp: 30 passed; not applicable: frozen, antenna, levels, record

Its first run had failed on the crossings check (``presetn to u_apb.apb_prdata[0]: stage 1 of 2 ... must feed one flip-flop of its own clock and nothing else``, 67 flops), which the entry above answers.
Every own check of the base passed (``make so-four-state so-alloc-match so-latency so-vt-mix so-floorplan so-macro-clocks so-scan-sim so-m7 so-pictures``), the macro clock check with 13 of 13.

=======================================  =============  =============
Figure                                   r23            r24
=======================================  =============  =============
``clk`` spread at SS / FF                42.3 / --      43.8 / 42.9 ps
``clk`` mean arrival, SS / FF            270.9 / 155.5  273.6 / 157.6 ps
Port register skew at SS                 21.3 ps        17.7 ps
Macros in R9's window (own check)        13 of 13       13 of 13
                                                        (-28.1 to -7.2 ps at SS,
                                                        -22.5 to -7.7 ps at FF)
Clock pin slew at TT, most               24.5 ps        25.4 ps
Hold cells                               1,763          2,098
Placed cells                             45,810         45,872
Cell area                                6,717.8 um2    6,705.2 um2
Leakage / total / clock power            1.78 / 80.16   1.78 / 80.19
                                         / 6.27 mW      / 6.26 mW
Setup func SS / TT / FF                  +24.0 / +130   +2.8 / +129
                                         / +165 ps      / +164 ps
Hold func and shift SS / TT / FF         +27.0 / +14.0  +19.0 / +14.7
                                         / +7.1 ps      / +8.1 ps
Setup shift SS / TT / FF                 +568 / +689    +584 / +698
                                         / +756 ps      / +757 ps
Static IR drop                           0.93%          0.90%
Wire length                              386,886 um     380,928 um
SLVT share                               --             10.13%
Verdict                                  PASS           PASS
=======================================  =============  =============

The worst setup path at SS is the allocator loop into the stamp pipeline's address compare (``u_stamp_assign.alloc_free_ptr[7]`` to ``u_stamp_forward.match4_q[6]``, +2.8 ps), the path that the README lists as the known weakness of the stage's load decision; r23 had +24.0 ps there.
A new synthesis of the changed RTL placed the block differently, and the repair stage's one Vt swap lifted the path from -14.9 ps; release 1.1's +37.8 ps and the +15 ps that release 1.2 aims at are not reached on this layout.
The spread is measured by ``scripts/report_clock_tree.tcl`` on the finished block.

The ECO revision
================

The patch (``eco/eco_patch.tcl`` with the spares) found 6 changed and 12 new registers, copied their cones and mapped them onto 147 of 495 free spares, 12 of them spare flops renamed as the ECO's registers (``u_apb.watermark_q[3:0]``, ``u_apb.u_cfg_cdc.held_q[36:33]``, ``u_apb.u_cfg_cdc.cfg_q[36:33]``); three cells with no spare of their kind within 20 um were split (two OR4, one AND5).
It added, moved and removed no cell, left 5 base gates without load in place, changed the pins of 281 nets, and proved the next state of all 10,083 endpoints; 76 spare gates were left out because their open output lies under a clock wire on M2.
For that patch ``signoff/msp_eco.toml`` excepted exactly those twelve spare flops under their base names from that report, and under their registers' names; with the added cells of r24i below it excepts the twelve new flops and the 17 removed gates from r24i's patch report.

- r24e: the route stage (``eco/eco_route.tcl``, every signal net routed again with the clock wires fixed) first stopped on ``clknet_3_3__leaf_u_resolve.stage_clk``, a clock net of one pin that the leaf-split stage had left without load, which it now passes over. It then routed 45,138 nets with 0 router markers in 2,229 s. The rule check beside the clock wires (``eco/eco_clock_drc.tcl``) found 792 markers in its nine tiles, 11 naming a clock net and another net, of which 2 stood in their own boxes: Corner Spacing on M4 between ``clknet_2_2_0_u_resolve.current_clk`` and ``s3_base[2]``, and on M2 between ``clknet_leaf_241_clk`` and ``_32562_``. It stopped on the first, since the base wire of ``s3_base[2]`` has no M4 shape there to patch with.
- r24f: the route stage with a routing blockage at each of the two markers, the marker's box widened by 20 nm (``eco/route_keepouts.txt``). Its first try ended after 64 passes with 2 router markers, both shorts on M2 between the blockage at ``clknet_leaf_241_clk`` and the wires of ``net2025`` and ``_32562_``::

    violation type: Short
        srcs: obstruction:  net:net2025
        bbox = (80.6700, 96.2640) - (80.7270, 96.2820) on Layer M2

Its second try, with those two nets' wires taken out, stood at 5 to 9 markers and was stopped: the M2 blockage lies where those nets must reach their pins, so it is no way round the marker there.

- r24g: the route stage with the M4 blockage alone routed 45,138 nets with 0 router markers in 2,179 s, and the M4 marker was gone. The rule check found 794 markers in its tiles, 10 naming a clock net and another net, of which the M2 marker of ``_32562_`` and ``clknet_leaf_241_clk`` stood again. The new wire of ``_32562_`` drops to pin B of ``_64787_`` one M2 track lower than the base wire did, since the base's track is now taken by the pin access of ``net3790``, and the router widened that via pad to the minimum area with patches from x 80.649 to 80.690 um. Their corner lay 17 nm across and 18 nm below the corner of the clock via's M2 pad at x 80.707 um, under the corner rule's 20 nm. The base wire has no M2 shape there to patch with.
- Probes on r24g's route database: taking back the whole base wire of ``_32562_`` left a metal spacing marker against the new wire of ``net3790``, and taking back ``net3790``'s base wire as well gave over a hundred markers, most of them shorts against other new wires; the same on r24e's database for ``s3_base[2]`` shorted ``scan_en_leaf4042``. The same patches mirrored about their anchor (80.608 to 80.649 um, the same area) left no marker in the 6 um box. The rule-check stage now does that where no base metal mends a marker (``eco/eco_clock_drc.tcl``), and on r24g it mended the marker, its box checked clean in a new session.
- r24g then finished, and the ECO on spares missed setup. Its finish report::

      Worst slack (ps)             SS setup    SS hold   FF setup    FF hold
      base, extracted                   2.8       10.1      164.1        8.1
      ECO, extracted                 -240.9       11.8      163.4        2.7

  The path runs from ``u_stamp_assign.free_count_q[10]`` to ``u_tile_ctrl.flush_req_q`` through 17 spares in ten clusters, and the two full adders on it alone take 361 ps. The base gate ``_53152_`` (AOI21x1), which the patch gave four spare AND2 inputs across the die, drove 16 pins with up to 360.7 ps of slew (limit 320) and 30.8 fF (limit 23.0). Single-drive spares spread over the die cannot carry the free-count adder and compare in one cycle, so the ECO revision is now built with added cells (``ECO_SPARES=0``, the default), placed beside their logic with every base cell locked, as in release 1.1; the spares stay in the base.
- r24h: the patch with added cells put in 144 cells (12 of them flops), removed 17 base gates that lost every load, moved none and changed the pins of 269 nets. The route gave 0 router markers in 2,023 s, but the rule check found three standing shorts on M2, such as ``clknet_leaf_7_u_resolve.u_skid.skid_clk`` and ``scan_en_leaf4171`` from x 112.585 to 113.387 um at y 83.115 um. The new flops ``u_apb.u_cfg_cdc.cfg_q[34]``, ``cfg_q[36]`` and ``held_q[35]`` had been placed under clock M2 wires, over their SE pin's M2 shape, which runs along most of an SDFHx1; the router holds both as fixed metal and does not check one against the other. The stage stopped.
- r24i: the patch's legalization now keeps every new cell with M2 geometry off the clock nets' M2 shapes, with placement blockages over those shapes to their rows' edges, for at most five rounds (``eco/eco_procs.tcl``). It moved three flops and three full adders in the first round, and two flops again in the second and one in the third. The route gave 0 router markers in 2,039 s, and the rule check 836 markers in its tiles, 9 naming a clock net and another net, none standing. The finish stage read setup +11.3 ps at SS and hold +4.5 ps at FF (``u_resolve.pending_q[0]`` to ``u_resolve.read_base_q[30]``, a base path that the new signal route took under the 6 ps that a top needs). The finish stage now swaps the SLVT gate nearest the endpoint of each path under 6 ps at FF to its LVT twin, in place and with its wires, where that gate keeps 20 ps of setup slack at SS (``eco/eco_finish.tcl``): one swap, ``_47767_`` from ``AO22x1_ASAP7_75t_SL`` to ``AO22x1_ASAP7_75t_L``, and hold +6.1 ps at FF.

``signoff run signoff/msp_eco.toml -j 6 --record`` on r24i, at commit ``cb61830``, printed::

    SIGNOFF PASS msp_eco: 31 passed; not applicable: antenna, levels, record

A run on r24i before the hold swap had passed as well, with hold +4.5 ps at FF.
The swap's first version wrote the database from the finish session after its extraction, which drops the router's patch shapes: the sign-off command's lvs check then failed on one wire (``gds/wires: 1 wires, vias or pins of the database are missing from the GDS: on M2 at 9.118 20.943 um``) and the clock-wire check on 868 nets, so the swap is now made in a session of its own (``eco/eco_hold_swap.tcl``) on the database written before extraction.
Every own check of the ECO revision passed (``eco-so-four-state``, ``eco-so-alloc-match``, ``eco-so-latency``, ``eco-so-vt-mix``, ``eco-so-floorplan``, ``eco-so-macro-clocks`` with 13 of 13, ``eco-so-scan-sim`` on nine chains, ``eco-so-m7``, ``check_clock_wires`` with 871 of 871, ``eco-so-pictures``).
Two of them needed a change first: the clock-wire check failed on ``clknet_3_3__leaf_u_resolve.stage_clk``, the leaf-split stage's clock net of one pin, which has no wire in either database and now passes only if it stays so, and the picture script read only spares and now draws added cells too.

=======================================  =============  =============
Figure                                   r21e           r24i
=======================================  =============  =============
Setup func SS / TT / FF                  +48.8 / +181   +11.3 / +128
                                         / +203 ps      / +163 ps
Hold func and shift SS / TT / FF         +22.9 / +15.5  +12.6 / +14.4
                                         / +6.8 ps      / +6.1 ps
``clk`` spread at SS / FF                40.2 / 39.8    50.2 / 48.8 ps
``clk`` mean arrival, SS / FF            280.3 / 160.0  286.9 / 164.9 ps
Macros in R9's window (own check)        12 of 13       13 of 13
Port register skew at SS                 23.4 ps        24.2 ps
Cells added / removed / moved            155 / 13 / 0   144 / 17 / 0
Placed cells / cell area                 45,123 /       45,999 /
                                         6,636.8 um2    6,721.5 um2
Power (clock)                            80.05 (6.25)   80.19 (6.27)
                                         mW             mW
Static IR drop                           0.96%          0.90%
Wire length                              384,920 um     381,169 um
Verdict                                  PASS           PASS
=======================================  =============  =============

The ECO revision's ``clk`` spread rose from the base's 43.8 ps to 50.2 ps at SS, over the 50 ps of release 1.1, on the same clock wires: ``u_resolve.u_clock_gate``'s output took 8.1 ps longer than on the base, and the resolve engine's gated branches, the latest registers, arrive about 18 ps later while the earliest registers arrive 11.5 ps later (the clock tree report of the ECO database at SS against the base's). The signal route lifts the clock tree's non-default rule, so new signal wires lie closer to the upper clock nets than on the base.

The spread
==========

- r24j: the ECO's route stage now puts an obstruction on both sides of every segment of the 26 upper clock nets on M4 to M7, as wide as the non-default rule's spacing less the layer's, so that new signal wires keep the rule's spacing while the rule itself stays lifted (688 obstructions, ``eco/eco_route.tcl``). The route gave 0 router markers in 1,954 s. Extracted in a separate session, its database read a ``clk`` spread of 46.2 ps at SS (mean 275.1 ps) against r24i's 50.2 ps (286.9 ps), and ``u_resolve.u_clock_gate``'s output arrived at 100.0 ps against 105.7 ps on r24i and 97.6 ps on the base. The rule check found one standing marker, Corner Spacing on M3 between the via pad of ``net1889`` at its pin and a via of ``clknet_5_23_0_clk`` (18 nm across, 2 nm apart); the base wire's M3 shape taken as a patch did not mend it (the check after it still named both nets), the net has no patch of its own there, and the stage stopped.
- r24k: the same route with that place kept out on M3 (a box over the gap and the pad's corner only, so that the pin keeps its access on M2; ``eco/route_keepouts.txt``) gave 0 router markers in 2,148 s, and the rule check 763 markers in its tiles, 8 naming a clock net and another net, none standing. The finish stage read setup +7.5 ps at SS and hold +7.9 ps at FF, so no hold swap was made. ``signoff run signoff/msp_eco.toml -j 8 --record`` at commit ``be7eaaf`` printed::

      SIGNOFF PASS msp_eco: 31 passed; not applicable: antenna, levels, record

  Every own check of the ECO revision passed on r24k (vt mix 10.14%, floorplan 14 of 14, macro clocks 13 of 13, scan shift on nine chains, M7 bands, clock wires 871 of 871; the four-state, allocator-match and latency checks read only the patched sources and passed on r24i). The floorplan check read a floorplan database that a stray make call had built again at four threads from a new synthesis; its macro places and pins follow the committed floorplan script and are the same. ``views/msp_eco`` and the ``msp_eco`` rows of ``runs/signoff.csv`` are r24k's.

=======================================  =============  =============  =============
Figure                                   r21e           r24i           r24k
=======================================  =============  =============  =============
Setup func SS                            +48.8 ps       +11.3 ps       +7.5 ps
Hold func and shift SS / FF              +22.9 / +6.8   +12.6 / +6.1   +15.5 / +7.9
``clk`` spread at SS / FF                40.2 / 39.8    50.2 / 48.8    45.7 / 44.2
``clk`` mean arrival, SS / FF            280.3 / 160.0  286.9 / 164.9  275.1 / 158.3
Macros in R9's window                    12 of 13       13 of 13       13 of 13
Port register skew at SS                 23.4 ps        24.2 ps        20.9 ps
Hold swaps                               --             1              0
Power (clock), mW                        80.05 (6.25)   80.19 (6.27)   80.18 (6.26)
Wire length                              384,920 um     381,169 um     381,187 um
Verdict                                  PASS           PASS           PASS
=======================================  =============  =============  =============

``scan_en`` tree
================

``scripts/report_scan_en.tcl`` read the finished databases of r24 and r24k with their extracted parasitics, one corner a session, under the shift-mode constraints: on r24, 7,923 SE pins, the latest ``u_resolve.u_gearbox.u_assembly_gate.u_icg/SE`` 345.4 ps after the pin at SS and ``u_stamp_assign.alloc_free_ptr[46]$_DFFE_PP_/SE`` 210.0 ps after it at FF; on r24k, 7,935 SE pins, 345.9 ps at SS and 209.7 ps at FF at the same two pins.
The script was seen to stop with an error on a missing parasitics file.

Further ``drc`` seeds
=====================

The sign-off command's ``drc`` check was run twice more on r24's finished base and on r24k, with ``--seed 2`` and ``--seed 3`` (``signoff run signoff/msp.toml --only drc --seed N -j 2 --out build/signoff/msp_drc_seedN``, and the same with ``signoff/msp_eco.toml``).
Each of the four runs passed (3 of 3 items) on 41 of the die's 204 windows, with no judged marker; 25,949 and 26,687 markers on the base and 25,617 and 26,265 on the ECO revision lay in the 15 or 16 rules that stock blocks break too, which the check does not judge.
A seed draws the same windows on both revisions. The windows drawn, as x and y ranges in um from ``scripts/drc_windows.py``::

  seed 2:
  105-116x48-59 134-145x48-59 124-135x58-69 134-145x58-69 86-97x48-59 57-68x38-49 38-49x29-40 67-77x38-49
  86-97x68-79 57-68x29-40 47-58x29-40 95-106x68-79 95-106x58-69 76-87x68-79 38-49x48-59 47-58x9-20
  76-87x29-40 95-106x97-108 124-135x107-116 86-97x78-88 115-126x97-108 105-116x29-40 67-77x30-40 19-29x58-69
  28-39x68-79 95-106x29-40 19-29x29-40 47-58x78-88 9-20x68-79 86-97x107-116 28-39x19-30 9-20x29-40
  115-126x39-49 115-126x30-39 19-29x19-30 53-58x87-98 57-68x78-88 134-145x29-39 106-112x1-10 28-34x87-98
  124-135x68-79

  seed 3:
  105-116x48-59 115-126x48-59 115-126x58-69 95-106x48-59 38-49x38-49 105-116x58-69 86-97x48-59 86-97x58-69
  67-77x58-69 38-49x29-40 67-77x38-49 28-39x29-40 76-87x58-69 86-97x38-49 86-97x29-40 47-58x9-20
  76-87x29-40 95-106x97-108 124-135x107-116 86-97x78-88 105-116x29-40 67-77x30-40 105-116x87-98 115-126x107-116
  124-135x87-98 105-116x78-88 76-87x107-116 144-154x58-69 1-10x38-49 115-126x87-98 1-10x19-30 124-135x39-49
  105-116x107-116 9-20x29-40 57-68x78-88 106-112x9-20 57-62x9-20 28-34x87-98 131-135x9-20 134-136x19-30
  28-34x97-108

Not run
=======

- A release pass (one ``make signoff`` from a fresh clone) of these commits.
- ``signoff run --release`` on either revision.
