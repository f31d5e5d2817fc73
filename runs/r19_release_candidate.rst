=====================================================
Run r19: release pass of commit 12e939a (release 1.1)
=====================================================

Run r19 is ``make signoff FLOW_THREADS=8 ECO_THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit ``12e939a`` with an empty build folder, followed by ``signoff run signoff/msp.toml --release`` and ``signoff run signoff/msp_eco.toml --release`` on the databases it built.
It started at 07:29 and ``make signoff`` ended at 09:21 with exit code 2; both ``--release`` runs ended at 09:35.
The clone lies outside the project's shared folders, so its sign-off runs compared no lock (``lock`` not applicable there); ``signoff lock`` was run in the working repository at ``12e939a`` and passed (LOCK PASS).

Result: the base revision signed off and passed the release run; the ECO revision did not, so release 1.1 is not declared.

1. Base revision
================

``signoff run signoff/msp.toml -j 8 --record``: SIGNOFF PASS, 29 passed (lock, frozen, antenna and levels not applicable), with every own check of the base passing (four-state, allocator match, latency, Vt mix, floorplan, macro clocks 13 of 13, scan shift on all chains, M7 reservation, pictures).
``signoff run signoff/msp.toml --release``::

    SIGNOFF PASS msp: 30 passed; not applicable: lock, frozen, antenna, levels

``rebuilt`` passed: the LEF, the three Liberty views and the pin order that this fresh build wrote equal the ones committed from run r18, which was started from other runs' databases.
Every figure equals r18's (``runs/r18_leaf_split.rst``): ``clk`` skew 38.5 ps at SS (35.9 at FF), mean latency 269.5 ps at SS, port register skew 21.7 ps, setup +37.8 ps at SS, hold +6.9 ps at FF, 1,564 hold cells (all at global route), 44,981 placed cells, 6,619.2 um2 of cells, 80.05 mW on the workload (6.24 mW in the clock), IR drop 0.96%, wire 384,462 um.
``runs/signoff.csv`` holds this run's ``msp`` rows; its ``msp_eco`` rows stay those of r17, the last ECO revision that signed off.
The pictures ``msp_clock_tree.png`` and ``msp_routed.png`` are this run's; ``msp_placed.png`` is unchanged from r17, since placement did not change.

==========================  ===========  ==========================================================
Stage                       Ended        Note
==========================  ===========  ==========================================================
synthesis                   07:31
scan stitching              07:36
clock trees                 07:44
leaf split                  07:47        4 buffers, as in r18a
global route and repair     07:53        1,564 hold cells
detailed route              08:24        0 violations
finish, GDS, views          08:26
sign-off command, base      08:36        SIGNOFF PASS ``msp``
ECO patch                   08:32        155 cells added, 13 removed, 0 of 44,994 moved
ECO route                   09:06        2,074 s, 0 markers
ECO finish, views           09:08
sign-off command, ECO       09:18        SIGNOFF FAIL ``msp_eco``
==========================  ===========  ==========================================================

2. ECO revision
===============

``signoff run signoff/msp_eco.toml`` failed on ``routing``, ``lvs``, ``parasitics`` and ``faults`` (26 passed), and ``--release`` on the same four::

    SIGNOFF FAIL msp_eco (not signed off): 27 passed; failed: routing, lvs, parasitics, faults; not applicable: lock, antenna, levels

All four misses and the two own checks that failed have one cause: the ECO's route stage of ``e0765c9`` (every signal wire taken out and routed again by the standard detailed route, trial r18ec) did not keep the clock wires.
Its premise, that the router leaves alone a net without guides, held for the single-step passes of ``066c437`` (0 clock nets changed on r14's patch) but not for the standard detailed route, which reworked clock wires too.

- ``scripts/check_clock_wires.tcl``: 827 clock nets passed, 43 failed, for example ``clknet_leaf_302_clk``, 40 of 73 base shapes missing and 46 new, and the seven leaves that new flops joined, each with 16 to 43 of its base shapes missing.
- ``routing`` and ``lvs``: 7 of 45,683 nets open, exactly those seven joined leaves (``clknet_leaf_286_clk``, ``clknet_leaf_326_clk``, ``clknet_leaf_332_clk`` and four ``pclk`` nets), each with the tapped sink no longer reaching the leaf's driver or its other sinks.
- ``parasitics``: the same 7 nets without complete parasitics at each corner.
- ``faults``: the clock-wire fault's clean run already failed (827 passed, 43 failed), so the fault could not be judged.
- Own macro clock check: 12 of 13; ``u_pool2.u_lo.u_ram`` 2.4 ps late at FF, with the register mean taken over a block whose seven leaves are open.

The ECO's other figures (not signed off): setup +48.8 ps at SS, hold +6.8 ps at FF, ``cells_moved`` 0 against 899, 155 cells added.
The ECO views of r19 equal those committed from r18 (``rebuilt`` passed in r19), since both ran the same route.

3. What follows
===============

The ECO route must keep every clock wire with a router that reworks only what it is allowed to: routing the changed nets alone (``066c437``) left 551 markers on this base (trial r18ea), and the standard route of all signal nets (``e0765c9``) moved 43 clock wires.
Untried: making the clock wires fixed shapes for the router (their wire type, or the nets' dont-touch) ahead of the full signal route, and running that route in single steps as ``066c437`` did, whose passes kept every clock wire.
