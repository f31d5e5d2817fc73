=======================================
Run r01: full-size synthesis and sizing
=======================================

The synthesis of RTL commit 9f55ff5 took the whole RTL at full size, with every unit and all 13 macros, through the flow's Yosys step at the slow corner (``make synth``, settings in ``flow/config.mk``).
``RESOLVE_LANES`` was 8, the value of the plan.

The netlist came out below the 50,000-cell estimate, so the sizing parameter stays at its largest accepted value.
Fewer lanes would take the count further from the estimate, and more are not accepted.
The lines below are from the flow's synthesis statistics.

.. code-block:: text

       42459  8841.78 cells
           5  1375.94   fakeregfile_128x64
           8 1.83E+03   fakeregfile_64x64
   Chip area for module '\msp_top': 8841.779980

The table below gives the figures of the run, with the unit counts from a trial synthesis that kept the hierarchy.

========================================  ============
Figure                                    Value
========================================  ============
Cells (macros included)                   42,459
Flip-flops                                7,863
Standard-cell area (floorplan count)      5,631 um2
SLVT share of synthesized cells           14.9%
Macro area                                3,277 um2
Split flags                               6,841 cells
Slot allocator (restructured)             6,202 cells
Resolve engine                            about 13,400 cells
Stamp pipeline S0 to S5 with crossbar     about 19,700 cells
========================================  ============

The resolve engine at 4, 6 and 8 lanes gave 6,674, 7,573 and 8,147 cells in a trial synthesis of the engine alone.
The placed count adds taps, repair buffers, the clock tree and hold buffers (run r02 and later runs).

Not run here: timing (see r02). The unit counts come from trial syntheses outside the flow, and only the total comes from the flow's netlist.
