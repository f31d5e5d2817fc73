=====================================================
Run r07e: trial of the physical ECO on the r07 block
=====================================================

This run tried the watermark ECO's physical stage (``eco/flow.mk``) on the finished database of run r07c, the last base block that reached the end of the flow, before the final base block exists.
Its stages were run one by one with the committed scripts, with four threads for the patch and six for the routes, in a scratch folder, on the ECO netlist that ``make eco-synth`` gives for ``eco/rtl.patch``.
It is a trial: the ECO revision is signed off only on the final base block.

Patch
=====

The patch stage (``eco/eco_patch.tcl``) took 435 s.
Its report, ``reports/1_patch.rpt``, reads as follows.

- Next state proved equal for 10,064 of 10,070 endpoints of the two netlists, registers matched by name; six differ: ``u_apb.apb_prdata[3:0]``, ``u_apb.u_cfg_cdc.pending_q`` and ``u_tile_ctrl.flush_req_q``, with twelve new registers (``u_apb.watermark_q[3:0]``, ``u_apb.u_cfg_cdc.held_q[36:33]``, ``u_apb.u_cfg_cdc.cfg_q[36:33]``).
- The cones of the six changed registers and the twelve new ones were copied, with base nets of the same signature reused; ``pending_q`` took its old next state ORed with four signals (4 cells against 5 for the cone).
  The first patch check found three endpoints that still differed and five reused nets refuted, and the second mapping matched: the next state of all 10,082 endpoints equals the ECO netlist's.
- 155 cells were added before repair and 13 base gates that lost every load were removed; the repair of the new logic added 9 (hold), 164 in all, 12 of them flops. No base cell moved (limit 983, 2% of the 49,170 instances without fill and taps).
- The eight new ``pclk`` flops went on ``pclk`` leaves within 2 um of an existing sink; the four ``cfg_q`` flops on ``clk`` leaves, two of them 11 and 13 um from the nearest sink.
  No clock buffer was added.
- The new flops were spliced into the chains of their clock: chain 8 (``pclk``) grew from 163 to 171 flops, chain 3 by one and chain 4 by three.
- 297 nets changed pins and had their wires taken out; the incremental global route of the same session gave them guides, and every other net kept its guides and wires.
- Estimated timing after the patch, with the base's extracted parasitics on every unchanged net: setup +17.0 ps at SS and +145.6 ps at FF, hold +28.2 ps at SS and +6.9 ps at FF, the base's figures; the ECO's own paths +69.6 ps setup and +11.9 ps hold.

Detailed route
==============

Three tries were made.

================================  ==========================================================================
Try                               Result
================================  ==========================================================================
1, the 297 nets among the         stopped in the first iteration with
base's wires                      ``[ERROR DRT-1231] Pin u_xbar.s4_ptr\[55\]$_DFF_P_/SE does not have access
                                  point``, the pin on which run r07's repair stage had stopped, 12 minutes in
2, as 1 with that pin's net       1,129 violations after the first iteration and 408 after the second, then
(``scan_en_leaf3960``) unrouted   DRT-1231 on ``u_resolve.colour_q\[96\]$_DFF_P_/SI`` in the third, 90 minutes in
3, every signal and clock wire    see below
taken out, the guides kept
================================  ==========================================================================

Neither pin was touched by the patch.
A new router session does not always find again the access point by which a base wire reaches its pin, and any such pin stops the router when a worker takes up its net.
The route stage now routes the changed nets among the base's wires first and, on DRT-1231, the whole block again inside the unchanged guides (``flow/route_retry.sh``); the base's repair stage does the same.

The third try took out the wires of 49,567 more nets, kept every guide, and routed the whole block in 139 minutes (six threads): 20,390 violations after the first iteration, 2,646 after the third and none at the end; no antenna violation.
The whole route stage took 8,776 s, against 435 s for the patch.

Finish and figures
==================

``eco/eco_finish.tcl`` filled the gaps, checked supplies and wires, wrote the database, DEF, netlist and SPEF, and the abstract through ``flow/abstract.tcl``; the GDS and the three Liberty views were written as for the base.
Its report (``reports/eco.rpt``) reads:

==========================  ========  ========  ========  ========
Worst slack (ps)            SS setup  SS hold   FF setup  FF hold
==========================  ========  ========  ========  ========
base r07c, extracted        +17.0     +28.2     +145.6    +6.9
ECO, placed, estimated      +17.0     +28.2     +145.6    +6.9
ECO, extracted              +17.0     +29.9     +145.7    +7.6
==========================  ========  ========  ========  ========

The ECO's own paths read +133.1 ps of setup and +9.8 ps of hold after extraction (+69.6 and +11.9 ps estimated at the patch).

Sign-off command and own checks
===============================

The sign-off command ran on the trial block with a copy of ``signoff/msp_eco.toml`` whose paths named the trial's files and r07c's database as the start; the copy was not kept.
It ended SIGNOFF FAIL, 18 checks passed (among them lock, design, bench, coverage, mutants, size, placement, grid, macros, routing, DRC with the stock markers aside, LVS, corners, slack, clocks, sdc, constrained and exceptions).
It reported setup +17.0 ps at SS and hold +6.5 ps at FF.
What failed:

- ``rtl``, ``structure``, ``crossings``, ``equiv``, ``power``, ``ir``, ``frozen`` and ``gatesim`` could not read the netlist: the patch had given a new cell the name of a new net (``eco__11748__added``), and the repair's hold buffers and their nets the same names (``eco_hold10686``), which Verilog does not allow.
  ``goals`` then had no ``cells_added`` or ``cells_moved`` figure, since ``frozen`` gives them.
  The patch now takes a name that is free among both nets and instances, and names the hold buffers and their nets apart.
- ``electrical``, item ``port_buffers``: eleven APB inputs (``apb_paddr[2]`` to ``[4]``, ``apb_penable``, ``apb_psel`` and six more) fed new logic directly, because the patch reused a port's own net where its signature matched.
  The patch now reuses no net of a port, so new logic takes the port buffer's output.
- ``parasitics``: 64 nets, each on a pin of one of the ECO's full-adder cells (``FAx1``, from ``msp_full_adder``), have partial parasitics in the command's extraction, though LVS traced them and DRC passed.
  The cause is not found; the base design has no ``FAx1``.
- ``record``: the copy had no row in ``runs/signoff.csv``.

The patch stage with both changes was run again on r07c (not routed): 155 cells added, none for hold (the first patch's placed ECO paths had -27.4 ps of hold at FF before its nine hold buffers; this one's read the base's figures), 13 removed, none moved, 287 nets changed; no instance shares a name with a net, and no port's own net reaches a new cell (a query of its database, which on the first patch's database found 9 shared names and 29 such loads).

The scan shift simulation could not compile the netlist for the same name clash.
The project's Vt mix (9.19% SLVT), floorplan (14 of 14) and M7 (3 of 3) checks passed; the macro clock check passed 7 of 13 macros, as on r07c (-36.4 ps at SS, +6.2 ps at FF at worst).

The routed picture of the trial block is ``msp_eco_routed.png`` (fill included), made by ``scripts/layout_picture.py`` from its DEF.
