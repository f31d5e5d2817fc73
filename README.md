# Spodumene-MSP

Spodumene-MSP is the multisample tile sample pool of a tile-based mobile GPU, one instance per shader core.
It takes one 2x4-pixel stamp per clock from the rasterizer, keeps one base colour per pixel of a 32x32 tile, splits a partly covered pixel into four samples held in a pool of 256 slots, and streams the box-filtered tile out on a 256-bit valid/ready link.
The block is one flat level, `msp` (top module `msp_top`), in ASAP7 at 900 MHz, with 13 SRAM macros and an APB register block on its own 200 MHz clock.

![Routed block](runs/msp_routed.png)

*Routed block from runs r03 and r04 (north up): base-colour and pointer macros along the north edge, the eight pool macros along the south edge, stamp input west, resolve stream east.*

**Status: not signed off.** The first whole sign-off run (r04) on the routed block gives SIGNOFF FAIL: functional setup is met at SS (+18.4 ps), DRC, LVS, equivalence, crossings and IR pass, and the misses in `signoff/pending` remain (hold on six scan inputs, shift-mode reset-output bounds, 24 to 41 slew pins, port buffers, scan-port budgets).
Figures below come from RTL commit `9f55ff5` and the flow scripts of commit `e66ac23`, in the runs that each row names.

## Targets and results

The table lists every target of the requirements against the figure measured so far, with the run that measured it.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Main clock, setup at SS 0.63 V 100 C, OCV | 1.111 ns, 35 ps uncertainty, 5% derate | +18.4 ps extracted, func SS (+135.8 ps placed, +6.4 ps at global route) | r04 | met in func; shift-mode reset outputs miss |
| Hold at FF | 8 ps uncertainty | -60 ps at FF, -106 ps at SS, on 6 scan-input paths | r04 | open |
| APB clock | 200 MHz, asynchronous | constrained, crossings bounded at 1.0 ns | r02 | placed; sign-off open |
| Port budgets | st 445, rs 500, ts 610 ps; APB 2.5 ns | in the SDC through `at_mean_arrival` | r02 | early sign-off |
| Modes | func, and shift at 100 MHz | two SDCs | r02 | sign-off open |
| Full scan, clock gating on resolve and pool banks | full scan | every flop SDFH; nine chains (8 x 962-963 clk, 163 pclk); shift simulation passes on all nine | r03, r04 | met |
| Outline | 1.4:1, 48% starting utilization | core 161.2 x 115.0 um (1.40:1), die 163.4 x 117.2 um, 48.05% | r02 | met |
| Edges | st west, rs east, ts and APB north | by the floorplan check | r02 | met |
| Signal layers | M1 to M7, one third of M7 kept free | 849 of 2,546 M7 tracks free of block wiring (33.3%) | r04 | met |
| Vt mix | SLVT at most 32% of cells | 9.97% of placed cells | r02 | met at placement |
| Static IR drop | at most 3% per rail | 0.87% | r04 | met |
| Cells | about 50,000 placed (estimate) | 42,459 synthesized, 44,862 placed with taps | r01, r02 | estimate only |
| Macros | 13 | 13 | r01 | met |
| Stamp rate | 100 stamps per 100 cycles | 100 | bench `workload` | met |
| Unsplit tile resolve | 128 to 256 cycles | 128 (`RESOLVE_LANES` = 8) | bench `unsplit` | met |
| Stamp-to-commit latency | at most six cycles | six on every stamp of the 12 bench runs | `tests/latency` | met |
| Restructured allocator matches the original | every cycle of every bench run | 12 of 12 runs, 0 mismatches; proof PROVED | `tests/alloc_match`, `formal` | met |
| ECO revision | at most 170 cells, 2% moved | not started | | open |

## What is closed and what is open

Closed:
- Specification (`doc/spec.rst`), port and register contract (`doc/interface.rst`), review table (`doc/design_review.rst`), integration notes (`doc/integration.rst`).
- Murphi models of the flush handshake and of the stamp pipeline (`make model`): no error, and every plan variant that the review found is caught.
- Full RTL at full size, the reference model and the self-checking testbench with twelve runs; the signoff command's design, bench, coverage and mutants checks pass.
- Allocator match: the comparator on every bench run and a k-induction proof of the two allocators.
- Constraints for both modes, synthesis, floorplan, power grid, scan flop swap and placement, with the floorplan check and the early sign-off in CI.
- Four-state reset simulation (Icarus) and the Vt mix check.

- Scan stitching (nine chains), clock trees, hold repair at SS and FF, global and detailed routing with no overflow and no router marker (run r03).

- The first whole sign-off run on the routed block (run r04): DRC, LVS, equivalence, RTL match, crossings, gate-level simulation, power and IR pass.

Open (each stands in `signoff/pending` with its figure):
- Hold on six scan inputs, shift-mode bounds of the reset-gated outputs, slew on 24 to 41 pins, port buffers and scan-port budgets (run r04).
- The routed database of r03 came from the placement of an earlier floorplan script revision; the back end reruns on the frozen placement, with repair on extracted parasitics.
- The pool macros' clocks arrive 11 to 33 ps after the registers' mean, against the rule of never after it.
- Static IR drop, scan shift simulation on the final netlist, M7 reservation on the routed database and LEF.
- RTL freeze and the ECO revision.

## Known weaknesses

These were found by tests, probes or reasoning and are not fixed.
- The reset path from `presetn` to `apb_pready` has no timing bound: with the 2.5 ns output budget, no `set_max_delay` of at most 1.0 ns can be met. It is one AND gate; the synchronized reset also drops `apb_pready` within three edges.
- `scan_en` is constant in both modes, so it is untimed, and placement buffered it as long chains rather than a balanced tree.
- Synthesis merges the duplicated high-fanout registers of the stamp pipeline (`first_q`, the address-match flags, `rd_addr_q`); the flow does not yet keep them apart. Placed timing is met without them.
- The resolve engine stalls instead of buffering reads in flight, so it relies on the macros holding their read data while no read is issued. The project's macro models do so; the kit's views are typical only and do not state it.
- For nine `pclk` cycles after `rst_n` rises, `STATUS` may return a snapshot taken before the reset acted, which at power-up can hold any value (seen in gate-level simulation from a random start; the interface states it).
- A write that is still on the APB bus when `presetn` falls can be applied in the two or three edges before the synchronized reset, and its value can reach the `clk` domain briefly before the defaults follow.
- Two mutants of the default draw survive: the capture condition of the status crossing inverted (only a half-old capture, which zero-delay simulation cannot show, tells it apart) and the reset value of the resolve engine's early flag (overwritten by every start before it is read). The bars are met.
- The 16-bit counters' wrap is stated but not simulated, and tile-control branches that only the watermark revision reaches are not covered.
- The Murphi pipeline model checks deadlock with a bounded-progress assertion, not full liveness, and the handshake model has a pool of one slot.
- The self-checking bench alone does not guard the six-cycle stamp-to-commit latency: with one extra register stage on the write ports its `unsplit` run still passes, and only the latency monitor of `tests/latency` fails. The monitor takes a stamp's held edges from the pipeline's own stall signals, so a fault that reports a false stall would be counted as waiting; its figure for stamps that were never held does not rest on them.

## Running it

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/msp.toml --only lock,design,bench,coverage,mutants`, the allocator match, the stamp-to-commit latency check, the flow through placement, `signoff run --early` on the placed database and the floorplan check, and ends with a line `N passed, N failed`.
From an empty build folder it took 21 minutes on this machine's 15 cores.

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing |
| `make synth`, `make place` | synthesis and the stages to placement, each saving a database under `build/flow/` |
| `make stitch cts grt route final gds views` | scan stitching, clock trees, routing, fill, GDS and hand-off views |
| `make signoff` | the whole flow to GDS, then `signoff run signoff/msp.toml` and the project's own checks (hours; not in CI); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make model` | the Murphi models (needs the Debian package rumur; not in CI) |
| `bash tests/alloc_match/run.sh` | every bench run with the allocator comparator bound in |
| `bash tests/latency/run.sh` | every bench run with the stamp-to-commit latency monitor bound in |
| `formal/run.sh` | equivalence proof of the restructured and original allocators |
| `scripts/four_state_sim.sh` | four-state reset simulation |

`build/` is not committed; every result rebuilds from the committed files.

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog, SymbiYosys, KLayout's Python module, and rumur for `make model`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | synthesizable SystemVerilog, one module per file |
| `sim/` | simulation models of the two fakeregfile macros |
| `tb/` | reference model and self-checking testbench |
| `tests/` | allocator match, stamp-to-commit latency, four-state simulation and planted faults |
| `formal/` | allocator equivalence proof |
| `model/` | Murphi models |
| `flow/` | constraints by mode and the Tcl stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | run table, run records and layout pictures |
