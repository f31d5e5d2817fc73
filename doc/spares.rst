===========================
Spodumene-MSP Spare Cells
===========================

.. sectnum::

Purpose
=======

From release 1.2 the base carries spare cells, so that a later functional change can be made in metal alone, on the base's masks below the first metal.
The first change to use them is the watermark ECO (the ECO revision ``msp_eco``, *Spodumene-MSP Integration Notes*, "Block"), which release 1.1 built by adding cells.
This document derives the spare plan, gives its counts and cost, and lists what is left after the watermark ECO.

The plan is data in ``flow/spare_plan.tcl``, written by ``scripts/spare_plan.py`` from ``flow/spare_patch_cells.txt``.
That list holds every cell that the watermark patch of release 1.1 added (run r21), with its master and placed centre, as ``scripts/spare_patch_cells.tcl`` read them from r21's ECO database and patch report.
``flow/spares.tcl`` places the plan in the base's placement stage.

What the watermark ECO needs
============================

The patch of r21 added 155 cells: 143 gates and 12 scan flops (``SDFHx1``).
By function (a gate in SLVT counts under its function, since an LVT spare of the same function serves it):

=========  =====  =========  =====  =========  =====
Function   Cells  Function   Cells  Function   Cells
=========  =====  =========  =====  =========  =====
INVx1      23     AO21x1     12     OA21x2     9
OR3x1      15     FAx1       14     AND2x2     8
NAND2x1    8      NOR2x1     7      MAJx2      7
AOI21x1    6      OA211x2    6      OR2x2      5
AND4x1     4      OA22x2     4      OA222x2    4
XNOR2x2    4      AND3x1     2      AND5x1     1
AO221x1    1      OAI22x1    1      XOR2x2     1
TIEHIx1    1
=========  =====  =========  =====  =========  =====

The flops are counted by clock and gating branch: eight on ``pclk`` (``u_apb.watermark_q[3:0]`` and ``u_apb.u_cfg_cdc.held_q[36:33]``) and four on the ungated ``clk`` tree (``u_apb.u_cfg_cdc.cfg_q[36:33]``), in ``u_apb`` and its crossing, where ``clk`` sinks are sparse.
None is behind a clock gate.

Where it lands: the free-slot count and the flush request sit beside ``u_stamp_assign``, ``u_alloc`` and ``u_tile_ctrl`` (x 70 to 110 um, y 45 to 100 um), and the register, its read-back and the crossing beside ``u_apb`` (x 105 to 135 um, y 75 to 116 um).

Derivation
==========

ECO clusters
------------

The 155 placed cells are grouped by k-means into twelve groups (the first centres spread over the cells in order of x + y; rounds until no cell changes group, so the plan is the same on every run).
Each group becomes a cluster at its centre with, of each function that its cells use, the next whole number at or above 1.5 times their count, and of each clock the same for its flops.
So every function and clock that the watermark needs is there at least 1.5 times, within the group's reach of where r21 placed its logic.
The reach is the distance from the centre to the group's farthest cell: 1.2 to 4.7 um for the groups in ``u_apb`` and beside the free-slot adder, and 9.3 to 14.3 um for the four sparse groups (``e0``, ``e1``, ``e3``, ``e4``).

=======  ============  =====  ======  ======  ==========================================================  ==============
Cluster  Centre        Reach  Patch   Spares  Gates                                                       Flops
         (um)          (um)   cells
=======  ============  =====  ======  ======  ==========================================================  ==============
e0       82.0, 54.6    13.1   16      27      AND3x1 2, AND4x1 2, AND5x1 2, AO21x1 2, FAx1 5, INVx1 14
e1       88.9, 61.7    13.9   16      26      AND2x2 2, FAx1 11, INVx1 9, MAJx2 2, TIEHIx1 2
e2       96.8, 69.6    4.7    21      35      AO21x1 2, FAx1 6, INVx1 2, MAJx2 8, NOR2x1 6, OA211x2 2,
                                              OA21x2 2, XNOR2x2 5, XOR2x2 2
e3       103.3, 77.0   9.3    10      17      AO21x1 3, AO221x1 2, MAJx2 2, OA21x2 2, OAI22x1 2,          ``clk`` 3
                                              OR3x1 3
e4       84.4, 93.6    14.3   6       11      AND2x2 3, AND4x1 2, AO21x1 2, NOR2x1 2, OA21x2 2
e5       121.3, 92.8   11.4   9       14      AND2x2 6, AOI21x1 5                                         ``clk`` 3
e6       130.5, 103.5  7.3    14      22      AOI21x1 2, NAND2x1 6, OA21x2 6, XNOR2x2 2                   ``pclk`` 6
e7       123.7, 114.3  1.5    12      19      INVx1 3, NAND2x1 5, OR2x2 5, OR3x1 6
e8       126.0, 112.5  1.5    11      19      AOI21x1 2, INVx1 2, OA211x2 2, OA21x2 2, OA222x2 3,         ``pclk`` 2
                                              OA22x2 6
e9       125.2, 114.2  1.2    15      24      AND3x1 2, AND4x1 3, AO21x1 3, OA222x2 2, OR2x2 2,
                                              OR3x1 12
e10      129.3, 110.7  2.8    8       13      INVx1 6, OR2x2 2                                            ``pclk`` 5
e11      127.9, 113.8  1.6    17      29      AND2x2 2, AO21x1 8, AOI21x1 2, NAND2x1 2, NOR2x1 3,
                                              OA211x2 6, OA21x2 2, OA222x2 2, OR3x1 2
=======  ============  =====  ======  ======  ==========================================================  ==============

In all, the ECO clusters hold 256 spares for the 155 cells: 237 gates, 13 ``pclk`` flops against the 8 needed, and 6 ungated ``clk`` flops against the 4 needed.

Grid clusters
-------------

A change not yet known can land anywhere, so a 5 x 4 grid over the core (32.2 x 28.8 um cells) carries the general mix: three inverters, one each of NAND2, NOR2, AND2, OR2, AOI21, OAI21, AO21, OA21, AOI22, an AO22 (with an inverter on the select, the mux function; the kit has no mux cell), XOR2, XNOR2, a full adder (FAx1) and a half adder (HAxp5, the kit's only half adder), a constant one (TIEHIx1), a strong buffer (BUFx12f), and two scan flops of the block's type on the ungated ``clk`` tree.
That is 21 cells a cluster.
A grid point inside a macro, with 3 um around it, moves out of it vertically, and is dropped where that brings it within 15 um of another grid point: the five points over the macro rows leave 15 grid clusters.

Ties, scan and clocks
---------------------

Every gate input of a cluster is tied low through a ``TIELOx1`` of its cluster, one for every twelve cells, and gate outputs are left open.
A spare flop has its ``D`` tied low in the same way, its ``SE`` on ``scan_en`` before the ``scan_en`` tree is built, its ``CLK`` on the clock port's net of its clock before the clock trees are built, so that it hangs on a leaf of the tree that it is counted for, and is stitched into a chain of its clock with the other flops.
An ECO that uses a spare flop therefore touches neither the clock trees, nor the ``scan_en`` tree, nor the chains.
Gates, tie cells and tie nets are ``dont_touch``, so that no repair of the flow sizes, buffers or removes them; flops are not, since a ``dont_touch`` flop stops the clock-tree builder.

The spares go in after global placement, in the placement stage after its tie repair and ahead of the ``scan_en`` tree, electrical repair and legalization: each cluster starts as a compact block around its centre, every cell one cell width from the next, and the legalization packs them among the logic.
Global placement is thus the same as release 1.1's.

Access at the open outputs
--------------------------

A gate's open output has no net in the base, so the base's router is free to run other wires over it, and a later change may find no place where a via can reach the pin without cutting a wire that it keeps.
On run r22 the metal-only route of the watermark ECO (below), with every other wire held, stood at 10 markers after its first try, 8 of them shorts on M2 at the outputs of the spares that it used (NAND2, AND2, MAJ and a TIEHI), one against a clock leaf's wire; its second try, with the 8 signal nets at those markers released, ended with none.
Keeping the access free in the base was tried in trial r23a: routing blockages on M2 and M3 over the middle of each of the 574 open outputs (a full or half adder has two), 54 nm beyond the pin on each side and 108 nm tall.
The base's detailed route then stalled (751 markers after its eighth pass, where r22's had 79 after its fourth and none after its ninth), most likely at the spares' own input pins, which lie within 54 nm of their output, so the blockages were taken out again and the release in the ECO's route stands in for them.

Cost
====

================================  ===========================================
Item                              Figure
================================  ===========================================
Spare cells                       571 (256 in ECO clusters, 315 in grid
                                  clusters), of them 49 scan flops
Tie cells                         57 ``TIELOx1``
All, against the limit            628, 1.4% of the base's placed cells; the
                                  limit is 3%
Area                              77.5 um\ :sup:`2` (cell outlines, from the
                                  placed database of run r22)
================================  ===========================================

Leakage at TT, from the sign-off command's power check on the workload, read 1.7793 mW on the base with spares (run r22) against 1.7784 mW on release 1.1 (r21), 0.9 uW more; cell area read 6,693.0 against 6,619.2 um\ :sup:`2`, of which the spares are 77.5 um\ :sup:`2` and the rest follows from the different repair of the two runs.
The figures of r22 against r21 are in the record of run r22.

How the watermark ECO uses them
===============================

The ECO's patch stage, with ``ECO_SPARES=1``, copies the changed registers' next-state logic from the ECO netlist as before, and then hands each copied gate's connections to the nearest free spare of its function and deletes the copy; each new register's ``D`` and loads go to the nearest free spare flop of its clock, which then takes the register's name from the ECO netlist.
A base gate whose loads the change takes stays in place with its output open, as a spare for a later change.
The patch report (``reports/1_patch.rpt`` of the ECO layout) lists each spare used with its master, place, distance from the copied cell's first placement guess and the cell or register that it serves, the base gates left unloaded, and the spares left by function and cluster.

On r24's base this mapping does not meet timing.
The watermark's free-count adder and compare into ``u_tile_ctrl.flush_req_q`` run through 17 spares in ten clusters (``spare_e1`` to ``spare_e8``, ``spare_g12`` to ``spare_g32``), and after the route and extraction the path from ``u_stamp_assign.free_count_q[10]`` missed setup at SS by 240.9 ps (run r24g), while the same logic as new cells placed beside its registers met it in release 1.1 (+48.8 ps).
The spares' single drive and the wires between clusters give the delay: the path's two full adders alone take 361 ps, and one base gate (``_53152_``, an AOI21x1) that drives four spare inputs across the die broke the slew limit on 16 pins (up to 360.7 ps against 320).
The ECO revision is therefore built with ``ECO_SPARES=0`` (the default), and the spares stay in the base for a smaller later change.

The route on spares
-------------------

The route stage (``eco/eco_route_hold.sh`` with ``eco/eco_route_hold.tcl``) routes only the changed nets, in three sessions.
The router moves the wires of ordinary nets beside the ones it routes, whatever their wire type: on r22, a route that held every other net as a wire of type ``FIXED`` routed the same 436 nets again in each of its tries and stood at 11 to 20 markers (attempt 1, with ``eco/eco_route_spare.tcl`` of commit ``4adf7b7``).
Here the held nets are no ordinary nets at all:

1. The patched database is written as DEF with the spares' output blockages lifted, and ``eco/def_hold.py`` writes a copy in which every routed net but the changed ones is a special net, its wires special wires of the same shapes (segments of the same width and extension, the same vias, and each patch as a segment of its shape).
2. A scratch database is read from the kit's LEFs and that copy, and the changed nets are routed globally and in detail among the special wiring, which the router reads as fixed metal and neither rips up nor checks against itself.
3. ``eco/def_routes.py`` takes the changed nets' wires from the routed DEF, and they are encoded on the same nets of the patched database, which is otherwise not touched.

The clock tree's non-default rule (double spacing) is kept between new wires and the 26 upper clock nets by widening, in the scratch copy only, each of their segments that does not taper to a pin by the rule's spacing less the layer's least spacing on both sides: the router then keeps its least spacing from the widened shape, which is the rule's spacing from the real wire.
The router does not hold a new wire to the kit's corner spacing rule against special wiring (20 nm on M2 and M3 from a convex corner, against a least spacing of 18 nm), so each end of a clock net's segment on M2 and M3, where its convex corners lie, gets a box of its end cap widened by the 2 nm difference (trial r23f of run r23; widening whole clock segments, r23e, closed the base's own access beside a clock wire); the held signal nets get none, since with their segments widened the scratch route stood at 722 markers after five passes (trial r22h).
After the splice, a rule check of the patched block over the box of the routed nets' cells, 3 um larger on every side, with each marker that names a routed net confirmed in a box of 6 um around it, finds the corner markers against held signal wires, and releases those nets for the next try.
Where the clock net tapers to a pin, as the base's own route does, the rule is not applied, and the base's clock-to-rail spacing lies between two pieces of held metal, which the router does not check, so it stays as the base has it.
A try whose markers name a routed net, in the scratch route or in the check after the splice, releases the held signal nets that they name (never a clock net): the next try routes them again with the changed nets, and each is counted in ``2_route_released.txt`` of the ECO layout; after five tries, or when a try names no new net, the stage fails.
The patch leaves out every spare gate whose open output lies under a clock net's M2 wire (75 of the 522 spare gates on r22), since no release can clear such a pin: on r22 the TIEHI ``spare_e1_TIEHIx1_1``, which ``clknet_leaf_339_clk`` crosses, was the one marker left after the release.
A clock net among the nets to route, or a net of two pins or more that has no wire and is not among them, stops the stage before it routes.
The patch stage counts a net as changed only if its pins changed beyond the renaming of a spare flop, so the clock, ``scan_en`` and scan-input nets of the twelve renamed flops keep their wires (on r22 they were taken for changed, and 8 clock leaves, 6 ``scan_en`` leaves and 10 nets of the chains lost their wires), and a net that the patch did not change but that came out of it without a wire takes its wire back from the start database (two nets on r22).

What is left after the watermark ECO
====================================

On r22 the watermark ECO used 156 spares: 144 gates and 12 flops (8 on ``pclk``, 4 on ``clk``).
Left for a later change, in all clusters (of them in the grid clusters, from the general mix, at least the counts of the grid column of the derivation):

==========  ====  ==========  ====  ==========  ====  ==========  ====
Function    Left  Function    Left  Function    Left  Function    Left
==========  ====  ==========  ====  ==========  ====  ==========  ====
INVx1       58    AO21x1      23    FAx1        23    OA21x2      22
AOI21x1     20    NAND2x1     20    AND2x2      19    NOR2x1      19
OR2x2       19    XNOR2x2     18    TIEHIx1     16    XOR2x2      16
AO22x1      15    AOI22x1     15    BUFx12f     15    HAxp5       15
OAI21x1     15    OR3x1       8     MAJx2       5     OA211x2     4
AND4x1      3     OA222x2     3     AND3x1      2     OA22x2      2
AND5x1      1     AO221x1     1     OAI22x1     1
==========  ====  ==========  ====  ==========  ====  ==========  ====

Scan flops left: 32 on the ungated ``clk`` tree (30 of them in the grid clusters) and 5 on ``pclk``, 415 spares in all.
On r23 the patch again used 156 spares, and left out 76 of the 522 spare gates, whose open output lies under a clock net's M2 wire (r23's patch report lists them); the table above counts those among the spares left, though a later change reaches them only if its route can reach their output beside the clock wire.
The five base gates that the ECO left unloaded stay in place with their inputs on their old nets.
