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
Resolve engine      pool reads, four box filters shared by ``RESOLVE_LANES``         10,000
                    lanes, write-back, output skid buffer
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
S0     IN    input buffer of two entries, written and read in turn by a write and a read
             pointer
S1     RA    registered address on the read ports of the five 128x64 macros, split-flag
             row select, address matches against S2 to S5, macros and flag row sampled
             at the edge that ends S1
S2     FW    read data arrives and is held, forwarding, lane classification
S3     AL    allocator pass, bank assignment, frees
S4     XB    crossbar, seeding of uncovered samples with the old base colour, write masks
S5     WR    write registers drive the macro write ports and the split flags
=====  ====  ===============================================================================

``st_ready`` comes from a flop whose input uses registered state and ``st_valid`` only, never the allocator's grants.
It is high after an edge when all of the conditions below hold at that edge.

- INIT has ended.
- At most one entry will be held after the edge, counting the stamp taken at it and the stamp leaving for S1.
- No entry holds a stamp with ``st_last``.
- The tile is not closed.

The tile closes when the ``st_last`` stamp moves from S0 to S1, and opens again when the final pass ends.
One stamp of the next tile can therefore be taken on the edge after ``st_last``, and it waits in the buffer.
Because ready is high only while an entry will be free, the second entry takes the stamp offered in the cycle in which ready falls, and the buffer never overruns.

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
Each further pass takes lanes that are left over, and meanwhile a stamp in S0 to S2 moves only into an empty stage ahead of it.
Every pass continues through S4 and S5 on its own, so a stamp with three passes commits at three successive edges.
A stamp that needs at most one slot per bank, owned or new, takes one pass, and the pipeline then takes one stamp per clock.
A stamp without coverage still makes one pass, so a ``st_last`` stamp without coverage ends the tile when that pass commits.

Whether a pass is the stamp's last enables every payload register of S0 to S3, so S3 decides it from registered state and not from the allocator's late grants.
S3 keeps its own count of free slots for each bank, built from the grant and free events at the allocator's ports in the same way as the maps: a grant takes one slot, a free returns one from the next cycle on, and the pool-clear refills the bank.
A pass is the last when no two of the stamp's owned lanes share a bank, and its new lanes are no more than the banks that have a free slot and that no owned lane takes.
The second condition is exact because a new lane's search wraps over all four banks.
The assertion ``last_pass_matches`` in ``msp_stamp_assign`` checks the decision against the allocator's grants in every pass of every testbench run.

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

An acknowledged flush request stops S3 from making further passes, and S1 and S2 stop with it.
At the acknowledge edge itself the stages still move as in the state before it: in STALL a stamp moves into an empty stage ahead of it, and in ACCUMULATE the stages advance behind S3's pass at that edge.
After the acknowledge edge and until the ring, every held stamp stays in its stage, even with an empty stage ahead of it.
The passes already in S4 and S5 commit and the early-flush pass runs.
The stamps held in S1 to S3 must then read their state again, because the pass has changed base colours, flags and pointers.
For this S1 to S3 turn as a ring on three edges, S3 to S1, S1 to S2 and S2 to S3, so that each held stamp passes through S1 once, oldest first, and reads its state at the edge that moves it on to S2.
After the third edge every stamp is back in its own stage.
The stamp from S3 carries its coverage with the lanes that it applied before the flush masked off, so no lane is applied twice.
A stamp may match a stamp parked ahead of it in the ring, which is harmless because S3 makes no pass until the ring has ended.
Stamps in the input buffer wait and are not replayed.

No early flush can arrive during a replay.
The request is set only in ACCUMULATE, and S3 makes no pass, and so cannot exhaust the pool, before the replay has ended.
Section `Tile control`_ gives the sequence edge by edge.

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

The kit's simulation models of these macros have other pins than the macros, so the project keeps its own models with the macros' pins.

Read during write
-----------------

A read and a write of the same word at the same edge return the old word.
The stamp pipeline covers this case by forwarding the commit of the last edge.
The resolve engine writes a base-colour word only after it has read it, and never in the same cycle.

Read data hold
--------------

The wrappers ``msp_rf128x64`` and ``msp_rf64x64`` keep their read data at every edge at which ``ren_in`` is low, until the next read.
The resolve engine relies on this to hold its reads in flight while it stalls on ``rs_ready`` (section `Resolve engine`_).
It is an assumption on the macros, listed with the others in section `Assumptions`_.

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
They are cleared by ``rst`` and at the end of every pass, at edge *p* (section `Write-back and pass end`_).
S5 holds the row to write as two registered one-hot selects, eight from address bits 2:0 and sixteen from bits 6:3, decoded as the pass enters S5, so the address does not fan out to the enables of all 1,024 flags.
While S5 writes nothing, it holds every base-colour mask bit high, so the resolve engine's full-word write-back needs no multiplexer on the mask pins.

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
   The freeing pass may then still be in S4 or S5 when the slot is granted again, which is safe because passes commit in order, so the macros never show two owners of one slot.
6. Grants happen only in a pass.

Marking the owned banks first lets an owned lane and a new lane of one stamp share a pass wherever the banks allow it.
Starting the search at bank *i* mod 4 spreads new slots, so pixels of one address seldom share a bank later.

Each map is updated as ``map <= pool_clear ? '1 : (map & ~granted) | freed``.
The pool-clear event wins over grants and frees of the same cycle, and ``rst`` acts as a pool-clear.
Tile control gives the pool-clear at edge *p* of every final and early-flush pass (section `Write-back and pass end`_).

Exhaustion
----------

Exhaustion is decided from registered state as a pass starts.
The pool is exhausted when the pass has new lanes but no owned lane left, frees no slot, and finds the allocator's registered ``pool_full`` set, so every bank is full.
That pass grants nothing, and it applies only the stamp's full-coverage lanes where it is the stamp's first pass.
Tile control then enters STALL and raises the flush request, and S3 makes no further pass until the flush.
Frees come only from full-free lanes in a stamp's first pass, so a later pass always frees nothing.

An owned lane never waits on a full pool, because its slot is already its own.
Passes therefore go on until only new lanes remain, and only then is the pool exhausted.
Every owned lane of the waiting stamp has then committed before the early flush, so the early-flush beats show those samples.

Original and restructured allocator
-----------------------------------

The original allocator, ``msp_alloc_ref``, states the policy directly on the maps, with a 64-bit lowest-free search for every bank that a lane looks at.
It was written first, is never changed, and stays in the repository as the reference.
It takes part in simulation and in the proof, and not in the layout.

The restructured allocator, ``msp_alloc``, has the same ports and gives the same outputs on every cycle.
It is built as listed below, so that the grants never pass through a 64-bit search in the cycle that uses them.

- Each bank keeps a registered first-free index and a registered non-empty flag beside its map.
- For each bank, the next map, index and flag are computed twice in parallel from the registered state and the cycle's frees, once without a grant and once with a grant of the first free slot.
  The late grant of the bank only selects between the two.
- A bank is open when its flag is set and no owned lane of the pass takes it.
  A new lane is granted when fewer new lanes come before it than there are open banks, so the grants depend only on counts.
- The set of banks that the new lanes take does not depend on the lane order, so it is computed in parallel from the counts.
  An open bank is taken when some run of banks ending at it holds the start banks of at least as many new lanes as it has open banks.
  Only this set feeds the next state.
- The serial search from bank *i* mod 4 gives only the grant pointers, each the bank and its registered index, and never reaches the next state.

The restructuring adds no pipeline stage and carries no multicycle path.

The checks below hold the two allocators together.
Each was seen to fail on a copy of ``msp_alloc`` that searches from bank 0 for every lane.

=================  ==============================================================  ==================================
Check              Content                                                         Result
=================  ==============================================================  ==================================
Pair testbench     both allocators on the same random legal inputs, every output   BENCH PASS for each seed
                   bit on every cycle, after directed cases, seeds 1 to 5 at
                   200,000 cycles each
Bound comparator   ``pass_old``, ``grant``, ``grant_ptr`` of granted lanes and     no result of the full run list
                   ``pool_full`` of ``msp_alloc`` against an original allocator    recorded yet
                   on the same inputs, on every cycle after the first reset,
                   in every run of the block's testbench, built and run by
                   ``tests/alloc_match/run.sh``
Formal proof       every input sequence from reset, by SymbiYosys                  PROVED by k-induction of depth 4,
                                                                                   BMC of 24 cycles passed
=================  ==============================================================  ==================================

The sign-off command builds the testbench without the comparator, so the allocator-match script is the check that covers every testbench run.
The proof's invariants are that the maps of both allocators are equal, that each bank's flag is the OR of its map, and that the index of a non-empty bank is the lowest set bit of its map.
An undecided proof is reported as undecided and is not a pass.

Resolve engine
==============

Groups and filters
------------------

The resolve engine walks the 128 stamp addresses in turn.
It reads the four base-colour words, the pointer word and the flag row of the next address while the current one is in use, and keeps a window of two addresses, which holds the pixels of the current address that are still pending and the eight pixels of the next one.
In each cycle it takes a group, which is the longest run of up to ``RESOLVE_LANES`` window pixels, starting at the first pending one and spanning at most the two addresses, that reads each pool bank at most once.
The group's split pixels read their slots, one slot per pool bank.
Window pixel *i* is always served by lane *i* mod ``RESOLVE_LANES``, so the lanes of a group never collide.

Because a group reads each bank at most once, at most four pixels need filtering in a cycle.
One box filter per pool bank therefore serves every lane, and each lane selects the mean of its pixel's bank, or the base colour for an unsplit pixel.
This replaced one filter per lane, which needed twice as many filters at eight lanes.
A filter gives the rounded mean of the four samples of each 8-bit channel, ``(s0 + s1 + s2 + s3 + 2) >> 2``.
A gearbox packs the lane colours into 256-bit beats in lane order, one beat per address.

Timing
------

Tile control's start is sampled at edge *s*.
For a final pass, *s* is one edge after the ``st_last`` stamp commits, or one edge after *p* of the early-flush pass that it follows.
The macros read the first address at *s*\ +1, the group registers load at *s*\ +2, the pool banks read at *s*\ +3, the filtered lane colours are registered at *s*\ +4, and the gearbox loads the first beat into the output register at *s*\ +5.
With ``RESOLVE_LANES`` at 8 and ``rs_ready`` high, ``rs_valid`` therefore rises at edge *s*\ +5.

With ``rs_ready`` high, an unsplit tile takes 1024 / ``RESOLVE_LANES`` groups, rounded up, of which the first 8 / ``RESOLVE_LANES``, rounded up, complete the first beat.
The table below gives the cycles of an unsplit tile, counted from the edge that takes the first beat to the edge that takes the last one, both included.

=================  ======
``RESOLVE_LANES``  Cycles
=================  ======
8                  128
6                  170
4                  255
=================  ======

Two split pixels in one bank within a window end a group early and add cycles.
At eight lanes the window is a single address while the whole of it is pending, so a pass in which no two split pixels of one address share a bank also takes 128 cycles.

``RESOLVE_LANES`` is a parameter of ``msp_top`` and is set to 8.
It may lie between 4 and 8, and is chosen to bring the block nearest the estimate of about 50,000 placed cells.
The synthesized count at eight lanes is already below that estimate, so the largest value is kept.

Output and stalls
-----------------

The beat leaves through an output register and a one-entry skid buffer.
``rs_ready`` reaches only four flops (``rs_valid``, ``rs_last``, ``rs_early`` and the skid entry's valid flag) and the enable of the clock gate of the 256 data flops of the output register, because a ready that is registered in the block loses the beat on the port when the sink drops it.
The engine's own pipeline stalls on the skid entry's registered full flag, so the port input has a short path.

A stalled stage issues no read, and the reads already in flight are held by the macros (section `Read data hold`_).
The base-colour and pointer macros are read again only once the window has taken their data, and a pool bank is read again only once the filter stage has moved on.

Write-back and pass end
-----------------------

Every beat is written to all four base-colour banks at its address in the cycle after it is loaded into the output register.
An early-flush pass writes the beat from the output register, so the resolved colour becomes the new base colour and the write needs no data register of its own.
A final pass writes the working clear colour.
The pass ends when the last beat has been taken and the last write-back made.
Tile control sees the end at edge *p*, two edges after the edge that takes beat 127.
At *p* the split flags clear and the allocator receives the pool-clear, so the next tile, or the replay, starts at once.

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
RESOLVE     the final pass, while the next tile's first stamp waits in the input buffer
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
FLUSH       ACCUMULATE   the early-flush pass has ended otherwise, three edges later, after the replay
RESOLVE     ACCUMULATE   the final pass has ended
==========  ===========  ============================================================================

A reset of ``clk`` puts tile control into INIT from any state.

Flush request and acknowledge
-----------------------------

The request is the flop ``flush_req_q`` in ``u_tile_ctrl``.
It is set by exhaustion in ACCUMULATE, and in the ECO revision also by the watermark (section `ECO revision`_).
It is cleared at the edge that samples ``ts_flush_ack`` high, and that clear wins over any set at the same edge.
An acknowledge with the request low is counted as stray and changes nothing else, so an exhaustion at the same edge still raises the request.
The port value is the flop gated by ``rst_n``.

Every acknowledged request takes the same path, whatever raised it, and the table below gives it edge by edge.

=======================  ===================================================================================
Edge                     Action
=======================  ===================================================================================
*a*                      ``ts_flush_ack`` is sampled high with the request high, the request falls, and
                         tile control enters FLUSH. At this edge the stages move as in the state before
                         it; after it S3 makes no pass and no stamp moves from S1 to S2 or from S2 to S3
                         until the ring
*a*\ +1, *a*\ +2         the passes left in S4 and S5 commit, where there are any
*s*                      the resolve engine samples the start of the early-flush pass, one edge after the
                         first FLUSH cycle with S4 and S5 empty, so *s* lies between *a*\ +2 and *a*\ +4
*p*                      the pass has ended, the split flags clear and the allocator receives the pool-clear
*p*\ +1 to *p*\ +3       S1 to S3 turn as a ring and the held stamps read their state again (section
                         `Drain and replay`_)
*p*\ +3                  tile control returns to ACCUMULATE, S3 makes passes again from the next cycle, and
                         the input buffer feeds S1 again
=======================  ===================================================================================

Where the ``st_last`` stamp has committed before the early-flush pass ends, S1 to S3 are empty, because the next tile's first stamp waits in the input buffer, and the final pass starts after *p* in place of the ring.

Rules where events meet
-----------------------

The rules below settle the cases in which a flush request, the tile end and a configuration change meet.

- If the request is open when the ``st_last`` stamp has been applied, tile control waits in STALL for the acknowledge, runs the early-flush pass, and then the final pass.
  In the base revision the request rises only on exhaustion, and an exhausted stamp cannot complete the tile before its flush, so this case is reached only in the ECO revision.
- On exhaustion, passes continue until only lanes that need a new slot remain, and only then does tile control enter STALL and raise the request (section `Exhaustion`_).
- The clear colour is copied into the working register only when INIT starts and when a final pass starts.
  A write that is taken later applies from the following clear, as the interface specification states under Registers, Configuration crossing.
- In the ECO revision the watermark sets the request only in ACCUMULATE and never at the edge at which the ``st_last`` stamp commits, and the free-slot count reloads on the pool-clear at the end of every early-flush pass and final pass, so that one crossing gives one flush (section `Request rule`_).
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
In the ECO revision ``CTRL.WATERMARK`` is held and taken beside ``CLEAR_COLOR`` in every transfer.
The ``clk`` side takes a load on a change of the synchronized toggle and acknowledges it by a toggle back, and the ``pclk`` side changes the held values only after that acknowledge, so a load is never half old.
Writes that arrive while a transfer is open are merged into the next one.
The ``pclk`` side launches a transfer only from flops, the pending flag and the registers, so a write is never sent at the edge that ends it.
Nor is a transfer launched at the edge after a write's access phase, or at an edge after one at which the ``presetn`` pin was sampled low, so a register that a write reached in part, because ``presetn`` fell at the edge that ended the write, is never sent, and the synchronized reset clears it two or three edges later.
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
func       low           functional operation, clocks at up to full rate
shift      high          scan shift through the nine chains, both clocks at 100 MHz
=========  ============  ===================================================================

Clock gating
============

The clock gates are the kit's ``ICGx1_ASAP7_75t_L`` behind the wrapper ``msp_clock_gate``, with the test enable tied to ``scan_en``, so every gate is open in shift mode.
The table below lists them.

=====================  ==============================================  =====================================================
Gate                   Clocks                                          Enable
=====================  ==============================================  =====================================================
Resolve engine         every register of the engine, and the gates     a pass running or starting, the cycle after it ends,
                       below it                                        or ``rst``
Resolve stages         payload of the group, pool-read, filter and     the engine advancing, that is the skid entry empty
                       lane colour registers
Resolve window         the current address of the window               the window taking the next address
Resolve gearbox        the partial beat                                a group leaving the lane colour register
Resolve output         the 256 data flops of the output register       a beat loaded, from ``rs_ready`` or an empty output
                                                                       register
Resolve skid           the data of the skid entry                      a new beat from the gearbox
Pool bank *b* (four)   both macros of the bank, its S5 staging         S4 loading the staging registers, S5 writing, the
                       registers                                       engine reading the bank, or ``rst``
=====================  ==============================================  =====================================================

A gate sits at the root of its branch, so its enable must settle before the gate's clock edge, which arrives earlier than the leaves' by the branch's insertion delay.
The enables are therefore taken from registers through little logic.
The one exception is the resolve output gate, whose enable follows ``rs_ready`` so that the port input reaches one gate instead of 256 flops, and its budget is derived in section `Port budgets`_.
Only the engine's root gate and the pool bank gates include ``rst``, because the registers below the other gates have no reset.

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
These figures were estimates until synthesis gave *A*\ :sub:`cells`.

The outline is fixed at the RTL freeze.
Synthesis of the frozen RTL (``RESOLVE_LANES`` = 8) gives *A*\ :sub:`cells` = 5,631.2 um\ :sup:`2` and *A*\ :sub:`macros` = 3,277.1 um\ :sup:`2`, so *A* = 8,908.3 / 0.48 = 18,559 um\ :sup:`2`, *W* = 161.19 um and *H* = 115.14 um.
*W* is snapped to the 0.054 um site and *H* to the 0.27 um row, and the die adds a margin of 1.08 um on each side:

==========  ==========  ===========  ===================
Outline     Width (um)  Height (um)  Area (um\ :sup:`2`)
==========  ==========  ===========  ===================
Core        161.190     115.020      18,540.1
Die         163.350     117.180      19,141.4
==========  ==========  ===========  ===================

The starting utilization over this core is 48.05% and its aspect ratio 1.401:1.
The floorplan script holds these numbers, so that a later netlist, such as the ECO revision's, keeps the outline.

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

Each port group has one edge, as listed below.
The order along each edge is an input of the floorplan, the pin order of the flow, and the floorplan places every pin from it, so a later netlist, such as the ECO revision's, keeps its pins.
The floorplan check holds the placed pins to that order.

=======  ==========================================================  =====  =====
Edge     Ports                                                       Pins   Layer
=======  ==========================================================  =====  =====
West     ``st_*``, below the north macro row                         298    M4
East     ``rs_*``, above the south macro row                         260    M4
North    ``ts_*``, ``apb_*``, ``clk``, ``rst_n``, ``pclk``,          87     M5
         ``presetn``, east of the north macro row
South    ``scan_*``, west of the south macro row                     19     M5
=======  ==========================================================  =====  =====

On the estimated outline the west edge had 117.5 - 33.6 = 83.9 um below the macro row for 298 pins, which is 0.28 um a pin, or six M4 tracks.
On the frozen outline it has 81.3 um, so the pins stand five tracks (0.240 um) apart on every edge, all on the track grid.
Lane *i*'s coverage and colour bits lie together, lane 0 at the north end nearest ``u_base0``, so that each lane's path into the skid buffer is short.
The address and the handshake lie north of lane 0, nearest the read-address pins of the north row, and ``rs_valid``, ``rs_ready``, ``rs_last`` and ``rs_early`` lie at the middle of ``rs_data``, between lanes 3 and 4.
``clk`` enters at the middle of the die width, so that its tree reaches both halves equally, with ``rst_n`` beside it, and the scheduler pair and the APB group each lie between two M7 bands.
No north or south pin lies in an M7 band.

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
There are two exceptions.
``ts_flush_ack`` reaches the request flop, the stray-acknowledge flop and the tile-control state register through a few gates, so that the request is low from the edge that samples the acknowledge, as the interface specification states.
The placed design uses 231 ps of its 466 ps inside.
``rs_ready`` reaches four flops and the enable of the output register's clock gate.
That gate's clock pin is early by the insertion delay from the gate to its 256 data flops, so the path from the port to the gate's enable has 576 ps less that delay and the gate's setup.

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
The other is the decision that a lane of the pass is left waiting, which fans out to the stage enables of S0 to S2 and is buffered per stage.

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
In every run it compares every beat with the reference model, checks every port rule of the interface specification, checks that no output of the stamp, resolve and scheduler groups moves between clock edges, and fails on a failed assertion of the RTL or on its watchdog.
Its runs are listed below.

=================  ==========================================================================================
Run                Content
=================  ==========================================================================================
``workload``       four tiles of 400 stamps, each taking one pass, printing ``FIGURE stamp_rate_pct``
                   (the lowest count over the tiles of stamps taken per 100 cycles of accumulation), and
                   giving the activity for power
``unsplit``        an unsplit tile with ``rs_ready`` high, printing ``FIGURE unsplit_resolve_cycles``, then
                   tiles whose split pixels never share a bank within an address
``splits``         the owned-lane case of finding R7 of the *Spodumene-MSP Design Review* in one pass,
                   splits, masked writes, frees and new splits up to a full pool, split pixels of one
                   address in one bank, and stamps of two and three passes with their pass counts checked
``exhaust``        more than 256 split pixels from a sustained stream, owned lanes committed before the
                   flush, a ``st_last`` stamp that exhausts the pool, the acknowledge at once and one cycle
                   later, and a stray acknowledge during an early-flush pass
``same_addr``      five chains of visits to one address at distances 1 to 6, spaced by stamps of one pass,
                   by idle cycles, and with stamps of several passes, then a pool filled to exactly 256
                   slots, which shows that no slot leaked
``next_tile``      the next tile's stamp on the edge after ``st_last``, also with ``st_last`` behind a stall,
                   without coverage, after an idle cycle and in a tile of one stamp
``backpressure``   ``rs_ready`` dropped for single cycles, held low for 300 and 97 cycles, toggling during
                   an early-flush pass, and low at the start and on the last beat of a final pass
``clk_reset``      ``rst_n`` alone in mid-traffic, mid-resolve and with the request high, a stamp offered
                   from the first cycle after it and ``CLEAR_COLOR`` written in the first ``pclk`` cycle
``pclk_reset``     ``presetn`` alone while stamps and beats flow and while a ``CLEAR_COLOR`` write crosses,
                   with an access in the first cycle after it
``apb``            reset values, bad offsets, writes to read-only registers, the reserved ``WATERMARK``,
                   ``CLEAR_COLOR`` between tiles and during a final pass, merged writes, ``STATUS`` in
                   every state and stray acknowledges
``random``         twelve random tiles with random ready, acknowledge delays, stray acknowledges and
                   ``CLEAR_COLOR`` writes, run with seeds 1 and 2
``status_age``     ``STRAY_ACK_COUNT`` read back to back while a stray acknowledge comes every other cycle,
                   each read bounded by the counts held 9 ``pclk`` cycles before the end of the transfer
                   and 2.5 cycles before the edge that registers the read data, so that a snapshot
                   captured before its toggle is synchronized fails (extra bench)
``counter_wrap``   ``STRAY_ACK_COUNT`` through its 16-bit wrap by a stray acknowledge every other cycle,
                   read back to back from 200 below to 200 above the wrap with the same bounds and read
                   exactly at the end (extra bench)
``cfg_take``       a bench of its own: ``CLEAR_COLOR`` writes timed against the final pass's copy from both
                   sides of the earliest take that the crossing's launch allows, writes past the interface
                   bound, one that ``presetn`` cuts off, and one after which the bus is left with
                   ``apb_pwrite`` high and ``apb_psel`` low, each checked on the next tile's beats
``flush_hold``     a bench of its own: a stamp that exhausts a full pool with S1 and S2 empty, then the
                   tile's ``st_last`` stamp taken 0, 1 and 2 edges before the acknowledge edge *a*, so that
                   it waits in the input buffer, in S1 with S2 empty, or in S2. ``rs_valid`` of the
                   early-flush pass must rise between *a*\ +7 and *a*\ +9, that of the final pass exactly
                   at *p*\ +15, *p*\ +14 and *p*\ +13, and every beat must match the reference model
``apb`` (ECO)      as ``apb`` in the ECO revision, where ``WATERMARK`` reads back bits 3:0 of each write and
                   is set back to 0 before the first stamp
``watermark``      ECO revision only, in place of ``random`` with seed 2. A cycle model of the stages and
                   tile control holds ``ts_flush_req`` and ``st_ready`` to the edge and cuts each early flush
                   at the acknowledge edge. The edge at which a pass ends is taken from the first final
                   pass and held for every later pass. The run covers
                   ``WATERMARK`` 0 down to 8 free slots and with exhaustion, every value from 1 to 15 reached
                   one slot at a time in random banks, so that the request must rise at exactly 16 x
                   ``WATERMARK`` - 1 free slots, a request open when the ``st_last`` stamp commits (finding
                   C1 of the *Spodumene-MSP Design Review*) with the acknowledge two and one edges before the
                   commit edge, at it, one edge after it and after a ``STATUS`` read in STALL, each with
                   ``CLEAR_COLOR`` written during the early flush for the next tile, a write taken close to
                   that commit at 21 offsets, one crossing giving one flush (finding C4) with acknowledge
                   delays of 0 to 40 cycles, stray acknowledges in the drain and during the early-flush pass
                   and acknowledges between the passes of one stamp, writes in mid-tile, over a count already
                   below and in STALL, exhaustion behind an open request, ``rst_n`` alone and ``presetn``
                   alone with the request open and an access in the first cycle after each, a ``CTRL``
                   write of ``WATERMARK`` 15 that ``presetn`` abandons in its access phase at 224 free
                   slots, which must raise no request, and ten random tiles with random writes
=================  ==========================================================================================

The workload must give ``stamp_rate_pct`` of 100, and ``unsplit_resolve_cycles`` must be 128.
Every pass in which ``rs_ready`` stays high and no two split pixels of one address share a bank must also take 128 cycles.
The ECO revision's bench is the base bench with the patch of the ECO applied: it runs ``watermark`` in place of ``random`` with seed 2, which moves to its extra bench with ``status_age`` and ``counter_wrap``.
The ``cfg_take`` and ``flush_hold`` benches drive the ports alone and serve both revisions unchanged.

Allocator equivalence
---------------------

The three checks of section `Original and restructured allocator`_ hold the restructured allocator to the original, and that section gives their results.

Protocol models
---------------

The flush handshake and the stamp pipeline were model-checked in Murphi before their RTL was written, each at the smallest size at which requests collide.
In each model one rule is one edge of ``clk``, whose parameters are the inputs of that edge, so the checker tries every sequence of stamps, ``rs_ready`` values and acknowledges.
``make model`` runs both outside CI, with a limit of five minutes each.
The table below gives the scope and size of each model and what it checks.

==================  ===============================================  =========================================
Model               Scope and size                                   Checks
==================  ===============================================  =========================================
Flush handshake     messages between the stamp link, the stages,     every request ends in one early flush,
                    tile control, the resolve stream and the tile    no pass starts with the request open,
                    scheduler, with 1 to 3 stamps a tile, 0 to 2     the final pass follows an open request's
                    new slots a stamp, a pool of one slot, two       flush, one crossing gives one flush,
                    beats a pass and a watermark of 0 or 1 slot      beats keep their order and flags, and a
                                                                     message that a state does not expect is
                                                                     an error
Stamp pipeline      the six stages cycle by cycle with base          no slot is owned twice or lost, every
                    colours, flags, pointers, maps and samples,      pixel and every pass equals that of a
                    against a sequential reference, with 2           sequential reference, no lane is applied
                    addresses, 2 lanes, 2 samples, banks of 2 and    twice, and in the base revision no early
                    1 slots, 3 stamps a tile and a watermark of 0    flush comes while a lane of the waiting
                    to 3 slots                                       stamp could still be applied
==================  ===============================================  =========================================

The table below gives one run of ``make -C model`` with rumur 2025.02.02 on four threads.
Times are wall-clock seconds of the verifier, liveness included.

==================  ==========  ===========  ======  ===================================
Model               States      Rules fired  Time    Result
==================  ==========  ===========  ======  ===================================
Flush handshake     223,050     2,107,632    85 s    no error found, every cover reached
Stamp pipeline      4,184,608   11,012,004   67 s    no error found, every cover reached
==================  ==========  ===========  ======  ===================================

The checker's own deadlock detection is off, because the clock rule is enabled in every state.
The flush handshake model checks instead, as a liveness property, that the end of a final pass can be reached from every state.
The stamp pipeline model fails when more than eight edges pass without a stamp taken, a pass committed, an early flush or a final pass, while the source offers a stamp whenever ``st_ready`` is high and the scheduler acknowledges at once.
The longest such run in the design is five edges, in which the tile's last stamp reaches S3 on an exhausted pool and the request, the acknowledge and the drain follow.

The flush handshake model leaves out the data, the lanes, the banks and the allocation policy, INIT, resets, the APB side, the engine's pool reads, gearbox and write-back, and the watermark's units of 16 slots.
Its pool of one slot makes every stamp that needs two slots exhaust it, so it has no second pass without exhaustion.
The stamp pipeline model runs the early-flush and final passes as single steps and takes an acknowledge only with the request high.
It reduces the crossbar and the seeding to two samples with one partial pattern, and gives a next-tile stamp behind ``st_last`` a single payload, which covers its lane 0 fully.
It leaves out INIT, resets, the APB side, clock gating and the restructured allocator, and uses the original policy.

The RTL differs from the models in two points of timing, neither of which changes what is applied.
The RTL applies a first pass's full-coverage lanes in the pass that finds the pool exhausted, where the model applies them one pass earlier, so the request can rise one cycle sooner in the RTL.
The input of the ``st_ready`` flop counts the stamp taken at the edge (``st_valid`` with ``st_ready``), where the model counts ``st_ready`` alone, so ready can stay high one cycle longer in the RTL.

Each variant below switches one model back to a reading of the plan that fails, and ``make -C model variants`` passes only when each fails with its own message.
The variants run on one thread, so each trace is a shortest one.
The last column names the testbench run that exercises the same case at full size.

===================  ===============  ==============================================  ====================================  =====  ==============
Variant              Model            Reading of the plan                             Failure                               Edges  Run
===================  ===============  ==============================================  ====================================  =====  ==============
``RAISE_OVER_ACK``   flush handshake  a raise wins over the acknowledge at one edge   acknowledge that no state expects     9      ``exhaust``
``EXHAUST_LEVEL``    flush handshake  exhaustion raises the request during the drain  request high in a resolve pass        10     ``exhaust``
``ECO_UNMASKED``     flush handshake  the watermark raises the request whenever the   request high in a resolve pass        10     ``watermark``
                                      count is below it
``FINAL_ON_LAST``    flush handshake  the final pass starts when the ``st_last``      request high in a resolve pass        8      ``watermark``
                                      stamp commits
``NO_TILE_CLOSE``    flush handshake  ``st_ready`` follows the buffer space alone     next-tile stamp leaves the buffer     4      ``next_tile``
``STALE_COUNT``      flush handshake  the count reloads only at the final pass        watermark request above the           14     ``watermark``
                                                                                      watermark
``READ_FROM_S0``     stamp pipeline   the read address comes from S0                  free of a slot that is already free   11     ``same_addr``
``NO_HELD_MERGE``    stamp pipeline   the S2 register merges no commit while held     slot leaked                           11     ``splits``
===================  ===============  ==============================================  ====================================  =====  ==============

The rules that writing the models needed are stated where they apply: the request and the acknowledge in section `Flush request and acknowledge`_, ``st_ready`` and the closing of the tile in `Stages`_, the last pass and the stamp without coverage in `Passes`_, the grant of a freed slot in `Policy`_, exhaustion in `Exhaustion`_, the replay in `Drain and replay`_, and the watermark count in `ECO revision`_.

Other checks
------------

The project's own checks cover what the sign-off command does not.

- A scan shift simulation through every chain, allowing for the inversion at each stage.
- A four-state simulation in which no control output is unknown after reset.
- A floorplan check on the placed and routed design and on the written LEF: utilization, keep-outs, pin sides, macro orientation, chains, routing layers, no block wire in an M7 band, and the bands open in the LEF.
- The share of SLVT cells on the final netlist.

Assumptions
===========

The design rests on the assumptions about the macros listed below, which no check of the project can confirm.

================================  ================================  ==================================================
Assumption                        Relied on by                      Basis
================================  ================================  ==================================================
A macro keeps its read data at    the resolve engine's stalls,      the project's simulation models implement it, the
every edge at which ``ren_in``    section `Output and stalls`_      kit's Liberty views give ``rdata_out`` one clock
is low, until the next read                                         arc with no condition on ``ren_in`` and so do not
                                                                    contradict it, and the kit's behavioural models
                                                                    have other pins and are not used
The macros' delays at the slow    the macro path budgets, section   the kit has typical views only, so their arcs
and fast corners lie within 10%   `Macro paths and hold`_           carry a 10% derate and every figure that rests on
of the typical view                                                 them is an estimate
================================  ================================  ==================================================

ECO revision
============

Function
--------

The ECO revision adds an early-flush watermark to the frozen base design.
It asks the tile scheduler for an early flush when the free slots of the pool fall below 16 x ``CTRL.WATERMARK``, so that a flush can be taken before a stamp stalls on an exhausted pool.
Once raised, the request takes the acknowledge, drain and replay path of an exhaustion request (section `Flush request and acknowledge`_).
With ``WATERMARK`` at zero the ECO revision behaves exactly as the base revision.

Free-slot count
---------------

The free-slot count is the number of free slots in the pool, from 0 to 256.
It is the sum of the four bank counts that S3 already keeps for its last-pass decision (section `Passes`_), which follow the grant and free events at the allocator's boundary in step with the maps.
A pass changes the count at the edge that ends it, by one for each grant and each free.
The count is 256 after ``rst`` and is reloaded to 256 at every pool-clear, that is, as INIT starts and at the end of every early-flush pass and final pass.
The ECO therefore adds no count register of its own, and the adder and the comparison run from registers to the request flop without touching the allocator loop.

Watermark field
---------------

``WATERMARK`` is bits 3:0 of ``CTRL``, in units of 16 slots, and its reset value is 0.
The value 0 turns the watermark off, and the values 1 to 15 set a threshold of 16 to 240 slots.
Every threshold lies below the 256 slots of an empty pool.
The field behaves in the two revisions as the table below shows.

========  ===============================================  ========================
Revision  Read of ``CTRL[3:0]``                            Write
========  ===============================================  ========================
Base      zero                                             ignored
ECO       the value last written, zero after ``presetn``   taken
========  ===============================================  ========================

The field crosses into the ``clk`` domain with ``CLEAR_COLOR``, in the same configuration transfer (section `Configuration and status crossings`_), so the two are never taken half old, and the resend after a reset of ``clk`` refreshes both.
Unlike the clear colour, the watermark is not copied into a working register.
It applies from the edge at which the ``clk`` domain takes the transfer.

Request rule
------------

The watermark sets ``flush_req_q`` at an edge when all of the conditions below hold in the cycle that ends at that edge.

- Tile control is in ACCUMULATE.
- The count is below 16 x ``WATERMARK``, with the ``WATERMARK`` value that the ``clk`` domain holds.
- The ``st_last`` stamp does not commit at that edge.

A pass that takes the count below the threshold at edge *g* therefore raises the request at edge *g*\ +1, and a ``CTRL`` write that is taken at edge *w* with the count already below raises it at *w*\ +1.
The request is then set, held and cleared exactly as on exhaustion, and a set at an edge at which the request is already high changes nothing.

The watermark never sets the request outside ACCUMULATE, and every acknowledged request leads through FLUSH to a pool-clear, which reloads the count to 256 before tile control returns to ACCUMULATE.
The count must therefore fall below the threshold again before the next request, so one crossing gives exactly one early flush.

A request that is still open when the ``st_last`` stamp commits is served first.
Tile control enters STALL, waits for the acknowledge, drains and runs the early-flush pass, and then runs the final pass in place of the replay, because S1 to S3 are empty.
The request can be open at that edge because the tile's last pass is made two edges before the ``st_last`` stamp commits, so a crossing by that pass raises the request one edge before the commit.
At the commit edge itself the watermark is ignored, because tile control enters RESOLVE at that edge and the final pass's pool-clear reloads the count.
Only a ``CTRL`` write taken one edge before the commit can meet that edge, and it gives no flush for that tile.

The interface specification states the outcome wherever a watermark crossing meets another event, in section Flush handshake.

Implementation
--------------

The change is confined to the request flop's input, the ``CTRL`` field, its read path and the configuration crossing.
The table below lists every register that the ECO adds or changes, by its name in the RTL.
Every register of the base revision keeps its name, so the ECO can be placed into the finished base design register by register.

==========================================  ======  =====  ==================================================
Register                                    Clock   Bits   Change
==========================================  ======  =====  ==================================================
``u_apb.watermark_q``                       pclk    4      new, the ``CTRL.WATERMARK`` field, reset by
                                                           ``prst``
``u_apb.u_cfg_cdc.held_q[36:33]``           pclk    4      new, the field held for the crossing, above the
                                                           resend tag in bit 32
``u_apb.u_cfg_cdc.cfg_q[36:33]``            clk     4      new, the copy in use, taken with ``cfg_q[32:0]``
``u_apb.prdata_q[3:0]``                     pclk    4      input changed, ``CTRL`` reads ``watermark_q``
``u_apb.u_cfg_cdc.pending_q``               pclk    1      input changed, also set by a ``CTRL`` write
``u_tile_ctrl.flush_req_q``                 clk     1      input changed, set also by the watermark
==========================================  ======  =====  ==================================================

The input of ``flush_req_q`` is ``ACCUMULATE & (exhausted | watermark_low & ~last_commit)``, where ``watermark_low`` compares bits 8:4 of the count with ``WATERMARK``.
The ACCUMULATE decode is the one beside the request flop in the base design.
The count is summed in ``msp_free_total`` by two carry-save layers of the kit's full-adder cell (``msp_full_adder``) and one add, because synthesis maps a plain four-operand add to more than twice the cells (52 against 111 to 131 cells for the sum, the comparison and the request input, each form synthesized alone with the flow's settings).
A ``CTRL`` write sets ``pending_q`` as a ``CLEAR_COLOR`` write does, and the field is sent from ``watermark_q`` beside the clear colour, so the launch of a transfer and the other bits of ``held_q`` keep the logic of the base design.
The new bits of ``held_q`` and ``cfg_q`` fall under the crossing bound that the constraints set on ``cfg_q`` and under the crossing rule for ``held_q``.
Like the clear colour, they have no reset, because tile control reads the watermark only in ACCUMULATE, which comes after a qualified load.

The ECO is limited to 170 added cells and 2% of the instances moved, with the clock tree and the placement frozen.
The 2% is taken of the start database's instances without its fill and tap cells, which the ECO does not count as logic: 49,295 on the finished base of runs r09d and r12 (49,170 on r07's), so at most 985 may move.
The sign-off configuration holds that number as the goal on ``cells_moved``, and the patch stage stops if more base cells move.
Its 12 new flops join existing clock leaves and scan chains, the eight ``pclk`` flops on chain 8 and the four ``clk`` flops on a ``clk`` chain.
The frozen design's RTL and scripts stay as they are, and the ECO is a script on its database, with the RTL and testbench changes as patches that make applies to a copy.
The ECO revision has its own sign-off configuration with the same limits, a table of what is frozen, and its own targets.
