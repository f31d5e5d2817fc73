# Spodumene-MSP

Spodumene-MSP is the multisample tile sample pool of a tile-based mobile GPU, one instance per shader core.
It takes one 2x4-pixel stamp per clock from the rasterizer, keeps one base colour per pixel of a 32x32 tile, splits a partly covered pixel into four samples held in a pool of 256 slots, and streams the box-filtered tile out on a 256-bit valid/ready link.
The block is one flat level, `msp` (top module `msp_top`), in ASAP7 at 900 MHz, with 13 SRAM macros and an APB register block on its own 200 MHz clock.

![Routed block](runs/msp_routed.png)

*Finished block of run r06b (north up, fill included): base-colour and pointer macros along the north edge, the eight pool macros along the south edge, stamp input west, resolve stream east.*

**Status: SIGNOFF PASS from the sign-off command on the block that `make signoff` built from a clean checkout (run r06b); the project's own macro clock check is open on one macro.** The RTL is frozen at commit `9f55ff5` with the outline fixed: core 161.190 x 115.020 um, die 163.350 x 117.180 um (19,141 um2).
`make signoff` ran from a clean checkout to the end (run r06a, commit `1b87dc1`, 2 h 43 min): the sign-off command failed only on 14 pins of one net 9 ps over the slew limit, and the project's macro clock check failed on one macro.
The 14 slew pins were then met by the new repair stage on the routed block (`make eco`, one buffer), and `make signoff` in the same clone went on from that stage (run r06b, commit `4252805`): SIGNOFF PASS, with the macro clock check still failing on `u_pool1.u_hi` (+1.3 ps at FF); `make signoff` ended with 8 of its 9 steps passed.
Figures below come from RTL commit `9f55ff5` and the flow scripts of commit `4252805` (run r06b, which took its stages up to detailed routing from r06a, whose scripts for them are the same), in the runs that each row names. The repair stage's script has since dropped its closing extraction, which the finish stage repeats, and is otherwise unchanged.

## Targets and results

The table lists every target of the requirements against the figure measured so far, with the run that measured it.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Main clock, setup at SS 0.63 V 100 C, OCV | 1.111 ns, 35 ps uncertainty, 5% derate | +13.7 ps at SS in func (+188 ps TT, +253 ps FF); shift +729 ps | r06b | met |
| Hold at SS and FF | 8 ps uncertainty | +16.7 ps at SS, +3.5 ps at FF, in func and shift | r06b | met |
| APB clock | 200 MHz, asynchronous | timed in func; crossings bounded at 1.0 ns and passed by the crossings check | r06b | met |
| Port budgets | st 445, rs 500, ts 610 ps; APB 2.5 ns | from the mean register arrival; port skew 39.1 ps; clock skew 78.6 ps, latency 406 ps at SS | r06b | met |
| Modes | func, and shift at 100 MHz | both modes timed at SS, TT and FF | r06b | met |
| Full scan, clock gating on resolve and pool banks | full scan | every flop SDFH; nine chains (8 x 962-963 clk, 163 pclk); shift simulation passes on all nine | r06b | met |
| Outline | 1.4:1, 48% starting utilization, fixed at RTL freeze | core 161.190 x 115.020 um (1.401:1), die 163.350 x 117.180 um, 48.05% | r06b | met, frozen |
| Edges | st west, rs east, ts and APB north | 664 signal pins on their edges (floorplan check); pin order file written | r06b | met |
| Signal layers | M1 to M7, one third of M7 kept free | 851 of 2,552 M7 tracks free of block wiring (33.3%), open in the LEF | r06b | met |
| Vt mix | SLVT at most 32% of cells | 9.94% of placed cells | r06b | met |
| Static IR drop | at most 3% per rail | 1.12% (7.85 mV); power 80.3 mW on the workload, 60.1 mW of it in the macros | r06b | met |
| Cells | about 50,000 placed (estimate) | 45,382 placed cells (42,446 synthesized) | r06b | estimate only |
| Macros | 13 | 13 | r01 | met |
| Stamp rate | 100 stamps per 100 cycles | 100 | bench `workload` | met |
| Unsplit tile resolve | 128 to 256 cycles | 128 (`RESOLVE_LANES` = 8) | bench `unsplit` | met |
| Stamp-to-commit latency | at most six cycles | six on every stamp of the 12 bench runs | `tests/latency` | met |
| Restructured allocator matches the original | every cycle of every bench run | 12 of 12 runs, 0 mismatches; proof PROVED | `tests/alloc_match`, `formal` | met |
| Macro clocks at or before the register latency (design review R9) | at most 0 and at least -30 ps from the mean | 12 of 13 macros pass; `u_pool1.u_hi` +1.3 ps at FF (-4.7 ps at SS); the others -2.0 to -21.7 ps | r06b | open (third approach) |
| Hand-off views | GDS, netlist, LEF, Liberty, SPEF, SDC, pin order | GDS, netlist, LEF, Liberty at SS, TT and FF (each in a session of its own), SPEF, SDC and pin order file written from the finished database | r06b | base written; ECO open |
| ECO revision | at most 170 cells, 2% moved | not started | | open |

## What is closed and what is open

Closed:
- Specification (`doc/spec.rst`), port and register contract (`doc/interface.rst`), review table (`doc/design_review.rst`), integration notes (`doc/integration.rst`).
- Murphi models of the flush handshake and of the stamp pipeline (`make model`): no error, and every plan variant that the review found is caught.
- Full RTL at full size, the reference model and the self-checking testbench with twelve runs; the signoff command's design, bench, coverage and mutants checks pass, in CI.
- Allocator match: the comparator on every bench run and a k-induction proof of the two allocators. Stamp-to-commit latency: six cycles on every stamp.
- RTL freeze at `9f55ff5`, with the outline fixed as numbers in the floorplan script (`runs/README.rst`, "RTL freeze").
- Constraints for both modes, synthesis, floorplan, power grid, scan flop swap, placement, scan stitching (nine chains), port buffers, clock trees with the macros hung on the register tree and the pool bank gates moved up the tree, hold repair at SS and FF, global and detailed routing with no overflow and no marker, a repair stage on the routed block (`make eco`), finish, GDS and views, all from committed scripts.
- `make signoff` from a clean checkout runs to the end in one command (run r06a, 2 h 43 min with eight threads).
- The whole sign-off run on the r06b block: timing in func and shift at SS, TT and FF, slew, capacitance, fanout, port buffers, clocks, constraints and exceptions, routing, DRC (stock markers aside), LVS, equivalence, crossings, gate-level simulation, power and IR pass (SIGNOFF PASS); a second run of the command with `--record` on the same database also gave SIGNOFF PASS and wrote `runs/signoff.csv`.
- The project's own checks on the finished block: four-state reset simulation, Vt mix, floorplan (utilization, outline, pin sides, macro orientation, keep-outs, layers, M7 bands, scan, room for the ECO), M7 reservation in the routed block and the LEF, scan shift simulation on all nine chains, allocator match and latency.
- Hand-off views of the base revision: GDS, netlist, LEF, Liberty at SS, TT and FF, SPEF, SDC and the pin order file (`doc/integration.rst`, "Views").

Open (each stands in `signoff/pending` with its figure):
- Design review R9 (`scripts/check_macro_clocks.tcl`): 12 of the 13 macros pass; `u_pool1.u_hi` is 1.3 ps after the registers' mean at FF (run r06b; 1.5 ps in r06a). This is the third approach (r04: macros hung on the register tree; r05: ICGx4 gates and a corrected feed model, nine macros late; r06: each pool gate moved up the tree behind one more buffer for its registers, BUFx16f macro buffers, feeds judged at both corners). That macro's two feeds are about 21 ps apart, and the later one came 8 ps later after routing than at placement.
- The ECO revision.

## Known weaknesses

These were found by tests, probes or reasoning and are not fixed.
- The reset path from `presetn` to `apb_pready` has no timing bound: with the 2.5 ns output budget, no `set_max_delay` of at most 1.0 ns can be met. It is one AND gate; the synchronized reset also drops `apb_pready` within three edges.
- `scan_en` is constant in both modes, so it is untimed, and placement buffered it as long chains rather than a balanced tree.
- Hold margin at FF is still thin: the global-route repair keeps 12 ps (5 ps in r05), and routing takes 8 to 9 ps of it, so the finished block has +3.5 ps at FF. A block inside a top reads 4 to 6 ps less hold than alone.
- The repair stage on the routed block (`flow/eco_route.tcl`) works but is slow: one buffer on one net took a detailed route of 41 minutes with eight threads (55 with six in a trial), because the router in a new session works over the whole block (185 violations after its first pass, 0 at the end). The in-session repair of the routing stage (`ECO_REROUTE=1` in `flow/eco_fix.tcl`) is superseded by it and not used; it stays in that script until the routing stage changes again, since the script is one of that stage's inputs.
- `make signoff` has run from a fresh clone in one pass on commit `1b87dc1` (r06a); the final figures (r06b, commit `4252805`) come from the same clone after `git pull`, where the content stamps kept every stage up to detailed routing. A single pass from a fresh clone of the final commit has not been run.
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
| `make stitch cts grt route eco final gds views` | scan stitching, clock trees, routing, the repair of the routed block, fill, GDS and hand-off views |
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
