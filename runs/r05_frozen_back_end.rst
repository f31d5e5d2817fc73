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

The second detailed route gave the same markers in every iteration and the same extracted figures (setup +18.9 ps, hold -5.4 ps on one path from ``scan_in[5]``), this time with the repair off.

First sign-off run (r05a)
-------------------------

``signoff run signoff/msp.toml -j 8 --record`` on that block took 20 minutes and gave SIGNOFF FAIL.
Every timing item passed in both modes at SS, TT and FF, as did slew, port buffers, the scan-port budgets, equivalence, crossings, gate-level simulation, power and IR; the fixes of r04 held, and the rows of r04 in ``signoff/pending`` were removed.
Two new misses came from the layout:

.. code-block:: text

   fail rules/Corner_Spacing/M3: 4230 in .../routing/violations.txt
   fail rule/V1.M2.EN.2: 10236 of 'enclosure of V1 by M2 on one side : 5nm' ...; stock blocks have none
   fail gds/wires: 11 wires, vias or pins of the database are missing from the GDS: on M2 at 2.856 24.183 um, ...

Cause: the finish stage read ``9_1_eco.odb``, which ``route.tcl`` writes after its extraction of the routed block, and ``extract_parasitics`` drops the router's patch shapes.
The router had ended with no marker, and the block it wrote before extraction (``9_route.odb``) keeps the patches.
Fix: the finish stage now reads ``9_route.odb`` unless the repair and reroute ran.

The 11 missing wire ends are a separate fault of the stream: the router ends some wires with a point a few nm past the last one and an extension of 0, as in ``VIA12 ( 2850 * ) ( 2853 * 0 )``.
The database draws each segment with its own extensions, to 2859, and the stream draws one path that stops at 2853.
Fix: the GDS is streamed from a copy of the DEF without such end points when they lie within 9 nm of the point before them (``scripts/def_wire_ends.py``; 22 on this block), which leaves exactly the database's metal.

The project's own checks on this block: Vt mix (10.04% SLVT), floorplan, scan shift simulation on all nine chains, M7 reservation, four-state simulation, allocator match and latency passed; the macro clock check failed, with the pool macros 0 to 8.1 ps after the register mean at SS and ``u_base0`` 1.4 ps after it at FF.

Second sign-off run (r05b)
--------------------------

With the block finished from ``9_route.odb``, the routing check found no violation and the DRC deck none beyond the stock markers (27,014 of them, which the check does not judge).
Every check passed but one item, shared by the DRC and LVS checks:

.. code-block:: text

   fail gds/wires: 2 wires, vias or pins of the database are missing from the GDS: on M2 at 108.871 41.085 um, on M2 at 108.871 42.075 um

Cause: the first version of ``scripts/def_wire_ends.py`` also dropped the end point of two-point paths such as ``NEW M2 ( 108870 41085 ) ( 108873 * 0 )``, which left one point and no metal.
Fix: a two-point path keeps both points; on this block no point is then dropped, since the finished block (with its patches) has none of the short ends that the patch-less block had.
The GDS was streamed again from the same database, and the whole sign-off was run a third time (r05c).

The table gives the sign-off figures of r05b, which r05c shares, since only the GDS changed.

==============================  ==============================================
Figure                          Value
==============================  ==============================================
Setup slack, func               +18.9 ps SS, +170.5 ps TT, +239.9 ps FF
Setup slack, shift              +731.0 ps SS
Hold slack, func and shift      +3.1 ps SS, +4.9 ps TT, +1.3 ps FF
Clock latency / skew (SS)       400 ps / 71.4 ps; clock slew 24.9 ps
Port skew                       35.9 ps
Router violations, DRC          0, 0 (27,014 stock markers not judged)
Static IR drop                  0.93% (6.5 mV)
Power (workload)                80.1 mW, of which macros 60.1 mW
Coverage, lines / branches      99.1% / 98.6%
Mutants, all / control          100% / 90%
Placed cells, utilization       44,915 (and 3,367 taps), 53.9%
Clock buffers, hold buffers     834 (13 of them for the macros), 1,278
Wire length, vias               377,232 um, 543,868
==============================  ==============================================

Third sign-off run (r05c)
-------------------------

``signoff run signoff/msp.toml -j 8 --record`` on the same database with the GDS streamed again took 19 minutes:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 337 s
   PASS  drc          3 of 3 items passed, 1067 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS msp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its figures equal those of r05b in the table above, and ``runs/signoff.csv`` holds them.
The project's own checks on the finished database (``build/flow/10_final.odb``) were run one by one, as ``make signoff`` runs them: the Vt mix, floorplan, scan shift simulation, M7 reservation, four-state simulation, allocator match and latency checks passed, and the macro clock check failed, with the figures below (ps, pin arrival minus the register mean on extracted parasitics), so its row stays in ``signoff/pending``.

.. code-block:: text

   FAIL  u_base0.u_ram       rclk slow    -2.9  rclk fast    +0.5  wclk slow    -2.0  wclk fast    +1.4 ps  (late at fast)
   FAIL  u_pool0.u_hi.u_ram  rclk slow    +8.1  rclk fast    +5.7  wclk slow    +7.2  wclk fast    +4.8 ps  (late at fast, late at slow)
   FAIL  u_pool1.u_hi.u_ram  rclk slow    +3.8  rclk fast    +2.8  wclk slow    +3.7  wclk fast    +2.7 ps  (late at fast, late at slow)
   PASS  u_ptr.u_ram         rclk slow    -6.7  rclk fast    -2.9  wclk slow    -6.5  wclk fast    -2.8 ps

Nine of the 13 macros fail: the eight pool macros (0 to +8.1 ps at SS) and ``u_base0`` at FF.
Against r04 (pool macros +11 to +33 ps) the ICGx4 gates and the new feed search took 3 to 25 ps off, but each pool bank's gate output is still the earliest net of its branch.
