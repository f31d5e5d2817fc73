=====================================
Spodumene-MSP Interface Specification
=====================================

.. sectnum::

Design
======

Spodumene-MSP holds the colour samples of one 32x32 tile with 4x MSAA.
Stamps of 2x4 pixels enter on the west edge at up to one per clock.
The block keeps one base colour per pixel, splits a pixel into four samples in a common pool of 256 slots when a stamp covers it partly, and streams the resolved tile out on the east edge.
This document states what is seen at the ports and registers.
Two revisions share it: the ECO revision adds the early-flush watermark of section `Watermark`_, and with ``WATERMARK`` at zero it behaves exactly as the base revision.
It is the contract that the testbench and the reference model are written from.

The block has two clocks, ``clk`` (900 MHz) and ``pclk`` (200 MHz), which are asynchronous to each other.
Either clock may stop in functional mode.
The bounds of the configuration and status crossings hold while both clocks run, and INIT after a reset of ``clk`` ends only once ``pclk`` runs.
Every port of the stamp, resolve and tile-scheduler groups is timed to ``clk``, and every APB port to ``pclk``.
All transfers happen on a rising edge of their clock.

Ports
=====

The table below lists every port of ``msp_top``.

================  =====  =====  =====  ================================================
Port              Dir    Width  Clock  Function
================  =====  =====  =====  ================================================
``clk``           in     1             main clock
``rst_n``         in     1             main reset, active low, asynchronous assertion
``pclk``          in     1             APB clock
``presetn``       in     1             APB reset, active low, asynchronous assertion
``st_valid``      in     1      clk    a stamp is offered
``st_ready``      out    1      clk    the block takes the offered stamp at this edge
``st_addr``       in     7      clk    stamp address within the tile
``st_cov``        in     32     clk    coverage, four bits per lane
``st_color``      in     256    clk    colour, 32 bits per lane
``st_last``       in     1      clk    last stamp of the tile
``rs_valid``      out    1      clk    a resolve beat is offered
``rs_ready``      in     1      clk    the sink takes the offered beat at this edge
``rs_data``       out    256    clk    eight resolved pixels, 32 bits per lane
``rs_last``       out    1      clk    beat 127 of a pass
``rs_early``      out    1      clk    the beat belongs to an early-flush pass
``ts_flush_req``  out    1      clk    the block asks the tile scheduler for an early flush
``ts_flush_ack``  in     1      clk    one-cycle acknowledge of the flush request
``apb_psel``      in     1      pclk   APB select
``apb_penable``   in     1      pclk   APB enable
``apb_pwrite``    in     1      pclk   APB write
``apb_paddr``     in     12     pclk   APB byte address
``apb_pwdata``    in     32     pclk   APB write data
``apb_prdata``    out    32     pclk   APB read data
``apb_pready``    out    1      pclk   APB ready
``apb_pslverr``   out    1      pclk   APB error
``scan_en``       in     1      both   scan shift enable, low in functional mode
``scan_in``       in     9      both   scan chain inputs
``scan_out``      out    9      both   scan chain outputs
================  =====  =====  =====  ================================================

Scan chains 0 to 7 are clocked by ``clk`` and chain 8 by ``pclk``.
The scan ports stand in the RTL with ``scan_out`` tied low and are stitched in layout.
After stitching, each ``scan_out`` is the output of the last flop of its chain in both modes, and carries meaning only in shift mode.

Stamps
======

Stamp format
------------

A stamp covers a 2x4-pixel area of the tile.
The tile holds 128 stamp addresses (``st_addr``) of eight pixels each.
Lane ``i`` (0 to 7) is pixel ``i`` of the stamp in row-major order.
The table below gives the fields of lane ``i``.

==================================  ============================================================
Field                               Meaning
==================================  ============================================================
``st_cov[4i+3:4i]``                 coverage of samples 3 to 0 of the pixel
``st_color[32i+31:32i]``            colour, four 8-bit channels, channel ``c`` in bits ``8c+7:8c``
==================================  ============================================================

Transfer
--------

A stamp is taken at a rising edge of ``clk`` where ``st_valid`` and ``st_ready`` are both high.
``st_ready`` comes from a register and does not depend on ``st_valid`` in the same cycle.
The source must hold a stamp stable while ``st_valid`` is high and ``st_ready`` is low.
A stamp that has been taken is never dropped, except by a reset of ``clk``.

``st_ready`` is low in the cases below.

- While ``rst_n`` is low, from the moment it falls, and until INIT has ended after ``rst_n`` rises.
- From the edge after the one that takes a stamp with ``st_last`` until the final pass of that tile has ended.
  A stamp that is offered in the cycle after ``st_last`` is taken may still be taken at that edge.
  It belongs to the next tile, waits in the input buffer and enters only after the final pass.
- While the input buffer is full, which happens when a stamp needs more than one pass, while the pool is exhausted, and during an early flush.
  A stamp of ``n`` passes delays the stamps behind it by ``n - 1`` cycles, and ``st_ready`` falls for about as long.

A stamp with ``st_last`` may have no coverage.
It still ends the tile.

Sample update
-------------

Stamps take effect in the order in which they are taken, as if each one were applied alone.
Stamps to the same address may follow each other at any distance, including back to back.
Each lane is applied to its pixel by the rule below.

=====================  =========================  ===============================================================
Coverage of the lane   Pixel before               Effect
=====================  =========================  ===============================================================
none                   any                        none
all four samples       unsplit                    the base colour becomes the lane colour
all four samples       split                      the base colour becomes the lane colour, the pixel is unsplit
                                                  and its slot is freed
partial                split                      the covered samples become the lane colour
partial                unsplit                    the pixel takes a slot and becomes split, the covered samples
                                                  become the lane colour and the others take the old base colour
=====================  =========================  ===============================================================

Every pixel starts a tile unsplit, with the clear colour as its base colour (section on registers, ``CLEAR_COLOR``).

Slot allocation and passes
--------------------------

The pool has four banks of 64 slots.
A stamp is applied in one or more passes, one pass per clock, and a pass writes at most one slot per bank.
The order in which slots are taken is observable only through throughput and through the lanes that are applied before an early flush, so it is stated here exactly.

1. The first pass applies every lane with no coverage or full coverage.
   The slots that full-coverage lanes free can be taken from the next pass on.
2. In each pass, the lanes that write a slot they already own are taken in lane order, and each takes its bank if no earlier such lane in this pass has taken it.
3. The lanes that need a new slot are then taken in lane order.
   Lane ``i`` searches the banks upward from bank ``i mod 4``, wrapping, for the first bank that no lane has taken in this pass and that has a free slot.
   It takes that bank and its lowest free slot.
4. A lane that finds no bank waits for the next pass.
5. When the only lanes left are lanes that need a new slot, and every bank is full, and no slot was freed in this pass, the pool is exhausted.
   The lanes that were applied stay applied, the block raises ``ts_flush_req`` and the stamp waits for the early flush (section on the flush handshake).

A stamp that needs no more than one slot per bank, counting both new and owned slots, takes one pass.
The block then takes one stamp per clock without a gap.

Stamps of a tile whose split pixels never exceed 256 never exhaust the pool.

Resolve stream
==============

Resolve
-------

A pass of the resolve engine walks the stamp addresses 0 to 127 in turn and sends one beat per address.
Lane ``i`` of the beat is pixel ``i`` of that address, in ``rs_data[32i+31:32i]``.
An unsplit pixel sends its base colour.
A split pixel sends the rounded mean of its four samples, per 8-bit channel, ``(s0 + s1 + s2 + s3 + 2) >> 2``.
``rs_last`` is high on beat 127 of every pass.

There are two kinds of pass.

- The final pass runs after the stamp with ``st_last`` has been applied.
  ``rs_early`` is low on its beats.
  Behind its reads, every pixel is set back to the clear colour and unsplit, and every slot is freed, so that the next tile starts as soon as the pass ends.
- The early-flush pass runs after ``ts_flush_ack`` (section on the flush handshake).
  ``rs_early`` is high on every beat.
  Behind its reads, every pixel takes its resolved colour as its new base colour and becomes unsplit, and every slot is freed.
  Accumulation then goes on with an empty pool.

Transfer
--------

A beat is taken at a rising edge of ``clk`` where ``rs_valid`` and ``rs_ready`` are both high.
Once ``rs_valid`` is high it stays high, with ``rs_data``, ``rs_last`` and ``rs_early`` stable, until the beat is taken.
``rs_ready`` may fall and rise in any cycle, and no beat is lost or repeated.
A reset of ``clk`` ends a stream at once: ``rs_valid`` falls as soon as ``rst_n`` falls.

With ``rs_ready`` held high, a pass in which no two split pixels of one address have their slots in the same bank sends its 128 beats in exactly 128 cycles, one beat per clock.
The cycles are counted from the edge that takes the first beat to the edge that takes the last one, both included.
An unsplit tile always meets the condition.
Where two split pixels of one address share a bank, the pass takes longer, by an amount that this contract leaves open.
``RESOLVE_LANES`` is 8 in this revision, and these figures hold for that value.

Flush handshake
===============

Request and acknowledge
-----------------------

``ts_flush_req`` comes from a register.
It rises when the pool is exhausted (section on slot allocation), and in the ECO revision also when the free slots fall below the watermark (section `Watermark`_).
It stays high until ``ts_flush_ack`` is sampled high at a rising edge, and it is low from that edge on, whatever else happens at that edge.
The acknowledge is a pulse of one ``clk`` cycle.

Every acknowledged request is served the same way, whatever raised it.
The lanes applied by passes made at or before the edge that samples the acknowledge are written, and the block then runs an early-flush pass.
It then goes on with the lanes and stamps that are left, as if they had been taken after the pass, and never applies a lane twice.
After an exhaustion the stamp left waiting is the exhausted one, and after a watermark request it is the stamp whose pass was cut off, if any.
Stamps that were still in the input buffer simply wait.
Without stalls, a stamp taken at edge *t* makes its first pass at edge *t*\ +4 and is written at *t*\ +6, and the *Spodumene-MSP Specification* gives the holds that delay a pass (sections Stages and Passes).

Watermark
---------

The ECO revision keeps a free-slot count, which is the number of pool slots that no split pixel holds, from 0 to 256.
A pass changes it at the edge at which the pass is made: a pixel that the pass splits takes one slot, and a split pixel that a full-coverage lane unsplits returns one.
The count is 256 after a reset of ``clk`` and at the end of every early-flush pass and final pass.

The watermark raises the request at a rising edge when all of the conditions below hold in the cycle that ends at that edge.

- Tile control is in ACCUMULATE (``STATUS.STATE`` 1).
- The count is below 16 x ``WATERMARK``, with the value that the ``clk`` domain has taken (section `Configuration crossing`_).
- The edge is not the one at which the stamp with ``st_last`` is applied in full.

A pass made at edge *g* that takes the count below the threshold therefore raises the request at edge *g*\ +1.
A ``WATERMARK`` write that the ``clk`` domain takes at edge *w*, with the count already below the new threshold, raises it at *w*\ +1.
A ``WATERMARK`` of zero never raises the request.
Because the request is raised only in ACCUMULATE and every early-flush pass and final pass ends with the count at 256, one crossing gives exactly one early flush.

Where events meet
-----------------

The table below states the outcome wherever an acknowledge or a watermark crossing meets another event.
Rows marked ECO are reached only in the ECO revision.

=====================================================  ====  =============================================================
Case                                                   Rev.  Outcome
=====================================================  ====  =============================================================
Acknowledge with ``ts_flush_req`` low                  both  ignored and counted in ``STRAY_ACK_COUNT``
Acknowledge in the same cycle as exhaustion            both  the request has not risen yet, so the acknowledge is stray
                                                             and the request rises at that edge
Acknowledge during a pass                              both  only possible with the request low, so stray
Request high when the stamp with ``st_last`` has       ECO   the acknowledge is awaited, the early-flush pass runs, and the
been applied                                                 final pass follows it
Crossing with the request already high                 ECO   no effect, and one early flush serves both
Crossing and exhaustion in the same cycle              ECO   one request and one early flush
Exhaustion after a crossing, before the acknowledge    ECO   the stamp waits with the request high, and the one early
                                                             flush serves both
Crossing in the cycle of an accepted acknowledge       ECO   the request falls, the crossing is dropped, and the pass's
                                                             pool-clear resets the count to 256
Crossing in the cycle of a stray acknowledge           ECO   the acknowledge is counted as stray and the request rises
Crossing at the edge at which the stamp with           ECO   dropped, and that tile gets no early flush, because its final
``st_last`` is applied in full                               pass starts and resets the count; only a ``WATERMARK`` write
                                                             taken one edge before can meet that edge
``WATERMARK`` write with the request high              ECO   the request stays high until the acknowledge, whatever the
                                                             new value, zero included
``WATERMARK`` write and a crossing                     ECO   the order is free within the bound of the configuration
                                                             crossing, and the request rises one edge after both the
                                                             write has been taken and the count is below the threshold
``WATERMARK`` write taken during a pass or in STALL    ECO   no request until ACCUMULATE, and after a pass only once the
                                                             count falls below the threshold again
Reset of ``clk`` alone                                 ECO   the request falls at once and a later acknowledge is stray,
                                                             the count restarts at 256, and the watermark in use is the
                                                             one taken with the configuration before INIT
Reset of ``pclk`` alone                                ECO   ``WATERMARK`` reads zero, the ``clk`` domain uses the old
                                                             value until the reset value is taken, an open request stays
=====================================================  ====  =============================================================

In the base revision the request rises only on exhaustion, and an exhausted stamp cannot complete the tile before its flush, so the fourth row is reached only in the ECO revision.

Registers
=========

Register map
------------

The registers sit in the ``pclk`` domain and are reached over APB (AMBA APB, protocol version 2 with ``pready`` and ``pslverr``).
Addresses are byte addresses and every register is 32 bits wide.
The table below gives the map, with the values that a reset of ``pclk`` gives.
Reserved bits read as zero and ignore writes.

=======  ===================  ======  ============  =====================================================
Offset   Name                 Access  Reset         Fields
=======  ===================  ======  ============  =====================================================
0x000    ``ID``               RO      0x4D535000    block identifier
0x004    ``CTRL``             RW      0x00000000    [3:0] ``WATERMARK`` (ECO revision)
0x008    ``CLEAR_COLOR``      RW      0x00000000    [31:0] clear colour of the next tile
0x00C    ``STATUS``           RO      0x00000000    [2:0] ``STATE``, [4] ``FLUSH_REQ``, [5] ``CFG_LOADED``
0x010    ``TILE_COUNT``       RO      0x00000000    [15:0] final passes ended since the last ``clk`` reset
0x014    ``FLUSH_COUNT``      RO      0x00000000    [15:0] early-flush passes ended since the last ``clk`` reset
0x018    ``STRAY_ACK_COUNT``  RO      0x00000000    [15:0] acknowledges without a request since the last ``clk`` reset
=======  ===================  ======  ============  =====================================================

``WATERMARK`` sets the early-flush threshold in units of 16 slots, and 0 turns it off (section `Watermark`_).
In the base revision the field is reserved, so it reads as zero and ignores writes.
In the ECO revision it reads back the value last written, and zero after a reset of ``pclk``.

``STATE`` encodes tile control: 0 INIT, 1 ACCUMULATE, 2 STALL, 3 FLUSH, 4 RESOLVE.
STALL covers exhaustion and the wait for the acknowledge, FLUSH the drain and the early-flush pass, and RESOLVE the final pass.
In the ECO revision ``FLUSH_REQ`` can also be high in ACCUMULATE while stamps keep flowing, and STALL also covers a request that is open when the stamp with ``st_last`` has been applied.
``FLUSH_REQ`` is the value of ``ts_flush_req``.
``CFG_LOADED`` is high once the ``clk`` domain has taken a configuration since its last reset.
The counters wrap at 16 bits.

Transfers
---------

Every transfer takes zero wait states, so ``apb_pready`` is high in the access phase, except during and just after a reset of ``pclk``.
While ``apb_psel`` is low the block ignores ``apb_penable``, ``apb_pwrite``, ``apb_paddr`` and ``apb_pwdata``, so a master may leave them at any value between transfers.
``apb_pready`` falls as soon as ``presetn`` falls, and rises again within three ``pclk`` edges after ``presetn`` rises.
An access that starts while ``apb_pready`` is low waits until it is high.

``apb_pslverr`` is high, with ``apb_prdata`` zero, for an offset above 0x018 or one that is not a multiple of four.
Such a write changes nothing.
A write to a read-only register is ignored without an error.

Configuration crossing
----------------------

``CTRL`` and ``CLEAR_COLOR`` are copied into the ``clk`` domain as a whole, never half old.
A write is taken by the ``clk`` domain within 4 ``pclk`` cycles plus 8 ``clk`` cycles after the APB transfer ends.
The bound does not hold during a reset of either domain, nor after a reset of ``clk`` until ``CFG_LOADED`` is high.
Writes that follow each other faster are merged, and the last value is always taken.

The clear colour is copied into a working register when INIT starts and when a final pass starts.
A pass and an INIT write that working value into every pixel, so each tile starts with one clear colour.
A write to ``CLEAR_COLOR`` therefore applies to the tile that follows the next final pass to start after the write has been taken.
A write during a tile's final pass applies to the tile after the next one.
``WATERMARK`` is not held back in this way and applies from the edge at which the ``clk`` domain takes the write.

Status crossing
---------------

``STATUS`` and the three counters are snapshots taken in the ``clk`` domain and copied as a whole.
While tile control moves between states, ``STATE`` may show either the old or the new state, and only steady states are defined.
A read returns a snapshot no older than 9 ``pclk`` cycles at the end of the transfer, with ``clk`` at least 4.5 times as fast as ``pclk``, unless the ``clk`` domain is in reset.
While ``rst_n`` is low the last snapshot is held.
For 9 ``pclk`` cycles after ``rst_n`` rises, a read may still return a snapshot taken before the reset acted, which at power-up can hold any value.
After a reset of ``pclk``, ``STATUS`` and the counters read zero until the first snapshot arrives, within 9 ``pclk`` cycles after ``presetn`` rises.

Resets
======

Each reset is asserted asynchronously and released through a two-flop synchronizer in its own domain.
A reset pin must stay low for at least four edges of its running clock.
The synchronizer takes two or three edges, so the handshake outputs (``st_ready``, ``rs_valid``, ``ts_flush_req`` and ``apb_pready``) are also gated directly by their reset pin and fall as soon as it falls.

A reset of ``clk`` alone does the following.

- Stamps in flight are dropped, the tile state is cleared and a resolve stream is cut short.
- ``ts_flush_req`` falls, and a later acknowledge of that request is counted as stray.
- The counters of ``STATUS`` restart from zero.
- The APB registers keep their values.
  After the reset, the ``clk`` domain asks for a fresh copy of the configuration and waits for it.
  INIT starts only when that copy has been taken, so the clear colour that it uses is one whole value.
  INIT uses the value that ``CLEAR_COLOR`` holds when the ``pclk`` domain answers the request, which includes every write that ends at or before the second rising ``pclk`` edge after ``rst_n`` rises.
- INIT writes the clear colour into every pixel in 128 cycles, and ``st_ready`` rises after it.
- In the ECO revision the free-slot count restarts at 256, and the watermark in use is the one taken with that configuration copy.

A reset of ``pclk`` alone does the following.

- The registers return to their reset values, which ``STATUS`` and the counters show until the first snapshot arrives (section `Status crossing`_), and an APB transfer in progress is abandoned.
  A write whose access phase is open when ``presetn`` falls is abandoned and changes nothing, because ``apb_pready`` falls with the pin and a write completes only at an edge where ``apb_pready`` is high.
- The ``clk`` domain keeps working on its current configuration copy.
  Once the reset ends, the reset values are sent across and taken like a write.
  In the ECO revision the watermark is then off, and a request that is already open stays open.
- Stamps and the resolve stream go on.

An access in the first cycle after either reset ends is served as soon as the port is ready.
No port takes a transfer while the logic behind it is in reset.

Timing at the ports
===================

The table below gives the budgets outside the block that the constraints state.

==============================  ==========  ============================
Ports                           Clock       External delay, each way
==============================  ==========  ============================
``st_*``                        ``clk``     445 ps
``rs_*``                        ``clk``     500 ps
``ts_*``                        ``clk``     610 ps
``apb_*``                       ``pclk``    2.5 ns
==============================  ==========  ============================

Every input of these groups is registered at the boundary, with two exceptions.
``rs_ready`` drives the enable of the output register directly, so that no beat is lost when the sink drops it.
``ts_flush_ack`` reaches the request register, the stray-acknowledge register and the tile-control state register through a few gates, so that ``ts_flush_req`` is low from the edge that samples the acknowledge.
Every output comes from a register, gated only by its reset pin where stated above.
