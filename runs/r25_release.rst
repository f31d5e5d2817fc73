===========================================================
Run r25: the release pass of commit 5e86931 (release 1.1.1)
===========================================================

Run r25 is ``make signoff FLOW_THREADS=8 ECO_THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit ``5e86931`` with an empty build folder, started at 03:52 on 2026-12-24, with no change to the clone during the run, followed by ``signoff run signoff/msp.toml --release`` and ``signoff run signoff/msp_eco.toml --release`` on the databases it built.
The clone lies outside the project's shared folders, so its sign-off runs compared no lock (``lock`` not applicable there); ``signoff lock`` was run in the working repository at ``f83dda2``, whose commits after ``5e86931`` change only documents, records and a report script that no step of ``make signoff`` runs (LOCK PASS: 0 of 6 locked files missing or changed, 0 pending rows off the locked list).
``make signoff`` ended with exit code 0 and ``22 passed, 0 failed``.

The run reproduces runs r24 and r24k, which were built stage by stage in the working repository: the final netlists and every committed view (LEF, Liberty at SS, TT and FF, pin order) of both revisions are byte for byte the same, the GDS files differ only in their time stamps, the logs of global and detailed routing differ only in run times, and every figure of both sign-off reports equals r24's and r24k's but the bench's simulation time.
So the figures of ``runs/r24_abandoned_write.rst``, the README and the integration notes stand for this run.

Base revision
=============

==========================  ===========  ==========================================================
Stage                       Ended        Note
==========================  ===========  ==========================================================
synthesis, floorplan        03:53        42,149 cells
placement                   03:59
scan stitching              03:59        nine chains
clock trees                 04:06
leaf split                  04:11
global route and repair     04:20        2,092 hold buffers at this stage
detailed route              05:08        0 violations
repair of the routed block  06:16        try 1 stopped with DRT-1231 on
                                         ``u_resolve.u_gearbox.assembly_q[114]$_DFF_P_/SI``, as in
                                         r24; the whole block routed again inside its guides
finish, GDS, views          06:19
sign-off command            06:30        SIGNOFF PASS ``msp``
own checks, pictures        06:40        every one passed, macro clocks 13 of 13
==========================  ===========  ==========================================================

``signoff run signoff/msp.toml -j 8 --record`` printed::

    SIGNOFF PASS msp: 29 passed; not applicable: lock, frozen, antenna, levels, record

``record`` was not applicable and ``runs/signoff.csv`` came out unchanged, since every recorded figure equals r24's, which the file holds.
The three pictures that ``make signoff`` drew equal the committed ones.

ECO revision
============

==========================  ===========  ==========================================================
Stage                       Ended        Note
==========================  ===========  ==========================================================
patch                       06:24        144 cells added (12 flops), 17 removed, 0 moved
route                       06:59        2,042 s: 871 clock wires fixed, 45,144 signal nets and taps
                                         routed, 0 markers
rule check beside clocks    07:02        175 s: 763 markers in its tiles, 8 naming a clock net and
                                         another net, none standing
finish, GDS, views          07:07        no hold swap
sign-off command            07:17        SIGNOFF PASS ``msp_eco`` (``rebuilt`` among the passed)
own checks, pictures        07:23        every one passed: macro clocks 13 of 13, clock wires
                                         871 of 871
==========================  ===========  ==========================================================

``signoff run signoff/msp_eco.toml -j 8 --record`` printed::

    SIGNOFF PASS msp_eco: 30 passed; not applicable: lock, antenna, levels, record

Release runs
============

Both ``--release`` runs (``-j 7`` each, side by side, started at 07:23) ended at 07:39::

    SIGNOFF PASS msp: 30 passed; not applicable: lock, frozen, antenna, levels
    SIGNOFF PASS msp_eco: 31 passed; not applicable: lock, antenna, levels

``record`` passed on both: the figures equal those that ``runs/signoff.csv`` holds.

Release 1.1.1 is commit ``5e86931``.
