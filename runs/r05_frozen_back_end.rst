=====================================================
Run r05: back end on the frozen outline, and sign-off
=====================================================

This run rebuilt the block from the frozen outline (commit ``96c66cb`` onwards) through placement, scan stitching, the clock trees, routing, the finish stage, GDS and views with the committed scripts (``make views``, eight threads), and ran the whole sign-off on it.
It carries the fixes that run r04 called for: port buffers, scan-input hold repair after stitching, the shift-mode reset constraints, the scan-port budgets and slew margins.

Placement
---------

Placement repeated r02 on the outline now held as numbers: core 161.190 x 115.020 um, die 163.350 x 117.180 um, 48.05% starting utilization.

.. code-block:: text

   floorplan: cells 5631.2 um2, macros 3277.1 um2, starting utilization 48.05%
   floorplan: core 161.190 x 115.020 um, die 163.350 x 117.180 um

Port buffers and pool clock gates
---------------------------------

Before the tree, ``buffer_ports`` put a BUFx2 at each switching port and ``insert_buffer`` a BUFx4 on ``scan_en``, which the functional SDC holds by case analysis.
The four pool-bank clock gates were changed from ICGx1 to ICGx4: in r03 the ICGx1 gave a 92 ps edge at SS into the macros' buffers, which put the pool macros' clocks 15 to 35 ps after the registers' mean.

.. code-block:: text

   cts: 403 ports without a buffer
   [INFO RSZ-0027] Inserted 354 BUFx2_ASAP7_75t_L input buffers.
   [INFO RSZ-0028] Inserted 304 BUFx2_ASAP7_75t_L output buffers.

Macro clocks
------------

Each macro is clocked from a BUFx12 of its own, fed from the branch of the register tree that puts its pins in a window of 30 ps up to the registers' mean latency at SS (design review R9).
Three versions of the feed search were run on the same tree:

1. A fixed estimate of 28 ps for the buffer and 0.1 ps/um of wire: the buffer took 50 ps into the macro's 50 fF, and the correction chose leaf nets, so ``u_base1``, ``u_base2`` and ``u_ptr`` came 52 to 65 ps after the mean.
2. A model of the pin arrival (feed arrival, 0.3 ps/um, buffer) corrected for each macro by the measured error: ``u_ptr`` was then fed from a delay chain of the tree, which also clocks the gates of pool banks 0 and 1, and moved those banks 18 ps later.
3. As 2, but never on a delay chain or a net into a clock gate, and with the mean read again each pass. This is the committed script.

Hanging the pool macros' pins on the gate output itself, without their buffer, was also tried: the gate stands about 20 um from the pins, and the pins came 60 to 95 ps late, so the buffers stay.
The table gives the arrivals of the committed script after the tree's repair, at placement parasitics (``7_macro_clocks_final.rpt``), in ps.

==================  ======  ===========  ======  ===========
Macro               SS      SS minus     FF      FF minus
                            mean                 mean
==================  ======  ===========  ======  ===========
u_base0             423.1   -4.3         242.7   +0.6
u_base1             419.0   -8.4         237.3   -4.8
u_base2             418.8   -8.6         237.1   -5.0
u_base3             417.6   -9.8         237.0   -5.1
u_pool0.u_hi        434.8   +7.4         249.2   +7.1
u_pool0.u_lo        433.3   +5.9         247.7   +5.6
u_pool1.u_hi        430.5   +3.1         246.5   +4.4
u_pool1.u_lo        429.0   +1.6         245.0   +2.9
u_pool2.u_hi        423.6   -3.8         241.9   -0.2
u_pool2.u_lo        423.6   -3.8         241.9   -0.2
u_pool3.u_hi        425.1   -2.3         243.9   +1.8
u_pool3.u_lo        424.3   -3.1         243.1   +1.0
u_ptr               417.3   -10.1        236.7   -5.4
==================  ======  ===========  ======  ===========

The register mean is 427.4 ps at SS and 242.1 ps at FF.
Pool banks 0 and 1 stay after the mean because their gate output is the earliest net of their branch.

Clock tree and global route
---------------------------

.. code-block:: text

   [INFO RSZ-0046] Found 1492 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1221 hold buffers.
   worst slack max 48.50
   worst slack min 8.55

Hold repair after the tree inserted 1,221 buffers, against 1,275 in r03, and it now saw the paths from ``scan_in`` to the chains, which r03 stitched after its hold repair.
Global routing found no overflow (M2 44.2%, M7 3.6%); repair at its parasitics added 57 hold buffers and left setup at +8.1 ps and hold at +5.3 ps.

Detailed route and extracted timing
-----------------------------------

The first detailed route converged in seven iterations (19,305, 3,213, 2,468, 73, 4, 4 and 0 markers), with no antenna violation, in about 125 minutes; for its first 90 minutes a second flow shared the cores.
On extracted parasitics it gave setup +18.9 ps, hold -5.4 ps and no slew miss:

.. code-block:: text

   eco_fix: setup 18.9 ps, hold -5.4 ps, 0 slew misses
   [INFO RSZ-0046] Found 12 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7 hold buffers.
   eco_fix: 8 cells added or resized

The detailed route that followed the eight-cell repair in the same session worked over the whole block again (all guides loaded, every worker run) and had not ended after 28 minutes.
It was stopped, and make then deleted the routed database of that stage, because the stage's target was the one being made.
The flow now keeps every database (``.PRECIOUS``), and the repair and reroute after extraction run only with ``ECO_REROUTE=1``.
Detailed routing was then run again from the same global route.
