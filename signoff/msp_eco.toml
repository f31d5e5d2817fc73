# ------------------------------------------------------------------------------
# msp_eco.toml: sign-off configuration of the watermark ECO revision
# ------------------------------------------------------------------------------

include = "signoff/msp_eco.limits.toml"
design  = "eco/design.json"
patience = 3

# ==============================================================================
# Views
# ==============================================================================

# The netlist is the resynthesized ECO RTL (equivalence runs against it); the
# layout is the physical ECO on the base's finished database (eco/flow.mk).
[files]
synth = "build/eco/flow/orfs/results/asap7/msp/base/1_2_yosys.v"
odb   = "build/eco/layout/10_final.odb"
gds   = "build/eco/layout/6_final.gds"

# ==============================================================================
# Frozen base
# ==============================================================================

# The ECO starts from the base's finished database. Ports, pins, pin order,
# outline, clock tree and placement stay as they are. The exceptions are the
# ECO's twelve new flops, which join existing clock leaves (a new sink counts
# as a clock-tree change), and the gates of the changed registers' old
# next-state logic that lost every load and were removed (a removed cell
# counts as a placement change), as the patch report of run r24h lists them
# (build/eco/layout/reports/1_patch.rpt). The new cells are placed among the
# base's, so base_layers is not kept. A new base gives new gate names, so
# the removed gates are taken again from the patch report of every new base.
[frozen]
start  = "build/flow/10_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_apb.watermark_q*",
          "u_apb.u_cfg_cdc.held_q[33*", "u_apb.u_cfg_cdc.held_q[34*",
          "u_apb.u_cfg_cdc.held_q[35*", "u_apb.u_cfg_cdc.held_q[36*",
          "u_apb.u_cfg_cdc.cfg_q[33*", "u_apb.u_cfg_cdc.cfg_q[34*",
          "u_apb.u_cfg_cdc.cfg_q[35*", "u_apb.u_cfg_cdc.cfg_q[36*",
          "_53493_", "_53494_", "_53495_", "_53496_", "_53497_", "_53498_",
          "_53499_", "_53500_", "_53501_", "_53502_", "_53503_", "_53504_",
          "_53505_", "_53506_", "_53507_", "_71135_", "_71136_"]
reason = "the ECO's twelve new flops join existing clock leaves, and the gates of the changed registers' old next-state logic that lost every load are removed"

# ==============================================================================
# Goals of the ECO
# ==============================================================================

# At most 170 cells added, and at most 2% of the start database's 45,885
# instances (fill and tap cells aside, as the patch stage counts them) moved.
# The route gives every signal net new wires, so nets_rerouted has no goal.
[[goal]]
figure = "cells_added"
max    = 170

[[goal]]
figure = "cells_moved"
max    = 917

# ==============================================================================
# Committed hand-off views
# ==============================================================================

# The views that chip integration takes are committed; each must equal the one
# that this build writes.
[[rebuilt]]
committed = "views/msp_eco/msp.lef"
built     = "build/eco/layout/views/msp.lef"

[[rebuilt]]
committed = "views/msp_eco/msp_slow.lib"
built     = "build/eco/layout/views/msp_slow.lib"

[[rebuilt]]
committed = "views/msp_eco/msp_typ.lib"
built     = "build/eco/layout/views/msp_typ.lib"

[[rebuilt]]
committed = "views/msp_eco/msp_fast.lib"
built     = "build/eco/layout/views/msp_fast.lib"

[[rebuilt]]
committed = "views/msp_eco/msp_pin_order.csv"
built     = "build/eco/layout/views/msp_pin_order.csv"

# ==============================================================================
# Modes
# ==============================================================================

[[mode]]
name = "func"
sdc  = ["flow/msp_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/msp_shift.sdc"]

# ==============================================================================
# Ports
# ==============================================================================

# The clock and scan pins have no budget in functional mode, but the SDC gives
# them the same driver and load as every other port. Each reset is released
# on an edge of its own clock, with the budget that the SDC states.
[[timing.port]]
name    = "clk"
modes   = ["func"]
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name    = "pclk"
modes   = ["func"]
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name     = "rst_n"
modes    = ["func"]
input_ns = [0.0, 0.200]
driver   = "BUFx2_ASAP7_75t_L"
load_ff  = 5

[[timing.port]]
name     = "presetn"
modes    = ["func"]
input_ns = [0.0, 1.5]
driver   = "BUFx2_ASAP7_75t_L"
load_ff  = 5

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.5]                  # the chains do not shift in func
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

# ==============================================================================
# Macros
# ==============================================================================

# The kit's fakeregfile views are typical only, and its simulation models have
# other ports than the LEF, so the project's own models stand in.
[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["sim/fakeregfile_64x64.v"]

# ==============================================================================
# Scan
# ==============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops after the floorplan and the chains are stitched in layout"

# ==============================================================================
# Crossings
# ==============================================================================

# In shift mode scan_en is asynchronous to both clocks (flow/msp_shift.sdc).
[[crossing]]
scheme = "static"
from   = ["scan_en"]
modes  = ["shift"]
reason = "the test protocol changes scan_en only while both clocks stand between the last shift edge and the capture edge"

# presetn reaches the APB write decode, since a write completes only while
# apb_pready, which the pin gates, is high, and the launch hold's sample of
# the pin, pin_low_q. Synthesis merges the reset synchronizer's first stage
# with pin_low_q (the same input), so that flop feeds the second stage and
# the launch hold, and the reset scheme, whose first stage may feed nothing
# else, does not describe it. The pin's release is timed by its input delay;
# its fall is asynchronous and may leave these flops on either side of an
# edge. pin_low_q has the whole pclk cycle to settle, as a synchronizer
# stage has. The configuration crossing never launches at the edge after a
# write's access phase or after an edge at which pin_low_q took the pin low,
# so a register that a write reached in part is never sent, and the
# synchronized reset clears them all within three edges.
[[crossing]]
scheme = "other"
from   = ["presetn"]
to     = ["u_apb.apb_prdata", "u_apb.apb_pslverr", "u_apb.clear_colour_q", "u_apb.watermark_q",
          "u_apb.u_cfg_cdc.pending_q", "u_apb.pin_low_q"]
modes  = ["func"]
reason = "a pin fall cuts off a write in its access phase; what the flops take at the edge next to the fall is never launched and the synchronized reset clears it (APB block, launch hold); the first synchronizer stage is merged with pin_low_q"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "outside reset pin, asserted asynchronously and released through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.u_cfg_cdc.req_q", "u_apb.u_cfg_cdc.ack_q", "u_apb.u_cfg_cdc.resend_q",
          "u_apb.u_status_cdc.toggle_q", "u_apb.u_status_cdc.ack_q"]
reason = "request, acknowledge and resend toggles of the configuration and status handshakes"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.u_cfg_cdc.held_q", "u_apb.u_status_cdc.snap_q"]
reason = "configuration and status values held stable while their toggle is synchronized, and captured only on its change"

# ==============================================================================
# Extra bench
# ==============================================================================

# The design's bench holds twelve runs, the most that a bench may have, with
# the watermark run in place of the second random seed. The status age,
# counter wrap and second random runs stand here, on the same patched bench.
# They count for coverage and mutants, but not at a release.
[[extra_bench]]
top       = "msp_tb"
files     = ["build/eco/src/tb/msp_ref_model.sv", "build/eco/src/tb/msp_tb_source.sv", "build/eco/src/tb/msp_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=status_age", "+test=counter_wrap", "+test=random +seed=2"]

# A CLEAR_COLOR write timed against a final pass's copy of the clear colour,
# from both sides of the earliest take that the crossing's launch allows,
# a write that presetn cuts off before any launch may send it, and a write
# after which the bus is left with apb_pwrite high. It drives the ports
# alone, so the base revision's file serves unchanged.
[[extra_bench]]
top       = "msp_cfg_take_tb"
files     = ["tests/cfg_launch/msp_cfg_take_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=cfg_take"]

# The last stamp of a tile taken 0, 1 and 2 edges before the early-flush
# acknowledge, with WATERMARK at its reset value of 0. The base revision's
# model and bench serve unchanged.
[[extra_bench]]
top       = "msp_flush_hold_tb"
files     = ["tb/msp_ref_model.sv", "tests/flush_hold/msp_flush_hold_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=flush_hold"]

# ==============================================================================
# Power
# ==============================================================================

[power]
workload = "test=workload"

# The watermark faults patch eco/rtl.patch, and the bench reads the patched
# copy under build/eco, so each command makes that copy again before the run.
[[fault]]
patch   = "tests/faults/watermark_at_threshold.patch"
command = "make eco-src && signoff run signoff/msp_eco.toml --only bench -j 4 --out build/signoff/msp_eco_fault"
says    = "BENCH FAIL watermark"

[[fault]]
patch   = "tests/faults/watermark_on_last_commit.patch"
command = "make eco-src && signoff run signoff/msp_eco.toml --only bench -j 4 --out build/signoff/msp_eco_fault"
says    = "BENCH FAIL watermark"

# The clock wire check must see a clock net whose wire is no longer the
# base's. The patch adds a script that routes the largest clock leaf of the
# routed ECO block alone and puts the new wire in its place, in under a
# minute where the route stage takes half an hour.
[[fault]]
patch   = "tests/faults/clock_leaf_rerouted.patch"
build   = "openroad -no_init -exit tests/faults/clock_leaf_rerouted.tcl"
command = "CHECK_ODB=build/eco/layout/2_route.odb openroad -no_init -exit scripts/check_clock_wires.tcl"
says    = "base shapes missing"
needs   = ["build/flow/10_final.odb", "build/eco/layout/2_route.odb"]
