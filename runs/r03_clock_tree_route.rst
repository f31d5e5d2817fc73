================================================
Run r03: scan stitching, clock trees and routing
================================================

This run took a placed database through scan stitching, the clock trees, global routing with repair and detailed routing (``make stitch cts grt route``).
Its placed database came from the floorplan scripts of commit 75661e2 (five M7 bands), before the pin placement of commit 46c0993, so it is not exactly what the committed placement scripts give today.
The run decided the clock and routing settings of the back end; a rerun on the frozen placement is still to come.

Clock trees
-----------

The trees use BUFx12 buffers with clock wires estimated on M5, and every macro is clocked from a buffer of its own that is fed at the register tree's latency (design review R9).
Hold repair at the slow and fast corners then inserted 1,275 hold buffers after the tree and 407 more at global route, 1,682 in all, most of them at macro inputs.
The lines below are from the clock-tree log.

.. code-block:: text

   [INFO CTS-0018]     Created 484 clock buffers.
   [INFO RSZ-0046] Found 1417 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -50.270 | -21154.729 | u_pool0.u_hi.u_ram/raddr_in[5]
       final |       1 |    1275 |            0 |    +1.3% |  10.009 |   0.000 | u_resolve.u_skid.rs_data[224]$_DFF_P_/SI
   worst slack max 37.85
   worst slack min 8.49

The worst hold endpoint before repair was a pool macro's address pin, 50 ps short, which is the macro's 50 ps hold time against a register launching at the same edge.

Routing
-------

Global routing found no overflow on any layer, with M2 the fullest at 43.9% and M7 at 4.3%.
Repair at global-route parasitics left setup and hold met at both corners.
Detailed routing started with 18,805 markers, mostly M2 end-of-line spacing, and converged to none after eight iterations in 104 minutes on eight threads.

.. code-block:: text

   Total          2242993        645496           28.78%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The table below gives the figures of the run.

======================================  ===========================
Figure                                  Value
======================================  ===========================
Clock buffers (clk)                     484
Hold buffers                            1,682
Worst setup slack after the tree (SS)   +37.9 ps
Worst hold slack after the tree         +8.5 ps
Global-route overflow                   0
Worst setup slack at global route (SS)  +6.4 ps
Worst hold slack at global route        +4.9 ps
Cells without taps                      44,131
Design area, cells and macros           9,930 um2 (54%)
Detailed-route markers                  0 after 8 iterations
Antenna violations                      0
======================================  ===========================

Not done in this run: the finish stage (fill and the final database), the GDS, extracted timing and the sign-off run.
