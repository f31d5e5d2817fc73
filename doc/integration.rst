=================================
Spodumene-MSP Integration Notes
=================================

.. sectnum::

Block
=====

Spodumene-MSP (``msp_top``) is the multisample tile sample pool of one shader core, and the GPU carries eight instances.
It is a flat ASAP7 block with 13 ``fakeregfile`` SRAM macros, closed at 900 MHz.
Its port contract and register map are the *Spodumene-MSP Interface Specification*, and its design, floorplan and budgets are the *Spodumene-MSP Specification*.

The outline is fixed: the die is 163.350 x 117.180 um (19,141.4 um\ :sup:`2`), with the core 1.080 um inside each edge (161.190 x 115.020 um).
The block is one level, so its flat timing is its sign-off timing, and no timing across a hierarchy inside it is left to the GPU top.

Two revisions are delivered, with the same outline, pins and abstract.
They differ in one register field, as the table below shows.

============  ===========  ===========================================================================
Revision      Level name   Difference
============  ===========  ===========================================================================
Base          ``msp``      asks for an early flush only when the pool is exhausted, and
                           ``CTRL.WATERMARK`` reads as zero
ECO           ``msp_eco``  also asks for an early flush when the free slots drop below
                           16 x ``CTRL.WATERMARK``
============  ===========  ===========================================================================

The ports and the request and acknowledge protocol are the same in both revisions.
In the ECO revision the request can also rise before the pool is exhausted, while stamps keep flowing, and the tile scheduler must accept such an early request before the watermark is set.
With ``WATERMARK`` left at zero, the ECO revision behaves as the base revision.

Both revisions are built with ``RESOLVE_LANES`` at 8, so the resolve stream sends a tile in 128 cycles, one beat per clock, while ``rs_ready`` is high and no two split pixels of one address share a pool bank.

Ports by edge
=============

Every port group sits on one edge, as listed below.
Signal pins are on M4 on the west and east edges and on M5 on the north and south edges, and no signal pin is on M7.

=======  =================  ====================================================================  =====  =====  ========
Edge     Group              Ports                                                                 Pins   Layer  Clock
=======  =================  ====================================================================  =====  =====  ========
West     Stamp input        ``st_valid``, ``st_ready``, ``st_addr[6:0]``, ``st_cov[31:0]``,       298    M4     ``clk``
                            ``st_color[255:0]``, ``st_last``
East     Resolve stream     ``rs_valid``, ``rs_ready``, ``rs_data[255:0]``, ``rs_last``,          260    M4     ``clk``
                            ``rs_early``
North    Tile scheduler     ``ts_flush_req``, ``ts_flush_ack``                                    2      M5     ``clk``
North    APB                ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,   81     M5     ``pclk``
                            ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``,
                            ``apb_pslverr``
North    Clocks and resets  ``clk``, ``rst_n``, ``pclk``, ``presetn``                             4      M5
South    Scan               ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``                      19     M5     both
=======  =================  ====================================================================  =====  =====  ========

The west pins lie below the north macro row and the east pins above the south macro row, and the north pins lie east of the north macro row.
The order along each edge is designed and is an input of the floorplan (``flow/msp_pins.tcl``), so both revisions have the same pins.
Buses are in bit order and grouped by lane, lane 0 at the north end, with the coverage and colour bits of a lane together.
``st_addr``, ``st_last``, ``st_valid`` and ``st_ready`` lie north of lane 0, and ``rs_valid``, ``rs_ready``, ``rs_last`` and ``rs_early`` between lanes 3 and 4 of ``rs_data``.
``clk`` is at the middle of the north edge with ``rst_n`` beside it, and the scheduler pair and the APB group, with ``pclk`` and ``presetn`` at its middle, each lie between two M7 bands.
Pins stand 0.240 um (five tracks) apart, and no pin lies in an M7 band.
The pin order file (``views/msp_pin_order.csv``) gives the edge, index, layer and centre of every pin, and the floorplan stops if it differs from the input.

Every input of the stamp, resolve and scheduler groups is registered at the boundary, except ``rs_ready``, which drives the enable of the output register, and ``ts_flush_ack``, which reaches the request and tile-control registers through a few gates.
Every output of these groups comes from a register.
The only combinational arcs from an input to an output are those from the reset pins to the handshake outputs (section `Resets`_).

Clocks and resets
=================

Clocks
------

The block takes the two clocks below, asynchronous to each other, and drives no clock out.

=========  ===================  ===============  ===========================================
Clock      Functional           Scan shift       Use
=========  ===================  ===============  ===========================================
``clk``    900 MHz, 1.111 ns    100 MHz, 10 ns   stamp, resolve and scheduler ports, core
``pclk``   200 MHz, 5 ns        100 MHz, 10 ns   APB ports and registers
=========  ===================  ===============  ===========================================

The clock insertion delay of each clock is given in the Liberty views.
The mean clock arrival at the registers of each clock, the spread of ``clk`` among the registers, the skew of the port registers and the macros' clock arrivals of the delivered layout are given once, in the table of section `Figures of both revisions`_.
The port budgets count from that mean, and the port registers of ``clk`` must lie within 55.6 ps of it at SS; every macro's clock pins arrive at or before the mean and at most 30 ps before it, at SS and FF, in both revisions (design review R9).

Resets
------

``rst_n`` and ``presetn`` are active low, asserted asynchronously and released inside the block through a two-flop synchronizer in their own domain.
Each must stay low for at least four edges of a running clock of its domain.
Either can be asserted alone, and the interface specification, section Resets, states what each does.

Each reset is released on an edge of its own clock, as a system reset controller does, and is timed as an input of that clock's domain.
``rst_n`` must rise at most 200 ps after the ``clk`` edge and ``presetn`` at most 1.5 ns after the ``pclk`` edge, both counted from the mean clock arrival at the registers, as every port budget is.

``st_ready``, ``rs_valid`` and ``ts_flush_req`` are gated by ``rst_n``, and ``apb_pready`` by ``presetn``, so that they fall as soon as the reset pin falls.
These four arcs are combinational, and the Liberty views carry them.
Each is timed as a path of its clock from the reset's budget to the output's budget, so the block keeps the remainder of the cycle for them, as the table below shows.

=============  ==================  ==============  ===============  ==================
Reset          Output              Reset budget    Output budget    Left for the block
=============  ==================  ==============  ===============  ==================
``rst_n``      ``st_ready``        200 ps          445 ps           431 ps
``rst_n``      ``rs_valid``        200 ps          500 ps           376 ps
``rst_n``      ``ts_flush_req``    200 ps          610 ps           266 ps
``presetn``    ``apb_pready``      1.5 ns          2.5 ns           0.965 ns
=============  ==================  ==============  ===============  ==================

The remainder counts the 35 ps setup uncertainty.
The GPU top must not loop these outputs back into the reset pins.

Scan
----

``scan_en`` high selects shift mode, in which both clocks run at 100 MHz and every clock gate is open.
The test protocol holds ``rst_n`` and ``presetn`` high while the chains shift, and the shift-mode constraints assume it.
It changes ``scan_en`` only while both clocks stand between the last shift edge and the capture edge, so shift mode times ``scan_en`` as asynchronous to both clocks, with a bound of 1 ns from the pin to every SE pin and every clock gate's TE pin and no hold check.
``scan_en`` must therefore settle at the pin at least 1 ns before the next clock edge.
Its buffer tree is built at placement by bisection of the sinks' locations: one port buffer, 4 trunk, 16 branch and 256 leaf buffers for the SE pins of the scan flops and the clock gates (7,923 on the base, 7,935 on the ECO revision).
The delay from the pin to the latest of them, well within the 1 ns bound, is given in the table of section `Figures of both revisions`_, as ``scripts/report_scan_en.tcl`` reports it with one corner loaded.
Chains 0 to 7 are clocked by ``clk`` and chain 8 by ``pclk``.
Each stage of a chain inverts, because the kit's scan flop has only an inverting output, and the pattern generator must allow for it.
Each ``scan_out`` follows the last flop of its chain in both modes and carries meaning only in shift mode.
The chain lengths follow the first synthesis.

M7 reservation
==============

The GPU top keeps one third of the M7 tracks for the buses between the cores and L2, which cross the block from north to south.
M7 is vertical with a pitch of 64 nm, and the block keeps at least a third of its M7 tracks free as full-height bands.
On the frozen die width of 163.350 um the five bands below hold 851 of 2,552 M7 tracks (33.3%), 54.5 um in all, from the south edge to the north edge at every x inside them.

=====  ==============  ==============
Band   From x (um)     To x (um)
=====  ==============  ==============
1      11.533          22.428
2      39.612          50.508
3      83.227          94.122
4      107.288         118.184
5      141.869         152.765
=====  ==============  ==============

The abstract follows the table below.

==========  ================================================  ==============================================
Layer       Block's use                                       LEF obstruction
==========  ================================================  ==============================================
M1 to M6    signals, rails and straps over the whole block    the whole block
M7          signals and supply straps outside the bands       outside the bands only
M8, M9      none                                              none
==========  ================================================  ==============================================

The GPU top may route on M7 inside the bands, and on M8 and M9 anywhere over the block.
Inside the block's own flow the bands are routing blockages, so no block wire enters them.
The bands' number and positions are fixed with the outline at the RTL freeze, and the LEF states them as gaps in its M7 obstruction.

Power
=====

The block has one supply domain, with ``VDD`` and ``VSS``.
Its supply pins are the M7 straps inside the block's own two thirds of M7, and the GPU top connects to them from M8.
No strap lies in a band.

The block's static IR drop is at most 3% per rail, 21 mV at the 0.7 V of the typical corner, measured from these M7 pins.
The GPU top's own drop down to the pins comes on top of it and belongs to the top's budget.
For the drop analysis each 128x64 macro counts 1.5 mW and each 64x64 macro 1.0 mW, 15.5 mW for the 13 macros.
The power on the workload of the testbench at TT, its clock share and the static drop of each revision are in the table of section `Figures of both revisions`_.

Hand-off views
==============

The views below are delivered for each revision.
``make views`` writes those of the base revision under ``build/flow`` from the finished design, and ``make eco-views`` those of the ECO revision under ``build/eco/layout`` from the ECO applied to it; ``make signoff`` makes both.
Each folder holds the same files, named alike.
The LEF, the three Liberty views and the pin order of both revisions are also committed, in ``views/msp`` and ``views/msp_eco``, and the sign-off command compares them with every fresh build; the GDS, the netlist and the SPEF are build products only.

==============  ============================================================================  ==========================
View            Content                                                                       File in each folder
==============  ============================================================================  ==========================
GDS             the routed layout, with the macros as empty cells because the kit's           ``6_final.gds``
                ``fakeregfile`` macros have no layout
Netlist         the final Verilog netlist with scan stitched                                  ``10_final.v``
LEF             outline, pins, M7 supply pins, obstructions as in section `M7 reservation`_   ``views/msp.lef``
Liberty         timing views at the SS, TT and FF corners, each written in a session of its   ``views/msp_slow.lib``,
                own and without a port driver                                                 ``views/msp_typ.lib``,
                                                                                              ``views/msp_fast.lib``
SDC             the block's constraints for the modes func and shift, the same for both       ``flow/msp_func.sdc``,
                revisions                                                                     ``flow/msp_shift.sdc``
SPEF            parasitics of the routed design, one extraction for every corner              ``10_final.spef``
Pin order       the edge, place along the edge, layer and centre of every pin, written by     ``views/msp_pin_order.csv``
                the floorplan script; the ECO revision hands over the base's file, whose
                order its sign-off holds unchanged
==============  ============================================================================  ==========================

Every timing view rests on the ``fakeregfile`` models, which are typical only, so their macro arcs carry a 10% derate and are estimates.

Constraints by mode
===================

The constraints are arranged by clock and interface, in ps and fF, with port delays counted from the mean clock arrival at the registers.
The table below gives the values of each mode.

=====================================  ==========================  ==========================
Item                                   func                        shift
=====================================  ==========================  ==========================
``scan_en``                            0 by case analysis          ``set_max_delay`` 1000
``clk`` period                         1111                        10000
``pclk`` period                        5000                        10000
Uncertainty, setup and hold            35 and 8                    35 and 8
``st_*`` delay, in and out             0 to 445                    0 to 4000
``rs_*`` delay, in and out             0 to 500                    0 to 4000
``ts_*`` delay, in and out             0 to 610                    0 to 4000
``apb_*`` delay, in and out            0 to 2500                   0 to 4000
``scan_*`` delay, in and out           0 to 500                    0 to 4000
Driver and load at every port          ``BUFx2_ASAP7_75t_L``, 5    ``BUFx2_ASAP7_75t_L``, 5
Crossings                              ``set_max_delay`` 1000      ``set_max_delay`` 1000
``rst_n`` delay, in                    0 to 200                    1 by case analysis
``presetn`` delay, in                  0 to 1500                   1 by case analysis
Derate                                 5%, 10% on the macros       5%, 10% on the macros
=====================================  ==========================  ==========================

Each ``set_max_delay`` ignores clock latency and comes with its hold check removed.
Setup is checked at the SS corner (0.63 V, 100 C) and hold at SS and FF, with 5% OCV on cells and nets.
The block carries no multicycle path and no false path inside a clock.

Figures of both revisions
=========================

The delivered layout is release 1.1.1 (commit ``5e86931``), whose release pass, run r25, built both revisions in one ``make signoff`` from a fresh clone and signed both off (SIGNOFF PASS, and ``signoff run --release``). Run r25 reproduced runs r24 (the base) and r24k (the ECO revision on r24's finished base) byte for byte in the netlists and views, so the figures below are theirs; release 1.1 (run r21) and release 1.0 (run r14) have the figures of their own records.
The ECO revision is built on the base's finished database; its twelve new flops joined existing clock leaves with no new clock buffer, every clock net keeps the base's wires (the leaves that new flops joined are extended), and its signal nets are routed again inside the base's guides, so its figures differ slightly from the base's.
Release 1.1.1 carries the RTL mended after release 1.1 for an APB write that ``presetn`` abandons in its access phase, and spare cells in the base; its outline, pin order, LEF and port budgets are release 1.1's, and its Liberty views differ, so a top built on release 1.1's views must take the new Liberty views.
The table below gives the figures of r24 and r24k, whose views ``views/`` holds.

===============================  ============================  ==============================
Figure                           ``msp`` (r24)                 ``msp_eco`` (r24k)
===============================  ============================  ==============================
Setup slack at SS, func          +2.8 ps                       +7.5 ps
Hold slack at FF, func, shift    +8.1 ps                       +7.9 ps
``clk`` mean register arrival    273.6 ps SS, 157.6 ps FF      275.1 ps SS, 158.3 ps FF
``pclk`` mean register arrival   105.3 ps SS, 58.6 ps FF       106.4 ps SS, 59.1 ps FF
``clk`` spread among registers   43.8 ps SS, 42.9 ps FF        45.7 ps SS, 44.2 ps FF
Port register skew at SS         17.7 ps (limit 55.6)          20.9 ps
Macro clock pins against the     -28.1 to -7.2 ps              -29.3 to -8.3 ps
mean, SS and FF
Power on the workload, TT        80.19 mW (6.26 in the clock)  80.18 mW (6.26 in the clock)
Static IR drop                   0.90%                         0.90%
``scan_en`` to latest SE pin     345.4 ps SS, 210.0 ps FF      345.9 ps SS, 209.7 ps FF
Scan chain lengths               8 x 967, 177 (``pclk``)       7 x 967, 971, 185 (``pclk``)
===============================  ============================  ==============================

Hold inside a top reads 4 to 6 ps worse than in the block alone, and both revisions keep more than 6 ps at FF.

Building the layout views
-------------------------

The GDS, the netlist and the SPEF are not committed.
``make views`` writes them for the base revision (``build/flow/6_final.gds``, ``build/flow/10_final.v``, ``build/flow/10_final.spef``) and ``make eco-views`` for the ECO revision under ``build/eco/layout``; for r24 they take 86.7 MB, 5.7 MB and 93.5 MB, and for r24k 85.1 MB, 5.8 MB and 90.6 MB.

Open items
==========

The items below are not delivered.

- Release 1.2, with the watermark ECO in metal only on the base's spare cells (*Spodumene-MSP Spare Cells*), is not delivered: mapped onto the spares, the ECO missed setup at SS by 240.9 ps on r24 (run r24g), so the ECO revision adds its cells.
