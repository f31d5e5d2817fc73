=====================================================================
Run r18: late clock leaves split at global route, ECO with kept wires
=====================================================================

Run r18 is ``make signoff FLOW_THREADS=8 ECO_THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit ``71ba2b0``.
It is a candidate run, not a release pass: the clone was started from r17's databases up to the clock-tree stage (whose inputs ``71ba2b0`` does not change) and from the leaf-split and global-route databases of trial r18a, which ran the same scripts at the same thread count.
Its purpose was to judge the skew fix on a routed block, to run the ECO route that keeps every clock wire on a new base for the first time, and to renew the hand-off views.

1. Trial r18a: the leaf split at global route
=============================================

Release 1.1's first attempt at the skew target (r17, ``runs/r15_clock_tree.rst``) left 55.2 ps at SS, the latest registers behind the leaves of four level-5 nets whose wires the tree stage had estimated short.
A stand-alone trial had shown that a buffer of their own for those leaves took the spread at global route from 67.6 to 40.6 ps; as a step inside the global-route stage it stopped with EST-0104 (inconsistent parasitics state) at the first resizer command after the edit.
The split is therefore a stage of its own, ``7_1_leaf`` (``flow/leaf_split.tcl``): it routes the block globally, measures each leaf net's mean register arrival at SS against the mean of all registers, gives the leaves of one parent net that lie more than 12 ps late (at least two of them) a copy of the parent's driver at their centroid, fed from the net above, legalises it, routes incrementally, measures again and writes ``7_1_leaf.odb``; the global-route stage then starts afresh from that database.

Trial r18a ran the two stages by hand on r17's clock-tree database at eight threads (``reports/7_1_leaf.rpt``)::

    global route, before the split: 7700 registers, SS min 273.7 mean 298.4 max 341.2 ps (spread 67.6), FF spread 61.5 ps
    split clknet_5_11_0_clk: 15 leaves to clkbuf_split_0 (BUFx12_ASAP7_75t_L) fed from clknet_3_2_0_clk
    split clknet_5_10_0_clk: 9 leaves to clkbuf_split_1 (BUFx12_ASAP7_75t_L) fed from clknet_3_2_0_clk
    split clknet_5_8_0_clk: 17 leaves to clkbuf_split_2 (BUFx12_ASAP7_75t_L) fed from clknet_3_2_0_clk
    split clknet_5_0_0_clk: 14 leaves to clkbuf_split_3 (BUFx12_ASAP7_75t_L) fed from clknet_3_0_0_clk
    global route, after the split: 7700 registers, SS min 273.7 mean 296.8 max 314.3 ps (spread 40.6), FF spread 40.7 ps

After the global-route stage's repair, on its estimate, against r17's global route:

=================================  =================  =================
Figure (global-route estimate)     r17                r18a
=================================  =================  =================
register spread SS / FF            67.6 / 61.5 ps     42.8 / 41.7 ps
hold cells inserted                1,789              1,564
setup, worst                       +38.7 ps           +32.7 ps
hold, worst                        +11.7 ps           +12.0 ps
=================================  =================  =================

On both estimates the same two macros, ``u_pool1.u_hi`` and ``u_pool2.u_hi``, lie 31 to 32 ps before the mean at SS, just outside R9's window of 0 to -30 ps; both came inside it once routed, in r17 and in r18.

2. Base revision
================

==========================  ===========  ==========================================================
Stage                       Ended        Note
==========================  ===========  ==========================================================
leaf split, global route    (r18a)       4 buffers, 55 leaves moved; 1,564 hold cells
detailed route              05:30        0 violations, 32 minutes
repair stage                05:31        extracted setup +37.8 ps, hold +6.9 ps: nothing to repair
finish, GDS, views          05:34
sign-off command            05:41        every check passed but ``rebuilt``
==========================  ===========  ==========================================================

The sign-off command passed every check of ``msp`` but ``rebuilt``, which compared the committed views of r17 with r18's: the LEF and the pin order matched, and the three Liberty views differ, as they should, since the block and the view script (written since ``71ba2b0`` without the input driving cell) changed.
Every own check of the base passed, the macro clock check (design review R9) with 13 of 13.

=================================  ====================  ====================  ====================
Figure                             r14 (release 1.0)     r17                   r18
=================================  ====================  ====================  ====================
``clk`` skew, SS / FF              93.1 / 61.7 ps        55.2 / 51.4 ps        38.5 / 35.9 ps
``clk`` mean latency, SS / FF      427 / 247 ps          269 / 154 ps          269.5 / 154.0 ps
port register skew, SS             47.0 ps               22.8 ps               21.7 ps
macros in R9's window              8 of 13               13 of 13              13 of 13
hold cells, tree / route / repair  953 / 4,019 / 0       0 / 1,789 / 0         0 / 1,564 / 0
placed cells                       49,282                45,208                44,981
cell area                          6,923.9 um2           6,641.9 um2           6,619.2 um2
power on the workload, TT          80.8 mW               80.1 mW               80.05 mW
clock power                        6.49 mW               6.26 mW               6.24 mW
setup func SS / TT / FF            +3.9 / +129 / +164    +35.5 / +181 / +203   +37.8 / +181 / +203
hold func SS / TT / FF             +29.6 / +18.5 / +8.4  +20.3 / +13.6 / +7.0  +25.1 / +16.3 / +6.9
setup shift SS / TT / FF           +578 / +696 / +756    +562 / +684 / +752    +571 / +692 / +760
static IR drop                     1.13%                 0.98%                 0.96%
wire length                        387,758 um            384,879 um            384,462 um
SLVT share                         9.22%                 10.02%                10.08%
=================================  ====================  ====================  ====================

The spread fell from 55.2 to 38.5 ps at SS, under the target of 50 ps: the latest registers are now at 288 ps in ``u_stamp_write``, ``u_stamp_assign``, ``u_xbar`` and ``u_stamp_forward`` (against 304 ps behind ``clknet_5_11_0_clk`` in r17), and the earliest are ``u_alloc``'s (249.8 ps) and the resolve engine gate's own 56 registers (252.3 ps).
The worst hold at FF, +6.9 ps, is at ``u_stamp_write.base_wr_data[9]`` (a scan input from ``u_stamp_input.color_q[273]``).

3. ECO route on r18's base: trials r18e
=======================================

The first ``make signoff`` of r18 applied the watermark ECO to r18's finished base with the route of commit ``066c437``, which routes only the changed nets among the base's wires (an incremental pass, then repair passes that rip up the nets at the markers) and keeps every clock wire.
On r14's patch database that route had ended with 0 markers; on r18's it did not.
Twice the router stopped with DRT-1231 on a net that no change touched (``u_resolve.current_base_q[83]/SE`` on ``scan_en_leaf3990``, then ``u_flags.flags_q[331]/SI`` on ``_01116_``), each net's wire was taken out and the route started again, and the third try stood at the same count for 14 passes::

    [INFO DRT-0199]   Number of violations = 578.

511 of them were not between a tap and its own leaf: 277 shorts, 174 end-of-line keep-outs, 24 metal spacing and the rest cut spacing, 317 on M2, in four areas around the new cells of ``u_stamp_assign``'s free-slot count; 263 named a net of the ECO and 213 two nets of the base.
The stage stopped on them, so ``make signoff`` could not finish the ECO revision (``eco-views`` failed after 28 minutes of routing).

Two trials followed on r18's patch database (``1_patch.odb``), at eight threads as the flow runs it:

=====  ==================================================  ===================================================
Trial  Route                                               Result
=====  ==================================================  ===================================================
r18ea  the changed nets among the base's wires, as above,  the same two DRT-1231 stops; in the third try 578
       with a second phase of passes that rip up the nets  markers through the first phase's 14 passes, then
       near the markers once the first stalls, and then    551 through the second's; the wires of the 372
       the wires of the signal nets at the standing        signal nets at them taken out and routed afresh:
       markers taken out and routed afresh                 551 again after 22 passes; stopped in the next try
r18ec  every signal net's wire taken out and all routed    0 markers (27 from the fifth iteration on, mended
       again inside their guides by the standard detailed  before the end), no DRT-1231 stop, 1,996 s
       route (64 iterations), every clock net keeping its
       base wire and the joined leaves extended by taps
=====  ==================================================  ===================================================

The route of r18ec is now the ECO's route stage (``eco/eco_route.tcl``, commit ``e0765c9``): the clock nets keep their wires and the signal nets are routed again, because routing the changed nets alone left markers that no pass of the router mended.
Its database was taken into r18's clone in place of the failed route's, with the stage's content stamp of ``e0765c9`` (the two scripts differ only in comments, one message and unused code), and ``make signoff`` was run there again.

The second ``make signoff`` in r18's clone, with r18ec's route, gave SIGNOFF PASS for ``msp`` (29 passed, ``rebuilt`` now equal) and SIGNOFF FAIL for ``msp_eco`` on ``routing``, ``lvs``, ``parasitics``, ``rebuilt`` (the ECO views committed then were r17's) and ``faults``; the clock-wire check failed on 43 clock nets.
The standard detailed route of r18ec reworked clock wires although their nets had no guides, and the seven leaves that new flops joined were left open; run r19 (``runs/r19_release_candidate.rst``) met the same.
