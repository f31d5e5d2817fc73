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
