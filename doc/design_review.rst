============================
Spodumene-MSP Design Review
============================

.. sectnum::

Review
======

The architecture was reviewed before any design work.
The review worked concrete cases through it step by step: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clocking and the power grid, and the design's own hazards.
It recomputed the budgets and kept only faults that it could show with a failing case.
The specification was fixed for each finding (R1 to R11) before the RTL was written.

A second review of the fixed specification took the cases in which a flush request, the tile end, a configuration change and a reset meet.
Its five cases (C1 to C5) are settled as rules in the *Spodumene-MSP Specification*, section Tile control, Rules where events meet.
Later work that changes the architecture is reviewed the same way, and its findings are added to this table.

Severity is high where normal operation loses or corrupts data or the block cannot be integrated, and medium where data is wrong only in a rare case, at a reset or a configuration change, or where a target would be missed.

Findings
========

The table below gives each finding with its failing case, its severity, the fix that the specification now holds, and what covers it.
A cover is a run of the testbench, a protocol model with the plan variant that it catches and the length of the shortest trace, a check of the allocators, or a record of the flow.
The *Spodumene-MSP Specification*, section Verification, describes each of them.

====  ==========================================================  ========  ==============================================  ==============================================
ID    Failing case                                                Severity  Fix                                             Cover
====  ==========================================================  ========  ==============================================  ==============================================
R1    Stamp A (address 9, lane 3 partial on an unsplit pixel) is  high      The read address comes from S1, so the state    ``same_addr`` and ``splits`` runs, stamp
      taken at edge 0 and commits at edge 6. Stamp X (address 9,            is sampled at edge 2 and the commits at edges   pipeline model with variants ``READ_FROM_S0``
      lane 3 partial) is taken at edge 5 and, with the read                 2 to 5 are exactly the four forwarding          and ``NO_HELD_MERGE`` (11 edges each)
      address driven from S0, reads the old word at edge 6 with             sources. A held stamp keeps its data in a
      no source holding A. X takes a second slot, seeds it                  register and merges every commit.
      without A's samples and leaks A's slot. A stamp held in S1
      during a stall also loses its read data to a re-read.

R2    Tile T's last stamp (address 20, lane 0 partial) is taken   high      ``st_ready`` falls at the edge after a stamp    ``next_tile`` run, flush handshake model with
      at edge 0. With a registered ``st_ready``, tile T+1's                 with ``st_last`` is taken. A stamp taken on     variant ``NO_TILE_CLOSE`` (4 edges)
      first stamp (address 20, lane 0 full, green) is taken at              that edge waits in the skid buffer until the
      edge 1, frees the slot and writes green before the resolve            final pass ends and is never replayed.
      reaches address 20. Tile T shows green and tile T+1 loses
      the stamp.

R3    With the watermark at 4 (64 slots), a grant takes the       high      Every acknowledged request, whatever raised     ``exhaust`` run, flush handshake model with
      count to 63 while stamps flow. The acknowledge starts a               it, stops S3, drains S4 and S5, runs the pass   variants ``RAISE_OVER_ACK`` (9 edges),
      flush pass while stamps in S1 to S5 hold state read before            and replays S1 to S3. The allocator gives a     ``EXHAUST_LEVEL`` (10) and ``STALE_COUNT``
      it and S5 competes for the base-colour write ports. After             pool-clear that reloads the count to 256.       (14); ``watermark`` run of the ECO
      the pass the count still reads 63 with the pool empty.                                                                revision

R4    The M7 bands are written into the LEF as obstructions. The  high      The bands are routing blockages in the flow.    M7 reservation check on the routed database
      GPU top then finds the reserved third blocked and the rest            The LEF obstructs M7 only outside them,         and on the written LEF (no block wire in a
      used by the block, so no bus can cross, and supply pins on            written by script, and M7 straps in the         band, bands open, 851 of 2,552 tracks free),
      M6 cannot be reached through M7.                                      block's own two thirds are the supply pins.     runs r05 and r06; floorplan check on the
                                                                                                                            routed database

R5    When ``rst_n`` falls, the synchronizer and a synchronous    medium    The handshake outputs are gated by the raw      ``clk_reset`` and ``pclk_reset`` runs;
      clear leave ``st_ready`` high for up to three edges, so up            reset pins, whose arcs are timed with the       four-state simulation of the control
      to three stamps are taken and dropped. ``presetn`` does               reset as an input of its clock, and             outputs after reset, runs r05 and r06
      the same to ``apb_pready``. With the resolve clock gate               clock-gate enables are forced on during
      closed during reset, the register of ``rs_valid`` sees no             reset.
      edge and stays unknown.

R6    After a ``clk``-only reset the configuration copy is        medium    The ``clk`` side asks for a resend over the     ``clk_reset`` run, with ``CLEAR_COLOR``
      reloaded without a toggle. A ``CLEAR_COLOR`` write from               crossing, and INIT waits for the first          written in the first ``pclk`` cycle after the
      0x00000000 to 0xFFFFFFFF in the first cycle after the                 qualified load.                                 reset
      reset can leave 0x0000FFFF in the copy, which INIT writes
      into the base colours.

R7    At address 20, lanes 4 and 5 own slots in banks 0 and 1. A  medium    Banks of owned lanes are marked first, and new  ``splits`` run, in which this stamp must take
      stamp with lane 2 partial on an unsplit pixel and lane 4              lanes search from bank lane mod 4. The policy   one pass, allocator pair testbench, comparator
      partial on its split pixel gives lane 2 bank 0 under                  is fixed before the original allocator is       and proof
      lowest-bank-first, so lane 4 waits a pass where one pass              written, since that allocator is never
      was possible. New slots also crowd into bank 0.                       changed.

R8    With ``rs_ready`` registered at the boundary, the sink      medium    ``rs_ready`` drives the output register's       ``backpressure`` run, with ready dropped for
      drops ready while beat 5 is on the port. The flop still               enable directly, and reaches its data flops     single cycles, held low for 300 and 97 cycles
      shows high, the block moves to beat 6 and beat 5 is lost.             through the enable of their clock gate.         and toggled

R9    The macros are clocked late. Each macro input needs 50 ps   medium    Macro clock pins arrive at the register tree's  Runs r04 to r06 (three approaches): 12 of 13
      of hold, and every picosecond of lateness adds to the hold            latency or up to 30 ps before it. One hold      in r06b; 8 of 13 in r13 (7 of 13 in its ECO
      fix, about 5,600 cells at 50 ps late, in the congested                buffer per macro input, 1,856 cells, is         revision), with the macros hung on a finished
      channels and for no gain in setup.                                    counted in the estimate and the channels.       tree. Since r17 they are planned into the
                                                                                                                            tree's construction at the window's centre.
                                                                                                                            Release 1.1 (run r21): 13 of 13 on the base
                                                                                                                            (-1.0 to -27.7 ps at SS and FF); 1,564 hold
                                                                                                                            cells against 4,972 in r13. On the ECO
                                                                                                                            revision 12 of 13: u_pool2.u_lo.u_ram is 2.4
                                                                                                                            ps late at FF, where the ECO's clock arrives 6
                                                                                                                            to 11 ps later than the base's on the same
                                                                                                                            wires.
                                                                                                                            Release 1.1.1 (runs r24, r24k, reproduced by
                                                                                                                            its release pass r25): 13 of 13 in both
                                                                                                                            revisions (-28.1 to -7.2 ps on the base,
                                                                                                                            -29.3 to -8.3 ps on the ECO revision).

R10   The allocator loop budget of 950 ps leaves out the 5%       medium    The budget is about 880 ps, and the             placed timing of the allocator loop at the
      derate and the loaded clock-to-QN of an SDFH flop, about              high-fanout flag and need registers are         slow corner with scan flops, runs r02
      120 ps at the slow corner before the derate.                          duplicated.                                     (+158 ps) and r07

R11   The core is about 165 um wide. The eight pool macros are    medium    The pool row runs from about x = 55 um to the   floorplan script, floorplan check on the
      66.9 um wide and need about 100 um with their channels, so            east edge.                                      placed design in CI
      they do not fit east of the centre.

C1    An open watermark request meets the tile end. With the      medium    The acknowledge and the early-flush pass come   flush handshake model with variant
      watermark at 4, the last stamp's pass takes the count to              first, then the final pass. The case is         ``FINAL_ON_LAST`` (8 edges); ``watermark`` run
      63, and the request is open when the ``st_last`` stamp is             reached only in the ECO revision.               of the ECO revision
      applied. If the final pass ran first, the acknowledge
      would arrive for a tile already streamed out and start an
      early flush of the next one.

C2    Lanes that own a slot commit before or after the flush.     medium    Passes continue until only lanes that need a    ``exhaust`` run, in which lanes 0 and 1 of
      The pool is full, and a stamp at address 20 has lane 1                new slot remain, and only then does the block   address 100 commit before the flush and lane 2
      partial on its split pixel in bank 2 and lane 3 needing a             enter STALL and raise the request.              after it, stamp pipeline model's flush-point
      new slot. Whether lane 1 is written before the early flush                                                            check
      decides what the early-flush beat of address 20 shows for
      pixel 1.

C3    A clear-colour change during the final pass.                medium    The clear colour is copied into the working     ``apb`` run, with ``CLEAR_COLOR`` written
      ``CLEAR_COLOR`` changes from red to blue while the final              register only when INIT or a final pass         during a final pass and each tile's clear
      pass writes back address 64, so addresses 0 to 63 of the              starts. A later write applies from the          colour checked
      next tile would start red and 64 to 127 blue.                         following clear.

C4    The watermark request rises again after its acknowledge.    medium    The watermark sets the request only in          flush handshake model with variants
      With the watermark at 4 the count drops to 63 and the                 ACCUMULATE, and the count reloads to 256 on     ``ECO_UNMASKED`` (10 edges) and
      request is acknowledged. The count reads 63 until the                 the pool-clear at the end of the flush pass.    ``STALE_COUNT`` (14); ``watermark`` run
      flush pass ends, so the request rises again in FLUSH and a                                                            of the ECO revision
      second early flush follows one crossing.

C5    A false load after a ``clk``-only reset. The ``clk``        medium    The previous-value and acknowledge registers    ``clk_reset`` run, with ``CLEAR_COLOR``
      side's previous-toggle register clears to 0 while the                 follow the synchronized toggle during reset,    written in the first ``pclk`` cycle after the
      ``pclk`` side's toggle stands at 1, so the ``clk`` side               and INIT accepts its first load only after      reset
      sees a load edge and captures ``CLEAR_COLOR`` while a                 ``pclk`` has answered the resend request.
      write is changing it.
====  ==========================================================  ========  ==============================================  ==============================================

The table names the cover, not its result.
The results of the protocol models and of the allocator checks stand in the specification, and those of the testbench in its output.
The ``watermark`` run, which covers R3, C1 and C4, is a run of the ECO revision's bench on its RTL.
