=========================================================
Run r21: the release pass of commit eb3ffae (release 1.1)
=========================================================

Run r21 is ``make signoff FLOW_THREADS=8 ECO_THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit ``eb3ffae`` with an empty build folder, started at 18:15 on 2026-12-22, with no change to the clone during the run, followed by ``signoff run signoff/msp.toml --release`` and ``signoff run signoff/msp_eco.toml --release`` on the databases it built.
The clone lies outside the project's shared folders, so its sign-off runs compared no lock (``lock`` not applicable there); ``signoff lock`` was run in the working repository at ``eb3ffae`` (LOCK PASS: 0 of 6 locked files missing or changed, 0 pending rows off the locked list).
Commits after ``eb3ffae`` change only records and documents.

Base revision
=============

==========================  ===========  ==========================================================
Stage                       Ended        Note
==========================  ===========  ==========================================================
synthesis                   18:16        42,446 cells
floorplan to placement      18:22
scan stitching              18:23
clock trees                 18:31
leaf split                  18:35
global route and repair     18:42        1,564 hold buffers
detailed route              19:20        0 violations
finish, GDS, views          19:23
sign-off command            19:34        SIGNOFF PASS ``msp``
own checks                  19:38        every one passed, macro clocks 13 of 13
==========================  ===========  ==========================================================

``signoff run signoff/msp.toml -j 8 --record`` printed::

    SIGNOFF PASS msp: 29 passed; not applicable: lock, frozen, antenna, levels, record

``record`` was not applicable, and ``runs/signoff.csv`` came out unchanged, since every recorded figure equals r19's, which the file holds.
The base's figures equal those of r18, r19 and r20 (``runs/r18_leaf_split.rst``): ``clk`` skew 38.5 ps at SS and 35.9 ps at FF, mean register arrival 269.5 ps at SS and 154.0 ps at FF, ``pclk`` 101.9 and 57.0 ps, port register skew 21.7 ps, setup +37.8 ps at SS (+181 ps TT, +203 ps FF; shift +571, +692, +760 ps), hold +25.1 / +16.3 / +6.9 ps at SS / TT / FF in func and shift, 1,564 hold cells (all at global route), 44,981 placed cells, 6,619.2 um2 of cells, 80.05 mW on the workload (6.24 mW in the clock), IR drop 0.96%, wire 384,462 um, SLVT 10.08%.
The macro clock check gave 13 of 13, from -27.7 to -2.0 ps at SS and from -20.2 to -1.0 ps at FF.
The three pictures that ``make signoff`` drew equal the committed ones.

ECO revision
============

==========================  ===========  ==========================================================
Stage                       Ended        Note
==========================  ===========  ==========================================================
patch                       19:27        175 s: 155 cells added (12 flops), 13 removed, 0 of 44,994
                                         moved (limit 899), 287 nets with changed pins
route                       20:05        1,737 s: 870 clock wires fixed, 44,822 signal nets and taps
                                         routed, 0 markers
rule check beside clocks    20:08        163 s: 1 marker mended by 1 patch of base metal, as in r20
finish, GDS, views          20:11
sign-off command            20:17        SIGNOFF PASS ``msp_eco`` (30 passed, ``rebuilt`` among them)
own checks                  20:18        all passed but macro clocks (12 of 13)
==========================  ===========  ==========================================================

``make signoff`` ended with exit code 2 and ``20 passed, 1 failed``: the one failed step is the ECO revision's macro clock check::

    FAIL  u_pool2.u_lo.u_ram  rclk slow    -9.7  rclk fast    +2.4  wclk slow    -9.8  wclk fast    +2.3 ps  (late at fast)

The clock-wire check passed 870 of 870 clock nets, the seven leaves that new flops joined each keeping all its base shapes.
Figures of ``msp_eco`` (``build/signoff/msp_eco/report.json``): setup +48.8 ps at SS (+181 ps TT, +203 ps FF; shift +572, +692, +762 ps), hold +22.9 / +15.5 / +6.8 ps at SS / TT / FF in func and shift, ``clk`` mean latency 280.3 ps at SS (160.0 ps at FF), skew 40.2 ps at SS (39.8 ps at FF), port register skew 23.4 ps, 45,123 placed cells, 6,636.8 um2, 80.05 mW (6.25 mW in the clock), IR drop 0.96%, wire 384,920 um, 155 cells added, 13 removed, 0 moved.
``runs/signoff.csv`` now holds this run's ``msp_eco`` rows (written by ``--record``).
GDS, netlist and SPEF: 86.8, 5.7 and 93.4 MB for the base, 84.9, 5.7 and 90.2 MB for the ECO revision.

Release runs
============

Both ``--release`` runs ended at 20:32::

    SIGNOFF PASS msp: 30 passed; not applicable: lock, frozen, antenna, levels
    SIGNOFF PASS msp_eco: 31 passed; not applicable: lock, antenna, levels

Release 1.1 is commit ``eb3ffae``.

Trial not finished
==================

A trial of the ECO route with the clock tree's non-default rule kept on the 26 upper clock nets (the likely cause of the ECO's later clock, see the README's open items) ran at four threads beside this run, from r20's patch database; it was stopped after the router's first iteration (21,033 markers, against 20,755 in r20) to keep memory for this run, so it gave no figure.

