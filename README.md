# Spodumene-MSP

Spodumene-MSP is the multisample tile sample pool of a tile-based mobile GPU, one instance per shader core.
It takes one 2x4-pixel stamp per clock from the rasterizer, keeps one base colour per pixel of a 32x32 tile, splits a partly covered pixel into four samples held in a pool of 256 slots, and streams the box-filtered tile out on a 256-bit valid/ready link.
The block is one flat level, `msp` (top module `msp_top`), in ASAP7 at 900 MHz, with 13 SRAM macros and an APB register block on its own 200 MHz clock.

![Placed block](runs/msp_placed.png)

*Placed block of run r24 (the base with spare cells, laid out from the mended RTL), cells coloured by unit (north up), spare cells white and framed: base-colour and pointer macros along the north edge, the eight pool macros along the south edge, stamp input west, resolve stream east. `runs/msp_routed.png` shows r24's routed wiring with a colour per metal layer and no fill, and `runs/msp_routed_window.png` the window x 118 to 136 um, y 98 to 116 um around `u_apb`; `runs/msp_clock_tree.png` shows r24's clock trees by arrival. `runs/msp_eco_cells.png` shows the ECO revision of run r24k, its added cells and changed nets over the placement, and `runs/msp_eco_routed.png` its wiring in the same window.*

**Status: release 1.1.1 is commit `5e86931`. Its release pass, run r25 (`runs/r25_release.rst`), was one `make signoff` from a fresh clone with an empty build folder at eight threads: SIGNOFF PASS `msp` and SIGNOFF PASS `msp_eco`, every own check of both revisions passed, `signoff run --release` passed on both, and `signoff lock` passes. Release 1.1.1 carries the RTL mended after release 1.1 for an APB write that `presetn` abandons in its access phase (commit `8734d23`), the spare cells in the base, and the ECO revision with added cells. Run r25 reproduced runs r24 (the base) and r24k (the ECO revision), which were built stage by stage in the working repository (`runs/r24_abandoned_write.rst`), byte for byte in the netlists and views, so the figures below are theirs and `views/` holds them.**
Release 1.1 is commit `eb3ffae` (run r21); its RTL has the defect above. Release 1.0 is commit `0e5a6ef` (run r14); `runs/r14_release.rst` gives its figures, and the first column of the before-and-after table below repeats them.

Release 1.2 (spare cells in the base and the watermark ECO as a metal-only change) is not declared. The base carries the spare cells (*Spodumene-MSP Spare Cells*, `doc/spares.rst`), and the patch can map the ECO onto them with no cell added or moved (`ECO_SPARES=1`), but on r24 that mapping missed setup at SS by 240.9 ps (run r24g): the free-count adder and compare ran through 17 single-drive spares in ten clusters. The ECO revision is therefore built with added cells (`ECO_SPARES=0`, the default), as in release 1.1, and its route gives every signal net new wires with the clock wires kept (`eco/eco_route.tcl`). See Open.

Release 1.1 rebuilt the clock trees from the diagnosis of release 1.0's tree (`runs/r14_clock_tree.rst`), split the late clock leaves at global route (`flow/leaf_split.tcl`), and re-applied the watermark ECO on the new base with every clock wire kept in metal: the ECO's route stage hands the router each clock wire as fixed metal (`eco/eco_route.tcl`), and a stage of its own then checks the rules beside the clock wires, which the router does not check between two fixed shapes, and repairs what it finds (`eco/eco_clock_drc.tcl`).

## Targets and results

The table lists every target of the requirements against the figure measured, with the run that measured it: r24 for the base and r24k for the ECO revision (release 1.1.1, reproduced by its release pass r25), unless a row names another run.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Main clock, setup at SS 0.63 V 100 C, OCV | 1.111 ns, 35 ps uncertainty, 5% derate | base +2.8 ps at SS in func (+129 ps TT, +164 ps FF), shift +584 ps at SS; ECO +7.5 ps at SS (+128 ps TT, +163 ps FF), shift +582 ps at SS | r24, r24k | met |
| Hold at SS and FF | 8 ps uncertainty; at least +6 ps at FF in both revisions (release 1.1) | base +19.0 ps at SS, +14.7 ps at TT, +8.1 ps at FF; ECO +15.5 ps at SS, +14.5 ps at TT, +7.9 ps at FF; in func and shift alike | r24, r24k | met |
| APB clock | 200 MHz, asynchronous | timed in func; crossings bounded at 1.0 ns and passed by the crossings check | r24, r24k | met |
| Port budgets | st 445, rs 500, ts 610 ps; APB 2.5 ns | from the mean register arrival (`clk`: 273.6 ps at SS and 157.6 ps at FF on the base, 275.1 and 158.3 ps on the ECO revision); port register skew at SS 17.7 ps on the base, 20.9 ps on the ECO revision (limit 55.6) | r24, r24k | met |
| Clock skew among registers | at most 50 ps at SS (release 1.1) | base 43.8 ps at SS, 42.9 ps at FF; ECO 45.7 ps at SS, 44.2 ps at FF | r24, r24k | met |
| Hold cells | at most 2,486, half of release 1.0's 4,972 (release 1.1) | 2,098 on the base, none added by the ECO | r24, r24k | met |
| Reset arcs | every arc bounded | `rst_n` and `presetn` timed as inputs of their clock (200 ps, 1.5 ns); the four reset-to-output arcs are paths of their clock | r24, r24k | met |
| Modes | func, and shift at 100 MHz | both modes timed at SS, TT and FF; `scan_en` bounded at 1 ns in shift | r24, r24k | met |
| Slew and capacitance | Liberty's and the SDC's limits | no pin over in either revision; clock pin slew at TT 25.4 ps on the base, 25.3 ps on the ECO revision | r24, r24k | met |
| Full scan, clock gating on resolve and pool banks | full scan | every flop SDFH; nine chains; `scan_en` built as a tree; shift simulation passes on all nine in both revisions | r24, r24k | met |
| Outline | 1.4:1, 48% starting utilization, fixed at RTL freeze | core 161.190 x 115.020 um (1.401:1), die 163.350 x 117.180 um (19,141 um2), 48.05% | r24 | met, frozen |
| Edges and pin order | st west, rs east, ts and APB north | pins placed from the designed pin order (`flow/msp_pins.tcl`), held to it by the floorplan check; none in an M7 band | r24, r24k | met |
| Signal layers | M1 to M7, one third of M7 kept free | 851 of 2,552 M7 tracks (33.3%) in five bands, none used by either revision (`scripts/check_m7.tcl`) | r24, r24k | met |
| Vt mix | SLVT at most 32% of cells | 10.13% of placed cells on the base, 10.14% on the ECO revision | r24, r24k | met |
| Static IR drop | at most 3% per rail | 0.90% in both revisions; power at TT 80.19 mW on the workload, 1.78 mW of it leakage and 6.26 mW in the clock (80.18 mW in the ECO revision, the same shares) | r24, r24k | met |
| Cells | about 50,000 placed (estimate) | base 45,872 placed cells (42,149 synthesized), 2,098 of them hold cells and 628 spares and their ties, 6,705.2 um2 of cells, 380,928 um of wire; ECO revision 45,999 placed cells, 6,721.5 um2, 381,187 um | r24, r24k | estimate only |
| Macros | 13 | 13 | r01 | met |
| Stamp rate | 100 stamps per 100 cycles | 100 | bench `workload` | met |
| Unsplit tile resolve | 128 to 256 cycles | 128 (`RESOLVE_LANES` = 8) | bench `unsplit` | met |
| Stamp-to-commit latency | at most six cycles | six on every stamp of the 12 bench runs | `tests/latency` | met |
| Restructured allocator matches the original | every cycle of every bench run | 12 of 12 runs, 0 mismatches; proof PROVED | `tests/alloc_match`, `formal` | met |
| Macro clocks at or before the register latency (design review R9) | at most 0 and at least -30 ps from the mean, at SS and FF, on the base (release 1.1) | base 13 of 13 (-28.1 to -7.2 ps at SS, -22.5 to -7.7 ps at FF); ECO 13 of 13 (-29.3 to -8.4 ps at SS, -23.1 to -8.3 ps at FF) | r24, r24k | met |
| Hand-off views | GDS, netlist, LEF, Liberty, SPEF, SDC, pin order | LEF, Liberty at SS, TT and FF and pin order of both revisions committed in `views/` and compared by `[[rebuilt]]` (passed in r24 and r24k); GDS, netlist and SPEF written by `make views` and `make eco-views` | r24, r24k | met |
| ECO revision | at most 170 cells, 2% moved, clock tree and placement frozen | 144 cells added (12 flops), 17 removed, 0 of 45,885 instances moved (limit 917), 0 resized, 269 nets with changed pins; frozen ports, pins, pin order, outline, clock tree and placement unchanged; every clock net keeps its base wires, the four leaves that new flops joined extended (`scripts/check_clock_wires.tcl`: 871 of 871); SIGNOFF PASS `msp_eco` | r24k | met |

### Release 1.0 against release 1.1

The table compares release 1.0 (r14) with release 1.1 (r21), from the sign-off command's figures and the clock tree report of each finished block.

| Figure | r14 (release 1.0) | r21 (release 1.1) |
|---|---|---|
| `clk` skew among registers, SS / FF | 93.1 / 61.7 ps | 38.5 / 35.9 ps |
| `clk` mean latency, SS / FF | 427 / 247 ps | 269.5 / 154.0 ps |
| Macros in R9's window, base / ECO | 8 / 7 of 13 | 13 / 12 of 13 |
| Delay cells in the clock trees | 32 BUFx12 in chains | 7 HB cells, each alone on a branch, and 4 leaf-split buffers |
| Hold cells: clock-tree stage / global route / routed repair | 953 / 4,019 / 0 (4,972) | 0 / 1,564 / 0 (1,564) |
| Placed cells | 49,282 | 44,981 |
| Cell area | 6,923.9 um2 | 6,619.2 um2 |
| Power on the workload at TT / clock power | 80.8 / 6.49 mW | 80.05 / 6.24 mW |
| Setup func, SS / TT / FF | +3.9 / +129 / +164 ps | +37.8 / +181 / +203 ps |
| Hold func, SS / TT / FF | +29.6 / +18.5 / +8.4 ps | +25.1 / +16.3 / +6.9 ps |
| Setup shift, SS / TT / FF | +578 / +696 / +756 ps | +571 / +692 / +760 ps |
| Hold shift, SS / TT / FF | as func | as func |
| Port register skew at SS | 47.0 ps | 21.7 ps |
| Static IR drop | 1.13% | 0.96% |
| Wire length | 387,758 um | 384,462 um |
| ECO: cells added / removed / moved | 155 / 13 / 0 of 49,295 | 155 / 13 / 0 of 44,994 |
| ECO: setup SS / hold FF | +6.1 / +6.9 ps | +48.8 / +6.8 ps |
| ECO: clock wires | every wire taken out and routed again (24,332 nets with new wires) | every clock net on its base wires, the seven joined leaves extended; the signal nets routed again inside their guides (44,822 nets with the taps; one patch of base metal beside a clock wire) |

## What is closed and what is open

Closed:
- Specification (`doc/spec.rst`), port and register contract (`doc/interface.rst`), review table (`doc/design_review.rst`), integration notes (`doc/integration.rst`), for the base and the ECO revision.
- Murphi models of the flush handshake and of the stamp pipeline (`make model`): no error, and every plan variant that the review found is caught.
- Full RTL at full size, the reference model and the self-checking testbench with twelve runs, two more (`status_age`, `counter_wrap`) on an extra bench, and two benches of their own (`cfg_take` in `tests/cfg_launch`, `flush_hold` in `tests/flush_hold`); the sign-off command's design, bench, coverage and mutants checks pass, in CI (mutants 30 of 30, control 20 of 20 or 19 of 20 with the extra benches, see Known weaknesses).
- Two one-line faults of the RTL are each caught by one extra bench: the write phase raised by `apb_pwrite` alone (`rtl/msp_apb.sv`), which lets an idle bus with `apb_pwrite` high hold the configuration launch, so that `cfg_take`, which leaves the bus that way after its last write, sees the next tile keep the old clear colour; and `run` left high in the flush states (`rtl/msp_tile_ctrl.sv`), which lets a stamp in S1 move into an empty S2 during the drain, so that `flush_hold`, whose tile's last stamp reaches S1 at the acknowledge edge, sees the final pass start at *p*+13 instead of *p*+14. Both stand as planted faults in `signoff/msp.toml`, run by `tests/bench.sh`, which builds and runs one bench alone; each fault was applied by hand to a clean copy, where its bench failed and the other bench passed, and the coverage check failed on the flush fault, since a failing run of an extra bench fails it. The sign-off command's faults check on the base, run alone on this work, passed 5 of 5 with them.
- Allocator match: the comparator on every bench run and a k-induction proof of the two allocators. Stamp-to-commit latency: six cycles on every stamp.
- RTL freeze at `9f55ff5`, with the outline fixed as numbers in the floorplan script (`runs/README.rst`, "RTL freeze") and held by the die-area goal; the RTL was opened once since, for the mend of an APB write that `presetn` abandons (`8734d23`), with the outline, pin order and port budgets kept.
- That mend: the write decode takes the pin-gated `apb_pready`, and the configuration crossing launches from flops only and never at the edge after a write's access phase or after an edge at which the pin was sampled low, in both revisions. The locked testbench's `pclk_reset` run, an abandoned `CTRL` write in the ECO bench and a top-level extra bench of write timing against the final pass's copy (`tests/cfg_launch`) each failed on the previous RTL or on the mutants that they were written for, and pass now; mutants 30 of 30 in both revisions.
- Constraints for both modes, with the reset pins timed as inputs of their clock and `scan_en` bounded in shift; synthesis, floorplan with the designed pin order, power grid, scan flop swap, placement with the `scan_en` tree, scan stitching (nine chains), port buffers, clock trees, hold repair at SS and FF at global route (12 ps at register inputs, 18 ps at macro inputs), global and detailed routing with no overflow and no marker, finish, GDS and views, all from committed scripts.
- Clock trees rebuilt from the diagnosis of release 1.0's tree (`runs/r14_clock_tree.rst`): no balancing chains, every clock gate hung by measured arrival, the resolve engine's second-level gates driven directly by its gate, the macros' clock buffers chosen by feed and size together at the centre of R9's window, and the late leaves of a parent net given a copy of its driver at global route (`flow/leaf_split.tcl`); the tree report by branch at both corners and the pictures are made by `make signoff` (`scripts/report_clock_tree.tcl`, `flow/pictures.mk`). On r24 and r24k the spread, R9 and hold-cell targets are met (Targets and results).
- Release 1.1.1 (commit `5e86931`): run r25, one `make signoff FLOW_THREADS=8 ECO_THREADS=8 SIGNOFF_ARGS=--record` from a fresh clone of it with an empty build folder, gave SIGNOFF PASS for `msp` and `msp_eco`, passed every own check of both revisions (22 passed, 0 failed: `so-four-state so-alloc-match so-latency so-vt-mix so-floorplan so-macro-clocks so-scan-sim so-m7 so-pictures` and the `eco-so-*` steps with `check_clock_wires`), `rebuilt` passed on both (the committed views equal the fresh build's), `signoff run --release` passed on both, and `signoff lock` passes. Its layout is that of runs r24 and r24k (SIGNOFF PASS `msp` with `--record` at `fce7514`, `msp_eco` with `--record` at `be7eaaf`), which it reproduced.
- Release 1.1 (commit `eb3ffae`): run r21, one `make signoff` from a fresh clone of it with an empty build folder at `FLOW_THREADS=8 ECO_THREADS=8`, gave SIGNOFF PASS for `msp` and `msp_eco` with `--record` (`runs/signoff.csv`), `signoff run --release` passed on both, `rebuilt` passed on both (the committed views equal the fresh build's), and `signoff lock` passed at that commit. Every own check of the base passed; those of the ECO revision too, but the macro clock check (12 of 13 on the ECO revision, `u_pool2.u_lo.u_ram` 2.4 ps late at FF; it is an own check, so `make signoff` ends with that one step failed).
- Release 1.0 (commit `0e5a6ef`): run r14, one `make signoff` from a fresh clone of it, gave SIGNOFF PASS for both levels with `--record`, and `signoff run --release` passed on both of its databases.
- Repair stage on the routed block: a repair that only swaps cells to their twin of another Vt is applied in a session of its own (`flow/eco_swap.tcl`), which checks that every signal net keeps its wire.
- ECO revision sources: `eco/rtl.patch`, `eco/tb.patch` and `eco/design.json`, built into `build/eco/src` and synthesized by `make eco-synth`; its bench passes 12 of 12 runs on the ECO RTL with the watermark cases C1 and C4; CI runs its lock, design, bench and early checks.
- The ECO revision's physical stages in `make` (`eco/flow.mk`): register-matched cone copy with a next-state proof, dead-gate sweep, placement with every base cell locked and every new cell with M2 geometry kept off the clock wires' M2, new flops on existing clock leaves and spliced into the chains of their clock, repair of the new logic only, incremental global route of the changed nets; then the route stage, in which every clock net keeps its base wire as fixed metal, the seven leaves that new flops joined are extended by taps, and the signal nets are routed again inside their guides (why: routing the changed nets alone stood at 551 markers on this base, `runs/r18_leaf_split.rst`); then the rule check beside the clock wires and its repair (base metal, or the router's own patch moved to the other side of its anchor); finish, with an SLVT gate on a path under 6 ps of hold at FF swapped to its LVT twin in place, with the base's fillers back under their own names, GDS, Liberty at three corners, LEF and pin order.
- The ECO's clock wires: `scripts/check_clock_wires.tcl` compares every clock net's wires between the base and the ECO database (871 of 871 passed in r24k, a clock net of one pin among them); it was seen to fail on r14's ECO block, whose clock nets were routed again (659 failed), and on r19's (43 failed), and its planted fault is in `signoff/msp_eco.toml`.
- Hand-off views of both revisions (LEF, Liberty at SS, TT and FF, pin order) committed in `views/` and named under `[[rebuilt]]` in both sign-off configurations; `make handoff-views` renews them after a full run. The integration notes give the sizes of the GDS, netlist and SPEF of r24 and r24k.
- Faults of the ECO revision: two planted watermark faults (the request raised at 16 x WATERMARK free slots, and raised on the last commit), caught by the ECO bench, and one planted clock-wire fault, caught by the clock-wire comparison (faults check 3 of 3).

Open:
- Design review R9 on release 1.1's ECO revision: 12 of 13 macros in the window (`u_pool2.u_lo.u_ram` 2.4 ps late at FF); release 1.1.1 has 13 of 13 in both revisions, so a top on release 1.1's ECO views should move to release 1.1.1's.
- Release 1.2 is not delivered. Landed: the spare-cell plan and the spares in the base (571 spares and 57 tie cells in 27 clusters, 1.4% of the placed cells; `doc/spares.rst`), the patch mapped onto them (`ECO_SPARES=1`: 147 spares on r24, 12 spare flops renamed as the ECO's registers, no cell added, moved or removed, next state proved for all 10,083 endpoints). Open: on r24 that mapping misses setup at SS by 240.9 ps and breaks the slew limit on 16 pins (run r24g), since the free-count adder and compare run through 17 single-drive spares in ten clusters, so the ECO revision is built with added cells; a metal-only route was not reached either (the route of the changed nets alone among held wires ended with markers on r23). A spare plan for this change would need its adder cells clustered beside the allocator, with more drive. The before-and-after table of release 1.2 and its release pass are not done. On r23's finished base the sign-off command's `drc` passed with `--seed 2` and `--seed 3` (41 of 204 windows each, no judged marker; `runs/r23_spares.rst`), and on r24's and r24k's with the same two seeds (no judged marker; `runs/r24_abandoned_write.rst`).
- Setup at SS on r24 is met with under 3 ps to spare (Targets and results; the allocator loop into the address compare, see Known weaknesses), short of release 1.1's +37.8 ps and of the +15 ps that release 1.2 aims at.
- Nothing else of the requirements or of the release 1.1 job is open; `signoff/pending` is empty.

## Known weaknesses

These were found by tests, probes or reasoning and are not fixed.
- The worst setup path at SS on r24 runs from the allocator loop (`u_stamp_assign.alloc_free_ptr[7]`) into the stamp pipeline's address compare (`u_stamp_forward.match4_q[6]`), and it met only after the routed repair's one Vt swap (-14.9 ps before it). The loop's high-fanout net is the stage's load decision (`load` in `msp_stamp_assign`), a combinational net of over 100 loads that placement buffers as a chain of three buffers, not a merged duplicate register: the loop's own registers (`alloc_free_ptr`) keep their names and have 10 to 12 loads, so keeping the merged stamp-pipeline registers apart (`first_q`, the match flags, `rd_addr_q`) would not shorten it. Buffering that net as a tree is not done. The same path had +24.0 ps on r23 and +37.8 ps on release 1.1 from nearly the same RTL, so its margin rests on placement.
- Hold at FF on the base (r24) is worst from `u_resolve.colour_q[28]` to `u_resolve.u_skid.skid_data_q[28]`, 2.1 ps over the 6 ps that a top needs. The global-route repair's margins (`flow/route.tcl`) were derived from the falls measured on release 1.0's tree, and on release 1.1 scan inputs fell by up to 5 ps from global route to sign-off against the 2.9 ps of that derivation, so the margin is thin.
- The clock trees of r24 hold nine delay cells of the HB family (one behind each of four second-level gates of the resolve engine, one ahead of the engine gate's own 56 registers, and the four pool banks' register buffers) and the builder's 675 dummy loads (660 on `clk`, 15 on `pclk`). The delay cells were not tried without; without the dummy loads (trial r22c) the skew fell but four macros left R9's window, so they stay.
- OpenSTA's `report_clock_skew` stops on an assertion (`reportClkSkew`) on the repaired tree, so the flow's stage reports give the spread of the registers' arrivals instead.
- Neither the repair stage on the routed block (`flow/eco_route.tcl`) nor the ECO's stages can rely on routing only their changes: a new router session does not always find again the access point by which an existing wire reaches its pin, and then stops with DRT-1231 on a pin that no change touched (r07's repair stage on `u_xbar.s4_ptr[55]/SE`, twice; the ECO trials r07e and r09e on `u_resolve.colour_q[96]/SI` and `u_apb.u_cfg_cdc.held_q[8]/SI`; r20's rule-check stage on `u_stamp_forward.held_base_q[141]/SE`). The repair stage routes the whole block again inside its guides after such a stop (`flow/route_retry.sh`), and the ECO's route stage routes every signal net again (`eco/eco_route.tcl`), so the ECO revision's signal wires are not those of the base outside the changed nets, and it costs a full detailed route (34 minutes at eight threads in r25).
- The ECO's new signal route can lower a base path's hold: on the ECO run r24i it had taken a base path (`u_resolve.pending_q[0]` to `u_resolve.read_base_q[30]`) to +4.5 ps, and the finish stage swapped one SLVT gate on it to its LVT twin (+6.1 ps). The swap takes only the SLVT gate nearest the endpoint with 20 ps of setup slack at SS; a path with no such gate is reported by the finish stage and left, and the sign-off command would still pass it down to 0 ps.
- In the ECO patch each new flop joins the clock leaf of its nearest base flops by a tap to the nearest sink of that leaf, so its clock wire is longer than a base sink's; on release 1.1's ECO revision (r21) the taps added 7 to 39 shapes to their leaves (`runs/r20_release_candidate.rst`).
- The metal-only ECO route holds some 45,700 nets as special wiring in a scratch database; each try reads the whole die (pin access about 3 minutes at eight threads, about 10 GB), and the rule check after a splice takes about 6 minutes. Its boxes at the clock segments' ends for the corner rule cover the whole end cap, more than the rule's corner regions, and the clock wires' via pads get none.
- The spare gates' open outputs have no reserved access: on r22 and r23, 75 and 76 of the 522 spare gates lie with their output under a clock wire and are left out by the ECO's patch, and held wires over other outputs are released by the route. Routing blockages over the outputs in the base stalled its detailed route (trial r23a).
- The leaf-split stage's slew rule leaves the builder's driver of a split leaf in place: on r22's tree, `clkbuf_5_8_0_clk` kept no load after the late-leaf split, and on r24's the driver of `clknet_3_3__leaf_u_resolve.stage_clk`; each stays in the base as a buffer without loads, and the ECO's route stage and rule check pass over a clock net of one pin.
- `presetn` now reaches the APB write decode and `pin_low_q`, the launch hold's sample of the pin, and synthesis merges the reset synchronizer's first stage with `pin_low_q`, since both take the inverted pin. That flop therefore feeds the launch hold as well as the second stage, so the sign-off command's `reset` scheme does not describe the pin, which stands under an entry of scheme `other` with its reason (`signoff/msp.toml`, `signoff/msp_eco.toml`); the command takes that entry on its reason alone and does not verify the pin's synchronizer. The launch hold relies on that flop settling within one `pclk` cycle, as a synchronizer's stage does.
- The part-written register that the launch hold guards against arises only when `presetn` falls inside a flop's setup and hold window, which zero-delay simulation cannot produce; the benches test the hold's timing effect from the ports (`tests/cfg_launch`), not the part-written case itself.
- The extra bench's case of a write cut off by a reset of `pclk` catches the mutant that rewrites the held value at every edge only while the request toggle is high at the reset, which the transfers before it leave so; a change of those transfers can take its teeth away, and the mutants check would then report the survivor again.
- The ECO's signal route does not hold the corner spacing rule against the fixed clock wires. On r24's base the routes left such markers that no base metal could mend: routing blockages from those runs keep the route off one on M4 (r24e) and one on M3 (r24j) (`eco/route_keepouts.txt`), and the rule-check stage moved the router's own minimum-area patch of `_32562_` away from one on M2 (r24g). The boxes in the blockage file belong to r24's base and this patch; on another base or patch the rule check may find other markers, and it stops the stage when it cannot mend one.
- The spare-cell plan comes from where r21's patch placed its logic; on r22 the patch chose a five-input AND that r21's did not, whose only spares lay 100 um away, so the mapping splits an AND or OR that has no spare within 20 um.
- The ECO's route stage hands the router every clock wire as fixed metal, and the router's checker leaves out a rule between two fixed shapes, such as a clock wire and a cell's pin. The rule-check stage (`eco/eco_clock_drc.tcl`) finds these afterwards with a fresh check in nine tiles, confirmed in a box around each marker, and only markers that name a clock net and another net are handled there; a marker between two clock nets, or one that the fresh check shows only at a tile's edge, is left to the sign-off command's routing check.
- The ECO revision's clock arrives later than the base's on the same wires (by 1.5 ps at SS on r24k), since its signal route is new. The route stage lifts the clock tree's non-default rule (the rule's spacing, checked against the base's clock wires beside the rails, gave markers that only moving those wires would mend) and puts obstructions beside the 26 upper clock nets' segments on M4 to M7 instead; their vias and their wires on M2 and M3 get none. Without the obstructions (r24i) the spread rose to 50.2 ps at SS.
- The new flops' D, SE and SI pins and the full adders' pins have M2 shapes, and the router does not check them against the fixed clock wires. The patch's legalization keeps such new cells off every clock net's M2 shape (r24h shorted two SE pins before it did); it looks at M2 only, where the kit's cells have their pin shapes beside M1.
- The resolve engine stalls instead of buffering reads in flight, so it relies on the macros holding their read data while no read is issued. The project's macro models do so; the kit's views are typical only and do not state it.
- For nine `pclk` cycles after `rst_n` rises, `STATUS` may return a snapshot taken before the reset acted, which at power-up can hold any value (seen in gate-level simulation from a random start; the interface states it).
- With the extra benches, every mutant of the default draw is caught (30 of 30, and 20 of 20 in control logic) or proved to change no output. The status crossing's inverted capture is caught only by the `status_age` run of the extra bench, which a release leaves out, so the design's own bench alone catches 19 of the 20 control mutants. The reset value of the resolve engine's early flag is proved equivalent by the sign-off command and redrawn, because every pass start loads the flag before a beat or a write-back reads it. Its proof runs close to the command's time limit for it (10.6 s of PDR against 15 s where it ended), and its course changes from one copy of the project to another. Of five mutants checks on the sources of `98b2c95` it ended in one, a clone of the base, and was stopped in four, the base three times (among them the CI trial from a clean clone) and the ECO revision once, so the mutant counted as a survivor there (control 19 of 20, above the bar of 14). On commit `8516793` it ended in both revisions.
- The design's own bench, which is locked and is all that a release counts, catches neither of the two faults caught by `cfg_take` and `flush_hold`: its APB master drives `apb_pwrite` low after every transfer, and it never times the tile's last stamp against the acknowledge. The sign-off command's bench check runs the design's bench only; the extra benches run within the coverage and mutants checks, whose runs must all pass, and alone in the faults check. `flush_hold` times three directed cases to the edge; no bench compares the pipeline's cycle timing around a flush in general, so a fault that only moves a held stamp by an edge in other cases can pass.
- Only `STRAY_ACK_COUNT` is simulated through its 16-bit wrap (`counter_wrap`). `TILE_COUNT` and `FLUSH_COUNT` have the same form, but each event needs a pass of at least 128 cycles, over 8 million cycles for a wrap, and the bench may not preset them inside the design, so their wrap is not simulated. The age check of `status_age` reads only `STRAY_ACK_COUNT`.
- `scan_en` is timed in shift mode as asynchronous to both clocks, with a 1 ns bound and no hold check, which rests on the test protocol changing it only while both clocks stand.
- In the ECO revision's bench the edge at which a pass ends is learnt from the first final pass; a `CTRL` write is known to be taken only within a window of 4 `pclk` and 8 `clk` cycles, and the bench accepts either value in it; three meeting cases of the interface (a crossing with exhaustion, with an accepted acknowledge and with a stray acknowledge in the same cycle) are not aimed at and rest on the random tiles. The allocator-match and latency scripts share their build folder between the revisions.
- The Murphi pipeline model checks deadlock with a bounded-progress assertion, not full liveness, and the handshake model has a pool of one slot.
- The self-checking bench alone does not guard the six-cycle stamp-to-commit latency: with one extra register stage on the write ports its `unsplit` run still passes, and only the latency monitor of `tests/latency` fails. The monitor takes a stamp's held edges from the pipeline's own stall signals, so a fault that reports a false stall would be counted as waiting; its figure for stamps that were never held does not rest on them.

## Running it

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/msp.toml --only lock,design,bench,coverage,mutants`, the allocator match, the stamp-to-commit latency check, the flow through placement, `signoff run --early` on the placed database and the floorplan check, then the ECO revision's lock, design and bench checks and `signoff run --early` on its synthesized netlist, and ends with a line `N passed, N failed`.
From an empty build folder in a clean clone of commit `98b2c95`, run by `.ci/run` with an empty home folder, it took 29 minutes (8 passed, 0 failed) with the machine otherwise idle, 9 of them in global placement; the same command took 13 minutes on commit `fb91964`, whose flow steps are the same. The floorplan check skips its scan chain item there, since the chains are stitched after placement. The commits after it change documents only.

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing |
| `make synth`, `make place` | synthesis and the stages to placement, each saving a database under `build/flow/` |
| `make stitch cts grt route eco final gds views` | scan stitching, clock trees, routing, the repair of the routed block, fill, GDS and hand-off views |
| `make pictures`, `make clock_tree_reports` | the pictures of the placed, clock-tree and routed block, and the clock tree by branch at SS and FF, from the finished block |
| `make handoff-views` | copies both revisions' LEF, Liberty and pin order from a full build into `views/` |
| `make signoff` | the whole flow to GDS, then `signoff run signoff/msp.toml` and the project's own checks, then the ECO revision built on the finished base, `signoff run signoff/msp_eco.toml` and the same checks on it (hours; not in CI); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make eco-src`, `make eco-synth` | the ECO revision's patched copy under `build/eco/src` and its synthesis |
| `make eco-patch eco-route eco-final eco-gds eco-views` | the physical ECO on the finished base database (`eco/flow.mk`): with `ECO_SPARES=0` (the default) the patch with added cells, placed with every base cell locked, with `ECO_SPARES=1` the patch on the base's spares; with `ECO_ROUTE=all` (the default) the route of every signal net with the clock wires fixed, with `ECO_ROUTE=changed` the route of the changed nets alone among held wires; then the rule check beside the clock wires, finish, GDS and hand-off views under `build/eco/layout` |
| `make eco-pictures` | the ECO's used spares and changed nets, and its routed wiring around `u_apb` |
| `make eco_room` | slack and free room at the ECO's taps on the finished base (a report) |
| `make model` | the Murphi models (needs the Debian package rumur; not in CI) |
| `bash tests/alloc_match/run.sh` | every bench run with the allocator comparator bound in |
| `bash tests/latency/run.sh` | every bench run with the stamp-to-commit latency monitor bound in |
| `bash tests/bench.sh TOP PLUSARGS FILE...` | one bench built and run alone, such as `bash tests/bench.sh msp_flush_hold_tb +test=flush_hold tb/msp_ref_model.sv tests/flush_hold/msp_flush_hold_tb.sv` |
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
| `tests/` | allocator match, stamp-to-commit latency, four-state simulation, the `cfg_take` and `flush_hold` benches and planted faults |
| `formal/` | allocator equivalence proof |
| `model/` | Murphi models |
| `flow/` | constraints by mode and the Tcl stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | specification, interface, review table, integration notes, spare cells |
| `runs/` | run table, run records and layout pictures |
