===========================================================
Run r07: closure of the base revision from a clean checkout
===========================================================

This run is ``make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit ``c1293e5`` with an empty build folder, in one command, as in run r06.
Against r06b it carries a designed pin order, the reset pins timed as inputs of their own clock, a scan enable tree that shift mode times, a hold margin of 18 ps at global route, and two new bench runs.
The RTL is unchanged (``9f55ff5``).

It ran in three passes in the same clone, as the table below shows.
The first pass (r07a) ran from 18:26 to 21:2x and stopped in the repair stage of the routed block, whose detailed route ended with ``[ERROR DRT-1231] Pin u_xbar.s4_ptr\[55\]$_DFF_P_/SE does not have access point``.
The second pass (r07b), after a change to that stage that kept a free site beside each new cell and rerouted its neighbours' nets, stopped on the same pin, so the change was taken back.
The third pass (r07c) took the routed database as the repair stage's output, which leaves the slew misses that the repair would have met, and ran the finish, the views, the sign-off command and the project's own checks.

========================  ===========  ================================================
Stage (r07a)              Ended        Note
========================  ===========  ================================================
synthesis                 18:28        42,446 cells
floorplan to placement    18:40        pins from the pin order; scan enable tree
scan stitching            18:40        nine chains
clock trees and repair    18:55        953 hold buffers
global route and repair   19:32        no overflow; setup -52.2 ps before repair, +10.5
                                       after; 4,013 hold buffers, hold +13.6 ps
detailed route            21:00        0 violations, 88 minutes
extraction                21:01        setup +17.0 ps, hold +6.9 ps, 30 slew misses
repair stage              about 21:25  DRT-1231, stopped (r07a) and again (r07b)
finish, GDS, views        22:01        r07c, from the routed database
sign-off command          22:25        SIGNOFF FAIL: electrical (slew), record
========================  ===========  ================================================


Pin order
---------

The pins were placed by ``place_pins`` against an early placement, so their order followed the netlist and could change with any rerun, and the pin order file only recorded it.
They are now placed from ``flow/msp_pins.tcl``, an input of the floorplan: each bus in bit order, lanes grouped as the input registers hold them (lane 0 at the north end, nearest ``u_base0``), the handshakes beside their buses, ``clk`` at the middle of the north edge with ``rst_n`` beside it, the scheduler pair and the APB group each between two M7 bands, and the scan pins on the south edge.
Pins stand five tracks (0.240 um) apart on M4 and M5.
The floorplan stops if a pin is off its track, outside its edge's clear stretch or in an M7 band, or if the written pin order file differs from the input, and the floorplan check holds the placed pins to it (``pin_order``, ``pin_tracks``).
With ``st_valid`` and ``st_ready`` swapped in a copy of the input, the check failed with ``FAIL pin_order 662 pins ... west 296: st_valid on M4, wanted st_ready on M4`` (now a ``[[fault]]`` of the sign-off configuration).

The order was judged at placement before this run, in two scratch clones of the same commit with four threads each, one with the old order and one with the new; both synthesized netlists were identical.
Port slacks come from a session on ``5_2_place.odb`` set up as the placement stage, and congestion from a global route of it, read in strips of 5 and 15 um along each edge.

==================================================  ===================  ===================
Figure at placement, SS                              ``place_pins``       designed order
==================================================  ===================  ===================
Worst setup / hold slack, whole block                +128.2 / +26.5 ps    +136.6 / +27.1 ps
``st_*`` inputs, 596 endpoints, worst / median       +491.4 / +549.0 ps   +500.6 / +552.3 ps
``rs_*`` outputs from registers, worst / median      +317.8 / +369.7 ps   +328.4 / +393.4 ps
``ts_flush_ack`` / ``ts_flush_req`` from register    +198.9 / +247.9 ps   +213.8 / +293.0 ps
Global route overflow / wire length                  0 / 428,529 um       0 / 433,691 um
West 5 um strip: horizontal use, gcells at 80%       44.1%, 1,079         44.9%, 986
East 5 um strip: horizontal use, gcells at 80%       34.6%, 148           33.5%, 65
North pins inside an M7 band                         40                   0
==================================================  ===================  ===================

The placer's own congestion figure read about 3% worse with the new order (1.238 against 1.205), and global-route use of M7 outside the bands rose from 2.6% to 4.9%.
``place_pins`` had put both scheduler pins and 38 APB pins inside bands 3 and 4, which the M7 check of the routed block did not see, since it judges wires and the LEF, not pins on M5.

Resets and scan enable
----------------------

``rst_n`` and ``presetn`` are now timed as inputs of their own clock, 200 ps after the ``clk`` edge and 1.5 ns after the ``pclk`` edge, so the combinational arcs from ``rst_n`` to ``st_ready``, ``rs_valid`` and ``ts_flush_req`` and from ``presetn`` to ``apb_pready`` are ordinary paths of their clock.
Before the run, ``presetn`` to ``apb_pready`` read +854 ps at SS on the r06b database with the new constraints.
In this run the clock-tree repair put a hold buffer (HB4xp67, 80 ps) on ``rst_n`` for its synchronizer's first stage, which made ``rst_n`` to ``ts_flush_req`` the worst path after the tree (+20.8 ps) and at global route (-52.2 ps before repair); the repair met it.

``scan_en`` was buffered by ``repair_design`` as one chain of about 30 buffers, 1.3 ns at SS on r06b.
It is now built at placement as a tree by bisection of its 7,700 sinks (256 leaf buffers of at most 32 sinks, 16 branch and 4 trunk buffers), and shift mode times it as asynchronous to both clocks with a 1 ns bound and a static crossing.
A first form of the shift constraints, with ``scan_en`` timed against both clocks, failed the sign-off command's ``constrained`` check on r06b (``clk to pclk: no bound on the paths to u_apb.apb_prdata[0]$_SDFF_PP0_/SE ...``), because a false path between the two budgets removes the bound that a crossing must keep.
On r07c the tree reaches every SE and TE pin within 364 ps at SS and 208 ps at FF (the latest pin at each corner), and the sign-off command's ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` checks passed with the new constraints.

Hold margin and the allocator loop
----------------------------------

The global-route repair keeps 18 ps of hold (12 ps in r06).
It inserted 4,013 hold buffers (881 in r06), and with the 953 of the clock-tree repair (858 in r06) the block has 4,966 of them against 1,739, which takes the placed cells from 45,382 to 49,157 and the utilization from 54.0% to 55.5%.
The finished block has +6.9 ps of hold at FF (+3.5 ps in r06b), which meets the 6 ps that a block inside a top needs.

The allocator loop's worst path ends at ``alloc_free_ptr``, whose high-fanout net is the stage's load decision, a combinational net of over 100 loads buffered as a chain of three placement buffers (about 280 ps at placement).
No merged duplicate register lies on it, so no synthesis setting that keeps duplicates apart shortens it, and none was tried.
The loop's worst slack at placement was +177.8 ps in r06 and +144.4 ps in this run; the block's worst setup path at SS after routing is +17.0 ps (+13.7 ps in r06b).

Room for the ECO
----------------

``make eco_room`` (``scripts/report_eco_room.tcl``) read the r07c block at both corners with its extraction.
For each group of registers that the watermark ECO reads or rewires it gives the worst setup and hold slack of paths into and out of them, and the share of placement sites free in a window 10 um round the group.

============  =====  =======  =======  ======  ======  ======
Group         Regs   D setup  Q setup  D hold  Q hold  Free
============  =====  =======  =======  ======  ======  ======
request       1      +177.2   +267.7   +19.4   +20.5   43.5%
phase         4      +139.2   +219.7   +18.6   +26.8   38.5%
free_counts   28     +94.5    +661.6   +17.3   +17.3   44.2%
bank_ready    4      +119.9   +323.6   +23.3   +17.3   43.5%
grants        64     +78.8    +58.0    +17.5   +17.2   43.5%
pool_clear    1      +678.3   +40.5    +23.9   +28.9   38.6%
cfg_clk       33     +821.9   +763.2   +20.5   +19.3   52.9%
cfg_pclk      33     +1923.1  +821.9   +17.9   +18.8   46.0%
apb_read      32     +2043.1  +2325.4  +19.4   +19.7   50.0%
============  =====  =======  =======  ======  ======  ======

Slacks are in ps; ``grants`` are the allocator pointers (``alloc_free_ptr``) and ``pool_clear`` the register it comes from (``pass_active``).
The ECO's planned taps (the bank free counts, the phase decode beside ``flush_req_q`` and the configuration crossing) keep at least 58 ps of setup and about 40% of free sites around them.

Results
-------

The table compares the sign-off command's figures of r06b (after its repair stage) and r07c (routed database, no repair).

=============================  =====================  ===========================
Figure                         r06b                   r07c
=============================  =====================  ===========================
Setup at SS, TT and FF (func)  +13.7, +188, +253 ps   +17.0, +100, +146 ps
Setup at SS (shift)            +729 ps                +578 ps
Hold at SS, TT and FF          +16.7, +13.5, +3.5 ps  +28.2, +17.3, +6.9 ps
Clock skew and latency at SS   78.6 and 406 ps        93.2 and 427 ps
Port skew and clock slew       39.1 and 24.8 ps       46.6 and 26.2 ps
Slew misses                    none                   28 to 30 pins, up to 365 ps
IR drop                        1.12%                  1.13%
Power on the workload          80.3 mW                80.8 mW
DRC, router, LVS               0, 0, pass             0, 0, pass
Placed cells and utilization   45,382, 54.0%          49,157, 55.5%
Die area                       19,141 um2             19,141 um2 (goal met)
=============================  =====================  ===========================

The sign-off command ended ``SIGNOFF FAIL msp (not signed off): 27 passed; failed: electrical, record``.
``electrical`` failed on the slew of one net, driven by ``place3027`` (BUFx8): ``fail slew/func/FF: 30 pins over; worst _44870_/B 0.3648 ns (at most 0.32)``.
Its SLVT twin did not meet it, and the repair that would have added a buffer could not be routed in a new session because of DRT-1231.
``record`` failed because ``runs/signoff.csv`` holds r06b's figures and this run changed them by design (timed endpoints 35,790 to 43,663 with ``scan_en`` timed in shift, 25 exceptions to 21, cell area 6,643 to 6,906 um2 with the hold buffers); no ``--record`` run was made on a failing block.

The project's own checks of ``make signoff`` on the r07c block ended ``7 passed, 2 failed``: the sign-off command and the macro clock check failed, and the four-state simulation, allocator match, latency (six cycles on every stamp), Vt mix (9.20% SLVT), floorplan (14 passed, with the new ``pin_order`` and ``pin_tracks``), scan shift simulation (nine chains) and M7 reservation (851 of 2,552 tracks free, no block wire and no LEF rectangle in a band) passed.

The macro clock check (design review R9) passed 7 of the 13 macros, against 12 in r06b:

.. code-block:: text

   FAIL  u_base0.u_ram       rclk slow   -36.3  rclk fast   -15.8  ...  (early at slow)
   FAIL  u_base1.u_ram       rclk slow    -4.3  rclk fast    +4.5  ...  (late at fast)
   FAIL  u_pool0.u_hi.u_ram  rclk slow   -32.4  rclk fast   -13.7  ...  (early at slow)
   FAIL  u_pool0.u_lo.u_ram  rclk slow    +5.2  rclk fast    +5.5  ...  (late at fast, late at slow)
   FAIL  u_pool2.u_lo.u_ram  rclk slow    -2.5  rclk fast    +0.2  ...  (late at fast)
   7 passed, 6 failed

The feed search ran out of passes on several macros with the new placement (``cts: pass 5, u_pool0.u_lo.u_ram at 449.7 ps (+25.2 ps off the aim)``), where the two nets within reach lie about 40 ps apart; a pool gate's own feed search also ended 6.4 ps outside its 3 ps window in a trial of the same scripts, so the clock-tree stage now keeps the best feed within 10 ps instead of stopping.
The three approaches of R9 were made in r04 to r06, and the row stays in ``signoff/pending`` with this figure.


What did not run
----------------

A single pass of ``make signoff`` from a fresh clone of the final commit did not run to the end, and the block is not signed off: the slew miss stands.
The repair stage's DRT-1231 is a router quirk on a pin that no change touched, which the kit notes describe for ECO routes on a routed block; the next step is to take out that pin's net wires when the router names it, and route again.

