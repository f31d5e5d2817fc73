============
Run records
============

Each run below decided something, and each has a record in this folder.
Slack is at the slow corner (SS, 0.63 V, 100 C) for setup and as stated for hold, in ps.
A dash means that the stage did not produce the figure.

====  ==========  ==============  ========  =====  =============  =========  ========  ========  ========================
Run   RTL commit  Stage reached   WNS       TNS    Worst hold     Overflow   DRC       Area um2  Record
====  ==========  ==============  ========  =====  =============  =========  ========  ========  ========================
r01   9f55ff5     synthesis       --        --     --             --         --        8,908     r01_synthesis.rst
r02   9f55ff5     placement       0         0      +26.7 (SS)     0 (trial)  --        9,577     r02_placement.rst
r03   9f55ff5     detailed route  0         0      +4.9 (SS, FF)  0          0 router  9,930     r03_clock_tree_route.rst
r04   9f55ff5     sign-off        0 (func)  0      -106 (SS)      0          0         9,832     r04_first_signoff.rst
r05a  9f55ff5     sign-off        0         0      +1.3 (FF)      0          11,597    9,895     r05_frozen_back_end.rst
r05b  9f55ff5     sign-off        0         0      +1.3 (FF)      0          0         9,895     r05_frozen_back_end.rst
r05c  9f55ff5     sign-off        0         0      +1.3 (FF)      0          0         9,895     r05_frozen_back_end.rst
r06a  9f55ff5     sign-off        0         0      +3.4 (FF)      0          0         9,920     r06_clean_checkout.rst
r06b  9f55ff5     sign-off        0         0      +3.5 (FF)      0          0         9,920     r06_clean_checkout.rst
r07a  9f55ff5     repair stage    0         0      +6.9 (FF)      0          0 router  10,183    r07_closure.rst
r07b  9f55ff5     repair stage    --        --     --             --         --        --        r07_closure.rst
r07c  9f55ff5     sign-off        0         0      +6.9 (FF)      0          0         10,183    r07_closure.rst
r07e  9f55ff5     ECO trial       0         0      +6.5 (FF)      --         0         10,201    r07e_eco_trial.rst
r08   9f55ff5     detailed route  --        --     --             0          --        10,281    r09_clean_checkout.rst
r09   9f55ff5     repair stage    -3.7      -3.7   +8.4 (FF)      0          0 router  10,299    r09_clean_checkout.rst
r09d  9f55ff5     sign-off        0         0      +8.4 (FF)      0          0         10,201    r09_clean_checkout.rst
r09e  9f55ff5     ECO patch       --        --     --             --         --        --        r09e_eco_trial.rst
r12   9f55ff5     detailed route  0         0      +9.1 (FF)      0          --        --        r09_clean_checkout.rst
r13   9f55ff5     sign-off        0         0      +8.4 (FF)      0          0         10,201    r13_clean_checkout.rst
r13e  9f55ff5     ECO sign-off    0         0      +6.9 (FF)      0          0         10,219    r13_eco.rst
r14   9f55ff5     sign-off        0         0      +8.4 (FF)      0          0         10,201    r14_release.rst
r14e  9f55ff5     ECO sign-off    0         0      +6.9 (FF)      0          0         10,219    r14_release.rst
r15a  9f55ff5     clock tree      --        --     --             --         --        --        r15_clock_tree.rst
r15b  9f55ff5     clock tree      --        --     --             --         --        --        r15_clock_tree.rst
r15c  9f55ff5     clock tree      --        --     --             --         --        --        r15_clock_tree.rst
r15d  9f55ff5     clock tree      --        --     --             --         --        --        r15_clock_tree.rst
r15e  9f55ff5     clock tree      --        --     --             --         --        --        r15_clock_tree.rst
r15   9f55ff5     global route    0         0      +11.3 (est.)   0          --        10,344    r15_clock_tree.rst
r16   9f55ff5     global route    0         0      +12.0 (est.)   0          --        10,342    r15_clock_tree.rst
r17   9f55ff5     sign-off        0         0      +7.0 (FF)      0          0         10,017    r15_clock_tree.rst
r17e  9f55ff5     ECO sign-off    0         0      +7.2 (FF)      0          0         10,035    r15_clock_tree.rst
r18a  9f55ff5     global route    0         0      +12.0 (est.)   0          --        9,994     r18_leaf_split.rst
r18   9f55ff5     sign-off        0         0      +6.9 (FF)      0          0         9,994     r18_leaf_split.rst
r18e  9f55ff5     ECO route       --        --     --             --         --        --        r18_leaf_split.rst
r19   9f55ff5     sign-off        0         0      +6.9 (FF)      0          0         9,994     r19_release_candidate.rst
r19e  9f55ff5     ECO sign-off    0         0      +6.8 (FF)      0          --        --        r19_release_candidate.rst
r20   9f55ff5     sign-off        0         0      +6.9 (FF)      0          0         9,994     r20_release_candidate.rst
r20e  9f55ff5     ECO sign-off    0         0      +6.8 (FF)      0          1         --        r20_release_candidate.rst
r21   9f55ff5     sign-off        0         0      +6.9 (FF)      0          0         9,994     r21_release.rst
r21e  9f55ff5     ECO sign-off    0         0      +6.8 (FF)      0          0         10,012    r21_release.rst
r22a  9f55ff5     clock tree      --        --     --             --         --        --        r22_spares.rst
r22b  9f55ff5     leaf split      --        --     --             --         --        --        r22_spares.rst
r22c  9f55ff5     sign-off        0         0      +6.2 (FF)      0          0         9,915     r22_spares.rst
r22   9f55ff5     sign-off        0         0      -0.8 (FF)      0          0         9,970     r22_spares.rst
r22e  9f55ff5     ECO route       --        --     --             --         --        --        r22_spares.rst
r22f  9f55ff5     ECO route       --        --     --             --         --        --        r23_spares.rst
r22g  9f55ff5     ECO route       --        --     --             --         --        --        r23_spares.rst
r22h  9f55ff5     ECO route       --        --     --             --         --        --        r23_spares.rst
r23a  9f55ff5     detailed route  --        --     --             0          751       --        r23_spares.rst
r23   9f55ff5     sign-off        0         0      +7.1 (FF)      0          0         9,995     r23_spares.rst
r23e  9f55ff5     ECO route       --        --     --             --         --        --        r23_spares.rst
r23f  9f55ff5     ECO route       --        --     --             --         --        --        r23_spares.rst
r23g  9f55ff5     ECO route       --        --     --             --         --        --        r23_spares.rst
r24   8734d23     sign-off        0         0      +8.1 (FF)      0          0         9,982     r24_abandoned_write.rst
r24e  8734d23     ECO route       --        --     --             --         2          --        r24_abandoned_write.rst
r24f  8734d23     ECO route       --        --     --             --         --        --        r24_abandoned_write.rst
r24g  8734d23     ECO finish      -240.9    -241   +2.7 (FF)      --         0         --        r24_abandoned_write.rst
r24h  8734d23     ECO route       --        --     --             --         3         --        r24_abandoned_write.rst
r24i  8734d23     ECO sign-off    0         0      +6.1 (FF)      0          0         9,999     r24_abandoned_write.rst
r24j  8734d23     ECO route       --        --     --             --         1         --        r24_abandoned_write.rst
r24k  8734d23     ECO sign-off    0         0      +7.9 (FF)      0          0         9,999     r24_abandoned_write.rst
r25   8734d23     sign-off        0         0      +8.1 (FF)      0          0         9,982     r25_release.rst
r25e  8734d23     ECO sign-off    0         0      +7.9 (FF)      0          0         9,999     r25_release.rst
====  ==========  ==============  ========  =====  =============  =========  ========  ========  ========================

Areas count the standard cells and the 13 macros (3,277 um2).
The pictures ``msp_placed.png`` (cells by unit, spare cells white and framed, on the placed database) and ``msp_routed.png`` (a colour per metal layer, no fill, ``scripts/routed_picture.py``) are made by ``make pictures`` (``flow/pictures.mk``) and come from run r24; ``msp_routed_window.png`` is r24's wiring in the window x 118 to 136 um, y 98 to 116 um, drawn by the same script (``python3 scripts/routed_picture.py build/flow/10_final.def runs/msp_routed_window.png 1200 118 98 136 116``); ``msp_clock_tree.png`` (the clock trees by arrival at SS) comes from run r24.
The slack of r03 is at global-route parasitics; r04 is the sign-off command's extracted timing of the same routed database, whose functional setup is met and whose worst hold is on six scan inputs.
Run r05 rebuilt the block on the frozen outline with the committed scripts; r05a, r05b and r05c are its three sign-off runs (worst setup slack +18.9 ps at SS), as its record explains: r05a was finished from a database that had lost the router's patches, r05b from the right one, and r05c after the GDS stream was corrected.
``r05_worst_paths.rst`` holds the worst setup path at SS and the worst hold paths at SS and FF of r05.
Run r06 is ``make signoff`` from a clean checkout of commit ``1b87dc1`` (pool bank gates moved up the tree for design review R9, 12 ps hold margin at global route); r06a is its first pass, which ran to the end with the sign-off command failing on 14 slew pins (worst setup slack +13.6 ps at SS).
r06b is its second pass from the new repair stage on the routed block, which met the slew miss with one buffer: SIGNOFF PASS (worst setup slack +13.7 ps at SS), with the project's macro clock check failing on one macro.
Run r07 is ``make signoff`` from a clean checkout of commit ``c1293e5`` (designed pin order, reset pins and ``scan_en`` timed, ``scan_en`` tree, 18 ps hold margin at global route).
Its first pass (r07a) and a second with a changed repair stage (r07b) stopped in the repair stage with DRT-1231; the third (r07c) finished the routed database without the repair, and the sign-off command failed on one net's slew and on the record file.
r07a's slack is the extraction of the routing stage; r07c's is the sign-off command's.
``msp_routed.png`` is now the finished database of r07c (fill included), made by ``scripts/layout_picture.py``.
Run r07e is a trial of the ECO revision's physical stage on r07c's finished database, before the final base block exists.
Run r08 is a clean checkout of commit ``0981f6b``, stopped in detailed routing; run r09 is a clean checkout of ``f897873``, whose global-route repair keeps a 35% slew margin and whose repair stage routes the whole block again after a DRT-1231 stop (``r09_clean_checkout.rst``).
The areas of r08 and r09 are at global route, and r09's slack is the routing stage's extraction before the repair stage, whose one Vt swap read +3.9 ps.
Run r09d took r09's routed database through the corrected repair stage (commit ``b43e9d5``) and the finish stage; the sign-off command, without ``--record``, failed only on two pending rows that no longer covered a miss; its slack is the sign-off command's.
Run r09e is a trial of the ECO's physical stage on r09d's finished block, stopped in its second routing try by a shutdown of the machine (``r09e_eco_trial.rst``).
Run r12 is a clean checkout of ``5e9498b`` at eight threads, which gave r09's figures again through global route (setup +4.90 ps, hold +9.14 ps at FF, estimated) and was stopped in detailed routing by the same shutdown; its slack is the global route's estimate.
Run r13 is ``make signoff`` from a fresh clone of ``996f444`` (moved to ``26bfcb1``, a change of the ECO's finish stage only, before any stage that reads it) with an empty build folder at eight threads: SIGNOFF PASS for ``msp`` with ``--record``, which wrote ``runs/signoff.csv``; it repeated r09d's block exactly (``r13_clean_checkout.rst``).
``msp_routed.png`` was then the finished database of r13 (fill included), made by ``scripts/layout_picture.py``.
Run r14 is ``make signoff`` from a fresh clone of ``0e5a6ef``, the release 1.0 commit, with no change during the run: SIGNOFF PASS for ``msp`` (r14) and ``msp_eco`` (r14e), with the same figures as r13, and ``signoff run --release`` passed on both (``r14_release.rst``).
Runs r15a to r15e are trials of the rebuilt clock tree at the clock-tree stage on r14's scanned placement, without timing repair; runs r15 and r16 went on to global route and were stopped there, and r17 is ``make signoff`` from a fresh clone of ``06d9faf`` that started from r14's databases up to scan stitching and r16's clock-tree database (``r14_clock_tree.rst``, ``r15_clock_tree.rst``).
The slack of r15 and r16 is the global route's estimate after repair.
Run r19 is ``make signoff`` from a fresh clone of ``12e939a``; its ECO revision (r19e) failed, since its route moved clock wires. Run r20 is a fresh clone of ``9fa3033`` whose ECO route was that of ``25a47c5`` (clock wires fixed for the router); its ECO sign-off (r20e) failed on one routing marker beside a clock wire, which the stage of ``eb3ffae`` mends; the DRC column of r20e counts that marker of the routing check (``r20_release_candidate.rst``).
Run r21 is ``make signoff`` from a fresh clone of ``eb3ffae``, the release 1.1 commit, with no change during the run: SIGNOFF PASS for ``msp`` (r21) and ``msp_eco`` (r21e), and ``signoff run --release`` passed on both (``r21_release.rst``).
Run r22 built the base with spare cells in the working repository at eight threads: r22a to r22c are its clock-tree trials (spare flops as the builder's sinks; hung on leaves after the tree, with and without the builder's dummy loads), r22c was taken on to sign-off, and r22 is r22b's stage taken on to sign-off, which failed on hold at FF and on clock slew; r22e is its ECO on spares, whose route stage had not ended when the record was written (``r22_spares.rst``).
Runs r22f to r22h are trials of the ECO's second route stage (every other net held as special wiring) on r22's finished block; r23a is a trial of routing blockages over the spares' open outputs, stopped in detailed routing with 751 router markers (the DRC column); r23 takes r22's clock-tree database on with the input-port hold margin and the slew split to sign-off (SIGNOFF PASS ``msp`` with ``--record``), and r23e is its ECO, whose route stage did not end without markers, nor did it in trial r23f with the clock wires widened at their ends only, nor in r23g with every held wire so (``r23_spares.rst``).
Run r24 laid the block out again from the RTL mended for an APB write that ``presetn`` abandons (commit ``8734d23``) in the working repository at eight threads, to SIGNOFF PASS for ``msp`` with ``--record``; r24e is its ECO on the spares with every signal net routed again, whose rule check beside the clock wires stopped on two corner markers that no base metal could mend (the DRC column), r24f the same ECO with the route kept off those two places, and r24g the ECO on the spares routed with the M4 place kept out, its M2 marker mended by the rule check, finished with setup -240.9 ps at SS and not signed off. r24h is the ECO with added cells, whose rule check stopped on three shorts between new flops' scan-enable pins and clock wires (the DRC column), and r24i the same with the new cells kept off the clock wires and one hold swap, to SIGNOFF PASS for ``msp_eco`` with ``--record``; r24j routed with obstructions beside the upper clock nets and stopped in its rule check on one marker (the DRC column), and r24k, with that place kept out, signed off as ``msp_eco`` with ``--record`` and is the ECO revision whose views are committed (``r24_abandoned_write.rst``).
Runs r25 and r25e are the release pass of release 1.1.1 (commit ``5e86931``): one ``make signoff`` from a fresh clone with an empty build folder, which reproduced r24 and r24k byte for byte in the netlists and views and signed both revisions off, with ``signoff run --release`` on both (``r25_release.rst``).
Row r13e is the ECO revision that the same ``make signoff`` built on r13's finished block and signed off as ``msp_eco`` (``r13_eco.rst``). ``msp_eco_cells.png`` (added cells and changed nets, ``make eco-pictures``) and ``msp_eco_routed.png`` (the wiring in the window x 118 to 136 um, y 98 to 116 um) come from r24k's finished database.

RTL freeze
----------

The RTL is frozen at commit ``9f55ff5`` (``RESOLVE_LANES`` = 8).
No sign-off item of r04, no review row and no failing test called for a later RTL change.
The outline is fixed in the floorplan script from this RTL's synthesis, as the specification ("Floorplan", "Outline") derives it at 48% starting utilization and 1.4:1:

======  ==========  ===========  ==================
Box     Width (um)  Height (um)  Area (um2)
======  ==========  ===========  ==================
Core    161.190     115.020      18,540.1
Die     163.350     117.180      19,141.4
======  ==========  ===========  ==================

A later RTL change needs a reason from a report, a review or a failing test, and is recorded here with it.
