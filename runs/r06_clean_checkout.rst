==========================================================
Run r06: make signoff from a clean checkout, macro clocks
==========================================================

This run is ``make signoff FLOW_THREADS=8`` in a fresh clone of commit ``1b87dc1`` with an empty build folder: synthesis, floorplan, power grid, scan flop swap, placement, scan stitching, clock trees, global and detailed routing, finish, GDS, LEF, the Liberty views at SS, TT and FF, the pin order file, then ``signoff run signoff/msp.toml -j 8`` and the project's own checks, in one command.
It carries three changes against r05: the pool bank clock gates moved up the tree (design review R9, below), a hold margin of 12 ps in the global-route repair (5 ps in r05), and the TT Liberty view and pin order file.
The first pass (r06a) ran to the end in 2 h 43 min of wall time (12:38 to 15:21), with the stages below.

========================  ===========  ===========================================
Stage                     Ended        Note
========================  ===========  ===========================================
synthesis                 12:41        42,446 cells
floorplan to placement    12:49        global placement 6 minutes
scan stitching            12:50        nine chains
clock trees and repair    12:58        858 hold buffers
global route and repair   13:11        no overflow; 881 hold buffers
detailed route            14:45        0 violations; 94 minutes beside another run
finish, GDS, views        14:54
sign-off command          about 15:15  SIGNOFF FAIL, electrical (slew)
own checks                15:21        7 passed, 2 failed
========================  ===========  ===========================================

Macro clocks (design review R9)
-------------------------------

In r05 each pool bank's gate output was the earliest net that its macros could be fed from, and the macros came up to 8.1 ps after the registers' mean at SS.
This run puts each bank's registers behind one more BUFx12 just below the gate, and feeds the gate from a net further up the tree that is earlier by what that buffer adds, so the bank's registers keep the latency that the tree builder gave them and the gate output comes a buffer's delay earlier.
The feed is chosen by the arrival model of the macro feeds and corrected until the register branch is within 3 ps of its old latency (``flow/cts.tcl``, "Pool bank gates moved up the tree"):

.. code-block:: text

   cts: u_pool0.u_gate.u_icg pass 1, branch +21.0 ps, gate clock 343.3 ps from delaynet_12_clk
   cts: u_pool0.u_gate.u_icg pass 2, branch +5.6 ps, gate clock 324.1 ps from clknet_1_0_0_clk_regs
   cts: u_pool0.u_gate.u_icg pass 3, branch +1.5 ps, gate clock 319.9 ps from delaynet_20_clk
   cts: u_pool1.u_gate.u_icg pass 3, branch +0.4 ps, gate clock 317.8 ps from delaynet_11_clk
   cts: removing delaybuf_12_clk, which no longer drives a load

With BUFx12 macro buffers (first trial, same tree), bank 0's macros stayed on their gate output at 11 ps after the aim of 15 ps before the mean, at placement parasitics.
The macro buffers are therefore BUFx16f, which the kit's Liberty gives 38 ps into the macros' 50 fF at SS against 48 ps for BUFx12, and the feed search now judges both corners: a macro is taken again until it lies 3 to 27 ps before the mean at SS and at FF.
At placement parasitics after repair (``7_macro_clocks_final.rpt``) every macro was 12.7 to 20.5 ps before the mean at SS and 2.3 to 10.6 ps before it at FF.

On the finished block with extracted parasitics (``scripts/check_macro_clocks.tcl``, pin arrival minus the register mean, ps), 12 of the 13 macros pass:

.. code-block:: text

   PASS  u_base0.u_ram       rclk slow   -12.3  rclk fast    -3.0  wclk slow   -11.4  wclk fast    -2.1 ps
   PASS  u_pool0.u_hi.u_ram  rclk slow   -19.0  rclk fast    -7.5  wclk slow   -19.0  wclk fast    -7.6 ps
   PASS  u_pool0.u_lo.u_ram  rclk slow   -21.4  rclk fast    -9.8  wclk slow   -21.5  wclk fast    -9.8 ps
   FAIL  u_pool1.u_hi.u_ram  rclk slow    -4.4  rclk fast    +1.5  wclk slow    -4.5  wclk fast    +1.4 ps  (late at fast)

``u_pool1.u_hi`` is fed from its bank's register branch (the new BUFx12's output, about 19 um from its pins), because the gate output was predicted 3.7 ps too early at SS; after routing it came 8 ps later than at placement.
Its two choices are about 21 ps apart, so no feed of its branch puts it in the window at both corners with the margin that the change from placement to routing needs.
This is the third approach to design review R9 (r04: macros hung on the register tree; r05: ICGx4 gates and a corrected feed model; r06: gates moved up the tree and stronger macro buffers), and the miss fell from nine macros to one, by 1.5 ps at FF.
It stays in ``signoff/pending`` with that figure.

Sign-off (r06a)
---------------

The sign-off command failed one item group:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 260 s
           fail slew/func/FF: 14 pins over; worst _55035_/A 0.3292 ns (at most 0.32), _55036_/A1 0.3292 ns (at most 0.32)
           fail slew/shift/FF: 14 pins over; worst _55035_/A 0.3292 ns (at most 0.32), _55036_/A1 0.3292 ns (at most 0.32)
   SIGNOFF FAIL msp (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels

The 14 pins are loads of one net, ``net3570``, which a placement buffer (``place3570``, BUFx10) drives to 85 gate inputs; the flow's own extraction after detailed routing read the same 14 misses (``9_route.rpt``), and the global-route repair, which keeps a slew margin of 20%, had met it on its estimates.
``lock`` was not applicable in the clone, which has no lock folder beside it; the working checkout compares it.

==============================  ==============================================
Figure (r06a)                   Value
==============================  ==============================================
Setup slack, func               +13.6 ps SS, +188.3 ps TT, +252.9 ps FF
Setup slack, shift              +728.6 ps SS
Hold slack, func and shift      +17.0 ps SS, +13.6 ps TT, +3.4 ps FF
Clock latency / skew (SS)       406 ps / 79.1 ps; clock slew 24.8 ps
Port skew                       39.8 ps
Router violations, DRC          0, 0 (27,499 stock markers not judged)
Static IR drop                  1.12% (7.85 mV)
Power (workload)                80.3 mW, of which macros 60.1 mW
Coverage, lines / branches      99.1% / 98.6%
Mutants, all / control          100% / 95%
Placed cells, utilization       45,381, 54.0%
Clock tree cells                1,182 (502 clkbuf, 637 clkload, 26 delaybuf, 13 macro and 4 gate-branch buffers)
Hold buffers                    1,739 (858 after the tree, 881 at global route)
Wire length, vias               379,858 um, 548,325
==============================  ==============================================

The project's own checks in the same command: four-state simulation, allocator match, latency, Vt mix (9.94% SLVT), floorplan, scan shift simulation and M7 reservation (851 of 2,552 tracks, 33.3%) passed; the sign-off command and the macro clock check failed (``7 passed, 2 failed``).

Repair stage and second pass (r06b)
-----------------------------------

The slew miss called for a repair on the routed block, which the flow did not have in a working form (the in-session repair of ``flow/eco_fix.tcl`` reroutes the whole block and writes its database after extraction).
The new stage ``flow/eco_route.tcl`` (``make eco``, ``9_2_eco.odb``) reads the routed database and its extraction, and passes the database on unchanged when there is no setup, hold or slew miss.
Otherwise it first swaps the drivers of slew misses to their SLVT twins, which changes no wire, and takes the swaps back if misses remain; then it locks every placed cell, repairs, legalizes only new and resized cells, takes out the wires of every net whose pins changed, and routes them with the incremental global route and the detailed router.
A trial on a copy of the r06a database (six threads, an earlier version of the script) took 55 minutes of detailed routing for one buffer, since the router in a new session works over the whole block (185 violations after its first pass, 0 at the end), and its closing extraction stopped once with STA-0562 after the database had been written; the extraction was kept in the version that r06b ran, where it worked, and has since been left to the finish stage.

``make signoff`` was then run again in the same clone after ``git pull`` to commit ``4252805`` (15:22 to 16:50): the content stamps kept every stage up to detailed routing, and the repair stage, finish, GDS, views, sign-off command and own checks ran.

.. code-block:: text

   eco_route: extracted setup 13.6 ps, hold 3.4 ps, 14 slew misses
   eco_route: place3570 BUFx10_ASAP7_75t_L -> BUFx10_ASAP7_75t_SL
   eco_route: after 1 Vt swaps, setup 13.6 ps, hold 3.4 ps, 14 slew misses
   eco_route: misses remain, so the Vt swaps are taken back
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   eco_route: wires of 1 nets taken out
   [INFO DRT-0267] cpu time = 04:55:24, elapsed time = 00:41:21, memory = 17481.41 (MB), peak = 19904.01 (MB)
   eco_route: after repair, setup 13.7 ps, hold 3.5 ps, 0 slew misses

The SLVT twin took only 2 ps off the 9 ps miss, because the 85-load net's wire sets the slew at its far loads.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 222 s
   PASS  drc          3 of 3 items passed, 952 s
   SIGNOFF PASS msp: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

==============================  ==============================================
Figure (r06b)                   Value
==============================  ==============================================
Setup slack, func               +13.7 ps SS, +188.2 ps TT, +253.2 ps FF
Setup slack, shift              +728.6 ps SS
Hold slack, func and shift      +16.7 ps SS, +13.5 ps TT, +3.5 ps FF
Clock latency / skew (SS)       406 ps / 78.6 ps; clock slew 24.8 ps
Port skew                       39.1 ps
Router violations, DRC          0, 0 (27,514 stock markers not judged)
Static IR drop                  1.12% (7.85 mV)
Power (workload)                80.3 mW, of which macros 60.1 mW
Coverage, lines / branches      99.1% / 98.6%
Mutants, all / control          100% / 95%
Placed cells, utilization       45,382, 54.0%
Wire length, vias               379,872 um, 548,387
==============================  ==============================================

The own checks of ``make signoff`` on the r06b block: four-state simulation, allocator match, latency, Vt mix (9.94% SLVT), floorplan, scan shift simulation and M7 reservation passed, and the macro clock check failed on ``u_pool1.u_hi`` alone (``8 passed, 1 failed``):

.. code-block:: text

   FAIL  u_pool1.u_hi.u_ram  rclk slow    -4.7  rclk fast    +1.3  wclk slow    -4.8  wclk fast    +1.2 ps  (late at fast)
   PASS  u_pool1.u_lo.u_ram  rclk slow   -10.3  rclk fast    -3.9  wclk slow   -10.4  wclk fast    -3.9 ps

``msp_routed.png`` is the finished database of r06b.

``signoff run signoff/msp.toml -j 8 --record --out build/signoff/rec`` was then run on the same r06b database and GDS (16:43 to 17:03): SIGNOFF PASS, 28 passed, with ``record`` not applicable since it wrote ``runs/signoff.csv`` rather than comparing it.
