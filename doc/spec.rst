===========================
Spodumene-MSP Specification
===========================

.. sectnum::

Design
======

Spodumene-MSP holds the colour samples of one 32x32 tile with 4x MSAA for one shader core of a tile-based GPU.
Stamps of 2x4 pixels arrive from the rasterizer at up to one per clock.
A pixel keeps one base colour until a stamp covers it partly.
It then takes a four-sample slot from a pool of 256 slots, with its old colour seeded into the samples that the stamp does not cover, and gives the slot back when a later stamp covers all four samples.
At the end of the tile the resolve engine box-filters the split pixels and streams the tile out, eight pixels a beat.

The block is one flat level, ``msp``, with the top module ``msp_top``, closed in ASAP7 at 900 MHz.
Its ports and registers, and everything that can be seen at them, are stated in the *Spodumene-MSP Interface Specification*, which this document does not repeat.
Two revisions are built from one floorplan.
The base revision asks the tile scheduler for an early flush only when the pool is exhausted, and the ECO revision adds a watermark (section `ECO revision`_).
They are signed off as ``msp`` and ``msp_eco`` against the same limits.

The block contains the units listed below.
The cell figures are estimates, and the counts of the first synthesis replace them.

==================  ===========================================================  ==========
Unit                Function                                                     Est. cells
==================  ===========================================================  ==========
Stamp pipeline      input skid buffer, state read, forwarding, passes, commit         9,000
Split flags         1,024 flags in 128 rows of eight, row read, one-cycle clear       4,100
Slot allocator      four 64-slot free maps, lane-order grants, frees                  3,200
Sample crossbar     lane-to-bank routing, seeding, write masks, bank staging          6,400
Resolve engine      ``RESOLVE_LANES`` filter lanes, pool reads, write-back,          10,000
                    output skid buffer
Tile control        INIT sweep, accumulation, stall, flush, resolve                     800
APB register block  registers, configuration and status crossings                     1,200
Total                                                                                34,700
==================  ===========================================================  ==========

The placed design adds about 1,856 hold buffers at the macro inputs (section `Macro paths and hold`_), the clock tree and timing repair to these figures, which brings it to the estimate of about 50,000 placed cells.

Stamp pipeline
==============

Stages
------

A stamp taken at clock edge 0 is in stage S\ *k* between edges *k* and *k*\ +1, and its writes reach the macros and the split flags at edge 6.
Six cycles from the input register to the commit is the latency limit, and the forwarding is sized to it.
The stages are listed below.

=====  ====  ===============================================================================
Stage  Name  Work
=====  ====  ===============================================================================
S0     IN    two-entry skid buffer, address decode
S1     RA    registered address on the read ports of the five 128x64 macros, split-flag
             row select, address matches against S2 to S5, macros and flag row sampled
             at the edge that ends S1
S2     FW    read data arrives and is held, forwarding, lane classification
S3     AL    allocator pass, bank assignment, frees
S4     XB    crossbar, seeding of uncovered samples with the old base colour, write masks
S5     WR    write registers drive the macro write ports and the split flags
=====  ====  ===============================================================================

``st_ready`` comes from a flop.
The second entry of the skid buffer takes the stamp that is offered in the cycle in which ready falls, so the registered ready loses no stamp.

Lane classification
-------------------

In S2 each lane is put into one of the classes below, from its coverage and from the split flag of its pixel as it stands after forwarding.

==========  ===========  =======  ==========================================================================
Class       Coverage     Pixel    Writes
==========  ===========  =======  ==========================================================================
idle        none         any      nothing
full        all four     unsplit  base colour
full-free   all four     split    base colour, flag cleared, slot freed
owned       partial      split    covered samples into the pixel's own slot, by bit mask
new         partial      unsplit  a new slot with the covered samples in the lane colour and the others in
                                  the old base colour, flag set, pointer written
==========  ===========  =======  ==========================================================================

The pool is never read while a tile accumulates, because every partial write uses the macros' bit masks.

Passes
------

A pass is one cycle of a stamp in S3, and it writes at most one slot per pool bank.
The first pass applies the idle, full and full-free lanes, together with the owned and new lanes that the allocator takes (section `Slot allocator`_).
Each further pass takes lanes that are left over, and S0 to S2 hold meanwhile.
Every pass continues through S4 and S5 on its own, so a stamp with three passes commits at three successive edges.
A stamp that needs at most one slot per bank, owned or new, takes one pass, and the pipeline then takes one stamp per clock.

Forwarding
----------

The state of an address is sampled at edge 2 and written at edge 6.
The passes that commit at edges 2 to 5 are therefore missing from the read, and they are exactly the four forwarding sources: the passes in S3, S4 and S5, and the pass that committed at the last edge.
The last one is needed because a read and a write of one word at the same edge return the old word.
A source matches on the stamp address and applies only the lanes that it writes.
Where several sources write one lane, the youngest wins.
The address matches are computed in S1 against S2 to S5 in every cycle, so they are correct in whichever cycle the stamp moves on.

A lane of the stamp in S2 that matches the pass in S3 takes that pass's grant pointer in the same cycle.
This path starts at the allocator's registered state and is timed with the allocator loop (section `Allocator loop`_).

Held-stamp merge
----------------

When S3 makes more than one pass, the stamp in S2 is held.
The macros' read data is overwritten by the next read, and a read repeated during the hold would miss the commit at its own edge.
The stamp in S2 therefore keeps its state in a register.
That register takes the read data and the commit of the read edge when the stamp enters S2, and then the commit of every edge at which the stamp stays in S2.
In the cycle in which the stamp leaves S2, the passes in S3, S4 and S5 are forwarded on top of the register.
Without a hold this is the same as the four sources above.
The stamp in S1 keeps its address on the read ports, and the read that counts is the one at the edge at which it moves to S2.

Drain and replay
----------------

An acknowledged flush request stops S3 from making further passes.
The passes already in S4 and S5 commit, the early-flush pass runs, and the stamps held in S1 to S3 then replay from S1 in their original order, because the pass has changed base colours, flags and pointers.
Lanes of the stamp in S3 that committed before the flush are masked off in the replay.
Stamps in the skid buffer wait and are not replayed.
Section `Tile control`_ gives the sequence.

Memories
========

Macros and word layouts
-----------------------

All 13 macros are ``fakeregfile`` 1R1W macros with bit write masks.
The table below gives their use and word layout.
Inside each wrapper the macro instance is ``u_ram``, and the floorplan finds the macros by these names.

=============  ===========================  ===================  =====  =======  ===========================================
Store          Instances                    Macro                Count  Address  Word
=============  ===========================  ===================  =====  =======  ===========================================
Base colours   ``u_base0`` to ``u_base3``   fakeregfile_128x64   4      stamp    bank *m* holds lane 2\ *m* in bits 31:0 and
                                                                                 lane 2\ *m*\ +1 in bits 63:32
Slot pointers  ``u_ptr``                    fakeregfile_128x64   1      stamp    lane *i* in bits 8\ *i*\ +7:8\ *i*
Sample pool    ``u_pool0`` to ``u_pool3``,  fakeregfile_64x64    8      slot     ``u_lo`` holds samples 0 (31:0) and 1
               each ``u_lo`` and ``u_hi``                                        (63:32), ``u_hi`` samples 2 and 3
=============  ===========================  ===================  =====  =======  ===========================================

A pointer is ``{bank[1:0], slot[5:0]}`` and is meaningful only while the pixel's split flag is set.
A pool bank's 128-bit vector is ``{hi, lo}``, that is samples 3, 2, 1 and 0 from the top, and coverage bit *k* of a lane selects sample *k*.
A stamp touches one word of each base-colour bank and of the pointer macro, so all five 128x64 macros are read and written at the stamp's address.

The wrappers ``msp_rf128x64`` and ``msp_rf64x64`` keep their read data while the read enable is low.
The kit's simulation models of these macros have other ports than the macros, so the project keeps its own models with the macros' pins.

Read during write
-----------------

A read and a write of the same word at the same edge return the old word.
The stamp pipeline covers this case by forwarding the commit of the last edge.
The resolve engine writes a base-colour word only after it has read it, and never in the same cycle.

Port use
--------

The table below gives the owner of each memory port in each state of tile control.
The stamp pipeline and the resolve engine never use a port in the same cycle, because a pass starts only after S4 and S5 have drained.

==================  ==============================  ===============  =====================================
Port                ACCUMULATE, STALL               INIT             FLUSH and RESOLVE passes
==================  ==============================  ===============  =====================================
Base-colour read    S1                              unused           resolve engine
Base-colour write   S5                              INIT sweep       resolve engine write-back
Pointer read        S1                              unused           resolve engine
Pointer write       S5                              unused           unused
Pool read           unused                          unused           resolve engine
Pool write          S5                              unused           unused
Split flags         read in S1, written from S5     cleared          read by the engine, cleared at the end
==================  ==============================  ===============  =====================================

The split flags are flops with a synchronous clear.
They are cleared by ``rst`` and in the cycle in which a pass ends.

Slot allocator
==============

Policy
------

Each pool bank has a 64-bit free map, in which a set bit is a free slot.
In every pass the allocator takes the lanes by the rules below, which the interface specification states under Stamps, Slot allocation and passes.

1. Owned lanes are taken in lane order, and each takes the bank of its slot if no earlier owned lane of this pass has taken it.
2. New lanes are then taken in lane order.
   Lane *i* searches upward from bank *i* mod 4, wrapping, for the first bank that no lane has taken in this pass and that has a free slot, and takes it.
3. A new lane's slot is the lowest free slot of its bank.
4. A lane that gets no bank waits for the next pass.
5. A slot freed in a cycle can be granted from the next cycle on.
   Frees come only from full-free lanes, in a stamp's first pass.
6. Grants happen only in a pass.

Marking the owned banks first lets an owned lane and a new lane of one stamp share a pass wherever the banks allow it.
Starting the search at bank *i* mod 4 spreads new slots, so pixels of one address seldom share a bank later.

Each map is updated as ``map <= pool_clear ? '1 : (map & ~granted) | freed``.
The pool-clear event wins over grants and frees of the same cycle, and ``rst`` acts as a pool-clear.
Tile control gives the pool-clear in the cycle in which a final or an early-flush pass ends.

Exhaustion
----------

The pool is exhausted in a pass in which the only lanes left are new lanes, every bank is full and no slot is freed.
The allocator reports ``pool_full`` from its registered state, and the control of S3 makes the decision.
An owned lane never waits on a full pool, because its slot is already its own.
Passes therefore go on until only new lanes remain, and only then does tile control enter STALL and raise the flush request.
Every owned lane of the waiting stamp has then committed before the early flush, so the early-flush beats show those samples.

Original and restructured allocator
-----------------------------------

The original allocator, ``msp_alloc_ref``, states the policy directly on the maps, with a 64-bit lowest-free search for every bank that a lane looks at.
It was written first, is never changed, and stays in the repository as the reference.
It takes part in simulation and in the proof, and not in the layout.

The restructured allocator, ``msp_alloc``, has the same ports and gives the same outputs on every cycle.
It keeps, for each bank, a registered first-free index and a registered non-empty flag.
Bank assignment then depends only on the four flags, the banks of the owned lanes and the lane needs, and a grant pointer is the bank and its registered index.
The next index and flag of each bank are computed in parallel from the map and the cycle's frees as two candidates, one for a cycle in which the bank is granted and one in which it is not.
The bank's grant selects between them at the end of the cycle.
The restructuring adds no pipeline stage and carries no multicycle path.

Both allocators see the same inputs in every testbench run.
A comparator bound to the allocator checks ``pass_old``, ``grant``, ``grant_ptr`` and ``pool_full`` of both on every cycle after reset and fails the run at the first difference.
A formal proof shows that the outputs are equal for every input sequence from reset.
Its invariant is that each bank's registered index is the lowest set bit of its map and its flag the OR of the map.
An undecided proof is reported as undecided and is not a pass.

Resolve engine
==============

The resolve engine walks the 128 stamp addresses in turn.
For each address it reads the four base-colour words, the pointer word and the flag row, and then the slots of the split pixels, one slot per pool bank per cycle.
Split pixels of one address whose slots are in the same bank are read one after another.
Each of the ``RESOLVE_LANES`` filter lanes takes one pixel per cycle.
A split pixel gives the rounded mean of its four samples for each 8-bit channel, ``(s0 + s1 + s2 + s3 + 2) >> 2``, and an unsplit pixel passes its base colour.
A gearbox packs the lanes' pixels into 256-bit beats in lane order.

With ``rs_ready`` high, an address takes 8 / ``RESOLVE_LANES`` cycles, or as many cycles as it has split pixels in one bank where that is more.
An unsplit tile therefore resolves in 1024 / ``RESOLVE_LANES`` cycles.
``RESOLVE_LANES`` is a parameter of ``msp_top``, 8 by default, which gives 128 cycles.
It may be set between 4 and 8 (256 to 128 cycles) after the first synthesis, and the interface specification is changed with it.

The beat leaves through an output register and an output skid buffer.
``rs_ready`` drives only the output register's enable and the skid buffer's write, because a ready that is registered in the block loses the beat on the port when the sink drops it.
The engine's own pipeline stalls on the skid buffer's registered full flag, so the port input has a short path.

In the final pass, the write port of each base-colour bank writes the working clear colour behind the read.
In an early-flush pass it writes the resolved colour back as the new base colour.
The pass ends when every write-back has been made and the last beat has been taken.
In that cycle the split flags clear and the allocator receives the pool-clear, so the next tile, or the replay, starts at once.

Tile control
============

States
------

Tile control has the five states listed below, which ``STATUS.STATE`` reports.

==========  ===================================================================================
State       Work
==========  ===================================================================================
INIT        waits for the configuration, copies the clear colour and writes it into every
            base-colour word in 128 cycles, with ``st_ready`` low
ACCUMULATE  stamps flow through the pipeline
STALL       a stamp waits in S3 on an exhausted pool, or an open request waits at the tile end,
            until the acknowledge
FLUSH       S4 and S5 drain, the early-flush pass runs, the held stamps replay
RESOLVE     the final pass, while the next tile's first stamp waits in the skid buffer
==========  ===================================================================================

The transitions are given below, in order of priority where two conditions meet.

==========  ===========  ============================================================================
From        To           Condition
==========  ===========  ============================================================================
INIT        ACCUMULATE   the sweep has written address 127
ACCUMULATE  FLUSH        ``ts_flush_ack`` sampled high with the request high
ACCUMULATE  STALL        the pool is exhausted
ACCUMULATE  STALL        the ``st_last`` stamp has committed with the request high
ACCUMULATE  RESOLVE      the ``st_last`` stamp has committed with the request low
STALL       FLUSH        ``ts_flush_ack`` sampled high
FLUSH       RESOLVE      the early-flush pass has ended and the ``st_last`` stamp had committed
FLUSH       ACCUMULATE   the early-flush pass has ended otherwise, and the replay starts
RESOLVE     ACCUMULATE   the final pass has ended
==========  ===========  ============================================================================

A reset of ``clk`` puts tile control into INIT from any state.

Flush request and acknowledge
-----------------------------

The request is the flop ``flush_req_q`` in ``u_tile_ctrl``.
It is set by exhaustion, and in the ECO revision also by the watermark (section `ECO revision`_).
It is cleared at the edge that samples ``ts_flush_ack`` high, and that clear wins over any set at the same edge.
An acknowledge with the request low is counted as stray and changes nothing else, so an exhaustion at the same edge still raises the request.
The port value is the flop gated by ``rst_n``.

Every acknowledged request takes the same path, whatever raised it, and the table below gives it edge by edge.

================  ===================================================================================
Edge              Action
================  ===================================================================================
*a*               ``ts_flush_ack`` is sampled high with the request high, the request falls, tile control
                  enters FLUSH, S3 makes no further pass and the stamps in S1 to S3 are kept for replay
*a*\ +1, *a*\ +2  the passes left in S5 and S4 commit, where there are any
next cycle        the resolve engine starts the early-flush pass
end of the pass   the split flags clear, the allocator receives the pool-clear
following edges   the kept stamps enter S1 again, oldest first, and then the skid buffer's stamps
================  ===================================================================================

After an exhaustion, S4 and S5 have already drained in STALL, and the pass starts in the cycle after *a*.
Where the ``st_last`` stamp had committed, S1 to S3 are empty, because the next tile's first stamp waits in the skid buffer, and the final pass follows the early-flush pass.

Rules where events meet
-----------------------

The rules below settle the cases in which a flush request, the tile end and a configuration change meet.

- If the request is open when the ``st_last`` stamp has been applied, tile control waits in STALL for the acknowledge, runs the early-flush pass, and then the final pass.
  In the base revision the request rises only on exhaustion, and an exhausted stamp cannot complete the tile before its flush, so this case is reached only in the ECO revision.
- On exhaustion, passes continue until only lanes that need a new slot remain, and only then does tile control enter STALL and raise the request (section `Exhaustion`_).
- The clear colour is copied into the working register only when INIT starts and when a final pass starts.
  A write that is taken later applies from the following clear, as the interface specification states under Registers, Configuration crossing.
- In the ECO revision the watermark sets the request only in ACCUMULATE, and the free-slot count reloads on the pool-clear at the end of the flush pass, so that one crossing gives one flush.
- After a reset of ``clk`` alone, INIT accepts its first configuration load only after the ``pclk`` domain has answered the resend request (section `Configuration and status crossings`_).

Clocks, resets and modes
========================

Clocks
------

The block has two clocks, asynchronous to each other, listed below.

=========  ==================  ===============  ======================
Clock      Functional          Scan shift       Domain
=========  ==================  ===============  ======================
``clk``    900 MHz, 1.111 ns   100 MHz, 10 ns   everything but APB
``pclk``   200 MHz, 5 ns       100 MHz, 10 ns   APB registers
=========  ==================  ===============  ======================

Setup uncertainty is 35 ps and hold uncertainty 8 ps on both clocks in both modes.
Both clock pins of every base-colour and pointer macro are on ``clk``.
Both clock pins of the two macros of a pool bank are on that bank's gated clock (section `Clock gating`_).

Resets
------

Every flop has a synchronous reset or none, because the kit's scan flops have no asynchronous reset.
``rst_n`` and ``presetn`` each pass a two-flop synchronizer (``msp_reset_sync``) into their own domain, which gives ``rst`` and ``prst``.
``rst`` rises two or three edges after ``rst_n`` falls and falls two edges after it rises.
Each reset pin must therefore stay low for at least four edges of a running clock of its domain.
Because of the synchronizer's delay, ``st_ready``, ``rs_valid`` and ``ts_flush_req`` are also gated by ``rst_n``, and ``apb_pready`` by ``presetn``, and each such path is bounded by ``set_max_delay``.
Clock-gate enables are forced on while the synchronized reset is high, so that gated registers are reset too.

The table below gives what a reset of one domain alone does inside the block.
The port behaviour is in the interface specification, section Resets.

=========================  ================================================  ======================================
Part                       Reset of ``clk`` alone                            Reset of ``pclk`` alone
=========================  ================================================  ======================================
Skid buffer and S1 to S5   emptied, stamps in flight dropped                 unchanged
Tile control               INIT, request low                                 unchanged
Allocator, split flags     every slot free, every flag clear                 unchanged
Resolve engine             idle, output register empty                       unchanged
Macros                     not cleared, INIT rewrites the base colours       unchanged
Status counters            zero                                              unchanged in ``clk``
APB registers              unchanged                                         reset values
Configuration copy         replaced by the answer to the resend request      kept until the reset values arrive
=========================  ================================================  ======================================

The block carries no multicycle or false path inside a clock.
The reset pins and the crossings are bounded by ``set_max_delay`` of 1.0 ns, with their hold checks removed.

Configuration and status crossings
----------------------------------

Configuration crosses from ``pclk`` to ``clk`` as held register values qualified by a toggle.
The ``clk`` side takes a load on a change of the synchronized toggle and acknowledges it by a toggle back, and the ``pclk`` side changes the held values only after that acknowledge, so a load is never half old.
Writes that arrive while a transfer is open are merged into the next one.
Status crosses back the same way, as a snapshot held in the ``clk`` domain.
Every data path of both crossings carries a ``set_max_delay`` of 1.0 ns.

While a domain is in reset, its side of each crossing follows the other side's synchronized toggle.
A transfer that is open at the reset is given up without a load, and no false edge is seen when the reset ends.
After a reset of ``clk`` alone, the previous-value register and the acknowledge register on the ``clk`` side have followed the synchronized toggle during the reset, so they show no false edge when it ends.
The ``clk`` side then asks for a resend by a toggle to ``pclk``.
INIT accepts its first load only after the ``pclk`` side has answered that request, and ``CFG_LOADED`` rises with that load.
After a reset of ``pclk``, the ``pclk`` side sends its reset values once the reset ends, and that transfer also answers a resend request that arrived during the reset.
When both domains come out of reset together, INIT therefore starts with the reset values.

Modes
-----

The block has the two modes listed below.

=========  ============  ===================================================================
Mode       ``scan_en``   Use
=========  ============  ===================================================================
func       low           functional operation, both clocks at full rate
shift      high          scan shift through the nine chains, both clocks at 100 MHz
=========  ============  ===================================================================

Clock gating
============

The clock gates are the kit's ``ICGx1_ASAP7_75t_L`` behind the wrapper ``msp_clock_gate``, with the test enable tied to ``scan_en``, so every gate is open in shift mode.
The table below lists them.

=====================  ==============================================  =====================================================
Gate                   Clocks                                          Enable
=====================  ==============================================  =====================================================
Resolve engine         every register of the engine, output register   a pass running or starting, a beat held on the port,
                                                                       or ``rst``
Pool bank *b* (four)   both macros of the bank, its S5 staging         S4 loading the staging registers, S5 writing, the
                       registers                                       engine reading the bank, or ``rst``
=====================  ==============================================  =====================================================

A gate sits at the root of its branch, so its enable must settle before the gate's clock edge, which arrives earlier than the leaves' by the branch's insertion delay.
The enables are therefore taken from registers through little logic.

Design for test
===============

Scan is full, with the nine chains listed below.
No chain mixes clock domains, so no chain needs a lockup latch.

=======  ========  ===========================================================================
Chain    Clock     Contents
=======  ========  ===========================================================================
0 to 7   ``clk``   every ``clk`` flop, balanced by count and stitched by placement
8        ``pclk``  every ``pclk`` flop
=======  ========  ===========================================================================

Each ``clk`` chain holds about *N*\ :sub:`clk` / 8 flops, where *N*\ :sub:`clk` is the count of the first synthesis, and a shift of one pattern takes that many cycles of 10 ns.
No chain ends on the first stage of a synchronizer.
Flops are swapped to ``SDFHx1`` cells by a script after the floorplan, because the flow's own scan replacement fails on this kit, and chains are stitched by placement after global placement.
``SDFHx1`` has only the inverting output QN, so a chain inverts at each stage, and the shift simulation expects a bit to arrive inverted after an odd number of stages.

The scan ports stand in the RTL with ``scan_out`` tied low.
Stitching drives each ``scan_out`` from the last flop of its chain, in both modes, so it carries meaning only in shift mode.

Floorplan
=========

Outline
-------

The outline is a rectangle of 1.4:1 at 48% starting utilization, counted as the area of the synthesized cells and the macros over the core area.
The core area *A* and the width *W* and height *H* follow from the cell area *A*\ :sub:`cells` of the first synthesis:

.. math::

   A = (A_{cells} + A_{macros}) / 0.48, \qquad W = \sqrt{1.4\,A}, \qquad H = W / 1.4

The macros cover 5 x 8.36 x 33.6 + 8 x 8.36 x 28.0 = 1,404 + 1,873 = 3,277 um\ :sup:`2`.
With the estimate of 6,000 um\ :sup:`2` for the cells, *A* = 9,277 / 0.48 = 19,330 um\ :sup:`2`, *W* = 164.5 um and *H* = 117.5 um.
These figures are estimates until the first synthesis gives *A*\ :sub:`cells`, and the outline is fixed at RTL freeze.

Macro placement
---------------

The macros form two rows, listed below, with north up.
Every macro has its signal and clock pins on M4 along one vertical edge, so each keeps R0 (pins west) or MY (pins east) and no macro is turned.
The two macros of a pair face each other across one channel of at least 8 um, which holds their hold buffers and write registers, and pairs abut back to back.
``u_ptr`` faces a channel of its own.

==============  ===========================================  ============================================
Row             Order from the west                          Width
==============  ===========================================  ============================================
North, at the   ``u_base0`` MY, channel, ``u_base1`` R0,     5 x 8.36 + 3 x 8 = 65.8 um, from x = 0
north edge      ``u_base2`` MY, channel, ``u_base3`` R0,
                ``u_ptr`` MY, channel
South, at the   for each bank *b*: ``u_pool``\ *b* ``u_lo``  8 x 8.36 + 4 x 8 = 98.9 um at the minimum
south edge      MY, channel, ``u_pool``\ *b* ``u_hi`` R0     channel, placed from about x = 55 um to the
                                                             east edge
==============  ===========================================  ============================================

On the estimated outline the south row has 164.5 - 55 = 109.5 um, so its four channels are about (109.5 - 66.9) / 4 = 10.6 um wide.
The north row ends at x = 65.8 um, west of the centre at 82 um, next to the stamp pipeline.
The allocator and the crossbar sit at the centre between the two rows, where the crossbar fans out to the pool.
Tile control and the flush request flop sit near the north edge, the resolve engine and its output register near the east edge, and the APB block in the north-east.
Placement keeps spare density around the allocator and around ``flush_req_q`` for the ECO.

Pins
----

Each port group has one edge, as listed below, and the pin order file written by the floorplan script states the order along each edge.

=======  ==========================================================  =====  =====
Edge     Ports                                                       Pins   Layer
=======  ==========================================================  =====  =====
West     ``st_*``, below the north macro row                         298    M4
East     ``rs_*``, above the south macro row                         260    M4
North    ``ts_*``, ``apb_*``, ``clk``, ``rst_n``, ``pclk``,          87     M5
         ``presetn``, east of the north macro row
South    ``scan_*``, west of the south macro row                     19     M5
=======  ==========================================================  =====  =====

On the estimated outline the west edge has 117.5 - 33.6 = 83.9 um below the macro row for 298 pins, which is 0.28 um a pin, or six M4 tracks.
Lane *i*'s coverage and colour bits lie together, lanes in order, so that each lane's path into the skid buffer is short.

M7 bands and the abstract
-------------------------

The GPU top keeps one third of the M7 tracks for the buses between the cores and L2, which cross the block from north to south.
M7 is vertical with a pitch of 64 nm, so the block has *W*\ :sub:`die` / 0.064 M7 tracks, about 2,570 on the estimated outline, and the bands hold at least a third of them, about 860 tracks or 55 um.
The bands run the full height and are placed where the block's own M7 demand is lowest, as the first global routing shows.
Their positions are fixed with the outline.

In the flow the bands are routing blockages on M7.
The block's LEF obstructs M7 only outside the bands, written by a script as their complement, because an abstract that obstructs a used layer whole would close the bands to the GPU top.
Signals route on M1 to M7.

Power grid
----------

The grid has M1 and M2 rails, M5 and M6 straps, and M7 straps inside the block's own two thirds of M7.
The M7 straps are the block's supply pins.
The macros join the grid through M5 straps over their M4 supply stripes.
M6 straps pass under the bands, which reserve M7 alone.

Budgets
=======

Port budgets
------------

Each port budget leaves the period minus the external delay and the setup uncertainty inside the block, as the table below derives.
The budgets count from the mean clock arrival at the registers.

=========================================  ========  ========  ===========  ========
Path                                       Period    External  Uncertainty  Inside
=========================================  ========  ========  ===========  ========
``st_*`` port to S0 flop, ``st_ready``     1111 ps   445 ps    35 ps        631 ps
Output register to ``rs_*``, ``rs_ready``  1111 ps   500 ps    35 ps        576 ps
to the output register's enable
``ts_flush_req`` to port, port to          1111 ps   610 ps    35 ps        466 ps
``ts_flush_ack`` flop
``apb_*``                                  5000 ps   2500 ps   35 ps        2465 ps
=========================================  ========  ========  ===========  ========

Every port of the stamp, resolve and scheduler groups is registered at the boundary, so each path inside holds only a flop, wire and buffers, and every budget inside is above 450 ps.
``rs_ready`` drives the enables of the 259 flops of the output register and the skid buffer's write, and the buffer tree for that fanout must fit in 576 ps less setup.

Allocator loop
--------------

The loop from the allocator's registers through bank assignment, the grant and the next-state select must settle in one cycle so that the next pass sees the result.
Its budget at the slow corner is derived as below, with the ``SDFHx1`` figures of the kit's slow LVT Liberty.
The clock-to-QN is about 120 ps at a load of 11.5 fF and a clock slew of 20 ps, and the setup about 25 ps.

.. math::

   (1111 - 35 - 1.05 \times 120 - 25) / 1.05 = 925 / 1.05 \approx 880\ \mathrm{ps}

The 5% late derate applies to the launching flop and to the logic, and the clock path's derate beyond the common point is measured at the first clock-tree run.
The flag and need registers that fan out to all eight lanes are duplicated to keep the loaded clock-to-QN near this figure.
Two other paths leave from the same registers in the same cycle and share this budget.
One is the forwarding of the S3 pass's grant pointers to the stamp in S2 (section `Forwarding`_).
The other is the hold of S0 to S2 when a lane of the pass is left waiting, which fans out to the stage enables and is buffered per stage.

Macro paths and hold
--------------------

The ``fakeregfile`` views are typical only, so they carry a 10% derate, and every figure that rests on them is an estimate.
Read data arrives 218 x 1.10 = 240 ps after the macro clock.
A read path from the macro to an S2 or S3 register then has 1111 - 35 - 240 - 25 = 811 ps, or 772 ps of logic and wire after the 5% derate.

Each of the 1,856 macro inputs (5 x 144 on the 128x64 macros and 8 x 142 on the 64x64 macros) needs 50 ps of hold.
A flop launching at the same clock edge gives only its fast-corner clock-to-QN of about 30 to 45 ps against the 58 ps of hold and uncertainty, which is about one hold buffer per input.
Every picosecond by which the macro clock arrives after the registers adds to that, and at 50 ps late it would need about three buffers per input, some 5,600 cells in the channels.
The macro clock pins are therefore hung on the register tree's leaves, arriving at the registers' mean latency or up to 30 ps before it, never after.
An early macro clock costs only the address and write paths into the macros, which start at registers beside the macro pins and keep 1111 - 35 - 126 - 50 - 30 = 870 ps, and it gives the read paths the same amount.
One hold buffer per macro input, 1,856 cells, is counted in the cell estimate and in the channel widths.

Power and IR drop
-----------------

The static IR drop is at most 3% per rail, which is 21 mV at the 0.7 V of the typical corner at which power is computed.
The macros count 1.5 mW for each 128x64 and 1.0 mW for each 64x64 macro, 5 x 1.5 + 8 x 1.0 = 15.5 mW in all, or 22 mA at 0.7 V.
The north row draws 7.5 mW and the south row 8.0 mW.
The logic's share follows from the workload's activity on the final netlist, so the drop is known only after routing.
The drop is measured from the block's M7 supply pins, and the GPU top's drop to those pins comes on top of it.

Vt mix
------

LVT is unrestricted and SLVT is limited to 32% of the cells, counted on the final netlist.

Verification
============

Testbench
---------

The specification and a SystemVerilog reference model come before the RTL.
The self-checking testbench of ``msp_top`` is written from the interface specification, independently of the RTL.
It compares every beat against the reference model and checks every port rule of the interface specification.
Its runs are listed below.

================  ==========================================================================================
Run               Content
================  ==========================================================================================
``workload``      sustained stamps, each writing at most one slot per bank, printing
                  ``FIGURE stamp_rate_pct`` (stamps taken per 100 cycles of each tile's accumulation),
                  and giving the activity for power
``unsplit``       an unsplit tile with ``rs_ready`` high, printing ``FIGURE unsplit_resolve_cycles``
``splits``        splits and frees, second passes, owned and new lanes in one pass
``exhaust``       pool exhaustion and early flush with stamps in every stage, owned lanes at exhaustion,
                  stray acknowledges
``same_addr``     stamps to one address at distances 1 to 6, with and without a hold
``next_tile``     the next tile's stamp on the edge after ``st_last``, also with ``st_last`` behind a hold
``backpressure``  ``rs_ready`` dropped for single cycles and for long stretches
``clk_reset``     reset of ``clk`` alone in mid-traffic and during a pass, a stamp and a ``CLEAR_COLOR``
                  write in the first cycle after it
``pclk_reset``    reset of ``pclk`` alone in mid-traffic, an APB access in the first cycle after it
``apb``           register map, errors, read-only writes, ``CLEAR_COLOR`` written during a final pass
``random``        random stamps, ready and acknowledges
================  ==========================================================================================

The workload must give ``stamp_rate_pct`` of 100, and ``unsplit_resolve_cycles`` must lie between 128 and 256.
The ECO revision's bench adds one run, ``watermark``, in which the watermark is crossed in mid-traffic, at the tile end and again after an acknowledge.

Allocator equivalence
---------------------

The comparator of section `Original and restructured allocator`_ runs in every testbench run, so every run also checks the restructured allocator against the original.
The formal proof of the same section covers every input sequence where it completes.

Protocol models
---------------

The flush handshake and the stamp pipeline are model-checked in Murphi before their RTL is written.
The table below gives the two models and what they check.
Each runs at the smallest size at which requests collide, and must finish within five minutes.
Each counterexample becomes a directed testbench case.

==================  ================================================================  =========================================
Model               Scope                                                             Checks
==================  ================================================================  =========================================
Flush handshake     messages between the pipeline, tile control, the resolve engine   every request ends in one early flush,
                    and the tile scheduler, where a message that a state does not     no pass starts with the request open,
                    expect is an error                                                the final pass follows an open request's
                                                                                      flush, one crossing gives one flush,
                                                                                      and nothing deadlocks
Stamp pipeline      the six stages cycle by cycle with the macros, flags, maps and    no slot is owned twice or lost, every
                    pointers, the four forwarding sources, the held-stamp merge,      pixel equals the result of applying
                    passes, the exhaustion stall, drain and replay                    the stamps in order, no lane is applied
                                                                                      twice, and nothing deadlocks
==================  ================================================================  =========================================

What each model leaves out, what had to be decided in writing it and what it found belong in this section.
No model result is recorded yet.

Other checks
------------

The project's own checks cover what the sign-off command does not.

- A scan shift simulation through every chain, allowing for the inversion at each stage.
- A four-state simulation in which no control output is unknown after reset.
- A floorplan check on the placed and routed design and on the written LEF: utilization, keep-outs, pin sides, macro orientation, chains, routing layers, no block wire in an M7 band, and the bands open in the LEF.
- The share of SLVT cells on the final netlist.

ECO revision
============

The ECO revision adds an early-flush watermark to the frozen base design.
It keeps a free-slot count, makes ``CTRL.WATERMARK`` writable in units of 16 slots, and raises the flush request when the count drops below 16 x ``WATERMARK``.
A watermark of zero never raises it.
The base revision reserves the field, which reads as zero there.

The count runs from 0 to 256.
It is loaded with 256 by ``rst`` and by the allocator's pool-clear, and otherwise follows the grants and frees that the allocator gives at its boundary.
The events of a pass in the cycle that ends at edge *e* are registered at *e* and counted at *e*\ +1, so no new logic hangs on the allocator loop.
The request is set at an edge at which the count taken at that edge is below 16 x ``WATERMARK`` while tile control is in ACCUMULATE.
A new ``WATERMARK`` applies from the cycle in which the ``clk`` domain takes it, unlike the clear colour.
Once raised, the request takes the same acknowledge, drain and replay path as on exhaustion, so in tile control the ECO changes only the request flop's input.
Outside ACCUMULATE the watermark does not set the request, and the pool-clear at the end of the flush pass reloads the count, so one crossing gives exactly one flush.

The ECO is limited to 170 added cells and 2% of the instances moved, with the clock tree and the placement frozen.
By count of its parts it needs about 33 flops (16 event bits, the 9-bit count, and the 4-bit field in each domain) and about 80 gates for two 8-bit population counts, the adder, the comparison and the register access, some 115 cells in all.
Its new flops join existing clock leaves and existing scan chains, near the allocator and in the APB block.
The frozen design's RTL and scripts stay as they are, and the ECO is a script on its database, with the RTL and test change as a patch applied to a copy.
The ECO revision has its own sign-off configuration with the same limits, a table of what is frozen, and its own targets.
