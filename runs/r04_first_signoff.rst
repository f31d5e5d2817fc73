=================================
Run r04: first whole sign-off run
=================================

This run finished the routed database of r03 without the repair on extracted parasitics (``make final gds``) and ran ``signoff run signoff/msp.toml`` on it, every check in both modes at SS, TT and FF, in 26.7 minutes.
The verdict was SIGNOFF FAIL.
Most failing items were pending rows written before the run, under which nothing failed.
The real misses are listed below and now stand in ``signoff/pending``.

The lines below are from the run's report.

.. code-block:: text

   slack hold/func/SS fail -0.10598 ns (at least 0), scan_in[0] to u_pool0.wr_data_q[5]$_DFFE_PP_/SI; 6 of 17585 endpoints miss
   slack output_setup/shift/SS fail -3.2487 ns (at least 0), rst_n to rs_valid; 3 of 304 endpoints miss
   electrical slew/func/FF fail 41 pins over; worst _52641_/C 0.3274 ns (at most 0.32)
   electrical port_buffers fail 61 ports meet logic with no buffer or pad between: apb_paddr[0], ...
   sdc input_delay/func fail scan_in[0], ...: no [[timing.port]] gives input_ns

Cause and fix
-------------

- Hold on six scan inputs: the chains were stitched after the hold repair of the ports, so the paths from ``scan_in`` to the first flop of each chain were never repaired. The fix is to repair hold after stitching, or to start chains on flops near the mean clock latency.
- Shift-mode output setup: the 1.0 ns bound on the raw-reset gating of the handshake outputs is read against the 4 ns output delay of shift mode. The shift SDC needs the bound stated against that mode's budget, within the specification's 1.0 ns limit on crossings.
- Slew: no slew repair ran after routing. The repair on extracted parasitics exists in ``flow/route.tcl`` but needs a full reroute to be shown working.
- Port buffers: the flow has no ``buffer_ports`` step.
- Scan-port budgets: ``signoff/msp.toml`` needs ``[[timing.port]]`` entries for ``scan_*`` in functional mode.

Results
-------

The table below gives the main figures of the run.

==============================  =====================================
Figure                          Value
==============================  =====================================
Setup slack, func, SS           +18.4 ps
Hold slack, func, SS / FF       -106 ps / -60 ps (6 scan-input paths)
Router violations, DRC          0, 0 (26,756 stock markers not judged)
LVS, antenna, grid, macros      pass
Equivalence, RTL match          pass
Crossings, structure            pass (93 crossings)
Static IR drop                  0.87%
Power (workload)                80.1 mW, of which macros 60.1 mW
Clock latency / skew            410 ps / 123 ps at SS
Port skew                       54.5 ps
Coverage, lines / branches      99.1% / 98.6%
Mutants, all / control          100% / 90%
Placed cells, utilization       44,131, 53.8%
Die                             162.918 x 116.910 um, 19,047 um2
==============================  =====================================

The die here is that of the earlier floorplan script revision that r03 was placed from; the committed scripts give 163.350 x 117.180 um.
The project's scan shift simulation passed on all nine chains of the final netlist, and the M7 check found 849 of 2,546 tracks free of block wiring (33.3%).
The pool macros' clocks arrive 11 to 33 ps after the registers' mean at SS, against the specification's rule of never after it, because the pool clock gates are the smallest size.
