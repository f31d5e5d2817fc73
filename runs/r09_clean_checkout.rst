===========================================================
Runs r08 and r09: clean checkouts after run r07
===========================================================

Both runs are ``make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone with an empty build folder, as in runs r06 and r07.
The RTL is unchanged (``9f55ff5``).

Run r08
=======

Run r08 started from commit ``0981f6b``, which differs from r07's ``c1293e5`` in the repair stage only: its detailed route ran in sessions of its own and, after a DRT-1231 stop, again with the failing pin's net unrouted.
Its global route gave the same figures as r07's (setup +10.46 ps, hold +13.64 ps, at global-route parasitics), so up to detailed routing it repeated r07.
It was stopped in detailed routing, after a trial of the same retry on r07's routed database (and of the ECO route, run r07e) met a second DRT-1231 on another untouched scan pin once the first pin's net was unrouted, so that r08's repair stage could not be expected to end.

Run r09
=======

Run r09 started at 04:52 from commit ``f897873``.
Against r07 it carries two changes to the back end:

- The global-route repair keeps a slew margin of 35% instead of 20% (``flow/route.tcl``).
  In r07 the net of ``place3027`` (a BUFx8 with 64 loads about 20 um away) was estimated at 241 ps there and extracted at 365 ps after routing, against the 320 ps limit, and its repair after routing stopped the router.
  On r07's global-route database, 65 nets lie over the new mark.
- The repair stage routes its changes among the existing wires and, if the router stops with DRT-1231, routes the whole block again inside its guides (``flow/route_retry.sh``).

==========================  ===========  ==========================================================
Stage                       Ended        Note
==========================  ===========  ==========================================================
synthesis                   04:55        the same netlist as r07
floorplan to placement      05:08        41,126 cells after placement repair
scan stitching              05:09        nine chains
clock trees and repair      05:29        953 hold buffers; setup +20.75 ps, hold +7.94 ps
global route and repair     06:11        see below
==========================  ===========  ==========================================================

At global route the repair found 79 slew misses at the new margin (13 at 20% in r07), resized 6 cells and inserted 136 buffers in 74 nets (20 in 12 nets in r07), and then 4,019 hold buffers (4,013 in r07).
The routed estimate after repair reads setup +4.90 ps and hold +9.14 ps (fast corner, ``u_base0.u_ram/wdata_in[26]``), against +10.46 ps and +13.64 ps in r07; the 18 ps hold margin is not reached on the macros' write-data inputs, whose clock arrives about 46 ps after the launching register's.
Placement utilization rose from 55% to 56%.

==========================  ===========  ==========================================================
Stage                       Ended        Note
==========================  ===========  ==========================================================
detailed route              07:53        0 violations, 95 minutes
extraction                  07:53        setup -3.7 ps, hold +8.4 ps, no slew miss
repair stage                stopped      one Vt swap, then a detailed route of the whole block
==========================  ===========  ==========================================================

After routing the extraction read setup -3.69 ps at SS (one endpoint, ``u_resolve.next_split_q[7]``), hold +8.43 ps, and no slew miss: the net that failed slew in r07 now meets it, and no repair of slew was needed after routing.
The repair stage met the setup miss with one swap to an SLVT twin (setup +3.9 ps), which changes no wire, but the stage of commit ``f897873`` still took the database through a detailed route in a session of its own, and that route began again over the whole block.
The run was stopped there at 08:02, since that route would have run past the session.

Commit ``380d999`` passes the routed database on where the repair only swaps cells to a Vt twin.
Its repair script, run on a copy of r09's routed database, made the same swap, read setup +3.9 ps, hold +8.4 ps and no slew miss, and wrote the repaired database without a route.

Run r09b
========

Run r09b is r09's clone and build folder carried on from that repaired database: ``make views``, then the sign-off command and the project's own checks, step by step, without ``--record``.
It is not a clean pass of one commit, because its repair stage came from commit ``380d999`` while every other stage came from ``f897873``.

Its first step stopped at the finish stage without a log, while the make of r09, which the stop had not reached, was still ending; the loop of checks went on, the sign-off command had no final database to read, and a later check started the finish stage again.
The session ended while that finish stage ran, so r09b has no sign-off figures.
