====================================================
Run r02: floorplan, power grid, scan swap, placement
====================================================

This run took the netlist of r01 through the project's own stages (``make place``): the floorplan, the power grid, the swap of every flop to its SDFH scan twin, global placement and legalization.
Timing is at the slow corner (SS, 0.63 V, 100 C) with scan flops, clock gates, the 5% derates, the 10% derate on the typical-only macro views, 35 ps setup and 8 ps hold uncertainty, ideal clocks and placement-estimated parasitics.

Floorplan
---------

The outline comes from the synthesized cells and the macros over the core at 48% (design review R11).
The base-colour and pointer macros form a row along the north edge, west of centre, and the pool macros a row along the south edge from x = 54.1 um to the east end.
Every macro is in R0 or MY, with its pin edge facing its partner across a channel of at least 8 um.
The lines below are from the floorplan log.

.. code-block:: text

   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 163.350 117.180 ) um
   [INFO IFP-0101] Core BBox: (  1.080  1.080 ) ( 162.270 116.100 ) um
   [INFO IFP-0104] Effective utilization:                0.480
   floorplan: cells 5631.2 um2, macros 3277.1 um2
   floorplan: north channels 8.640 um, pool channels 8.046 um, pool row from x = 54.080 um

The M7 reservation is five bands, each one fifteenth of the die wide, which hold 851 of the 2,552 M7 tracks (33.3%).
They sit where a trial global route without bands found the least M7 wiring of the block.

Cause and fix: placement time and the grid
------------------------------------------

The placer's default congestion target (1.01) took 14 minutes of global placement for no gain, because its estimate stays near 1.13 with no routed overflow.
A target of 1.15, with pins placed against the first quadratic placement, brought global placement to 7.5 minutes with the same result.

A first grid with two wide M7 bands gave 7.4% static drop in a trial ``analyze_power_grid`` at SS with 20% activity and the specification's macro powers.
Five narrow bands, M6 straps of twice the stock width and dense M5 straps over the macros gave 1.6%.
This is an estimate from the flow's own analysis, not the sign-off figure.

Results
-------

The table below compares the placed design with the floorplan's count.

======================================  ================================
Figure                                  Value
======================================  ================================
Core                                    161.190 x 115.020 um (1.401:1)
Die                                     163.350 x 117.180 um, 19,141 um2
Starting utilization                    48.05%
Placed utilization                      52%
Standard-cell instances, taps included  44,862
Setup WNS / TNS at SS                   0 / 0
Worst setup slack                       +135.8 ps
Worst hold slack (SS, ideal clocks)     +26.7 ps
Allocator loop, worst slack             +158 ps
SLVT share of placed cells              9.97%
Trial global route                      no overflow, M2 fullest at 41%
======================================  ================================

The ten worst setup endpoints are in the resolve engine's colour register (from +135.8 ps), the allocator's free maps (+136.7 ps) and the stamp pipeline's S3 bank state (+141 ps).
The allocator loop, flop to flop, arrives at about 820 ps, against about 880 ps of logic that the budget allows (design review R10).

Checks: ``signoff run --early`` passes lock, placement taps, sdc, constrained and exceptions in both modes, and the floorplan check passes 11 items, with scan chains skipped until they are stitched.
Not checked here: the clock tree, hold at the fast corner, routing and the sign-off checks that need them.
