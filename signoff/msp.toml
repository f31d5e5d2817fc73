# ------------------------------------------------------------------------------
# msp.toml: sign-off configuration of the base revision
# ------------------------------------------------------------------------------

include = "signoff/msp.limits.toml"
design  = "design.json"
patience = 3

# ==============================================================================
# Views
# ==============================================================================

[files]
synth = "build/flow/orfs/results/asap7/msp/base/1_2_yosys.v"
odb   = "build/flow/10_final.odb"
gds   = "build/flow/6_final.gds"

# ==============================================================================
# Committed hand-off views
# ==============================================================================

# The views that chip integration takes are committed; each must equal the one
# that this build writes.
[[rebuilt]]
committed = "views/msp/msp.lef"
built     = "build/flow/views/msp.lef"

[[rebuilt]]
committed = "views/msp/msp_slow.lib"
built     = "build/flow/views/msp_slow.lib"

[[rebuilt]]
committed = "views/msp/msp_typ.lib"
built     = "build/flow/views/msp_typ.lib"

[[rebuilt]]
committed = "views/msp/msp_fast.lib"
built     = "build/flow/views/msp_fast.lib"

[[rebuilt]]
committed = "views/msp/msp_pin_order.csv"
built     = "build/flow/views/msp_pin_order.csv"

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
to     = ["u_apb.apb_prdata", "u_apb.apb_pslverr", "u_apb.clear_colour_q",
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

# The design's bench already holds the twelve runs that a bench may have, so
# the status age and counter wrap runs stand here, on the same bench. They
# count for coverage and mutants, but not at a release.
[[extra_bench]]
top       = "msp_tb"
files     = ["tb/msp_ref_model.sv", "tb/msp_tb_source.sv", "tb/msp_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=status_age", "+test=counter_wrap"]

# A CLEAR_COLOR write timed against a final pass's copy of the clear colour,
# from both sides of the earliest take that the crossing's launch allows, a
# write that presetn cuts off before any launch may send it, and a write
# after which the bus is left with apb_pwrite high.
[[extra_bench]]
top       = "msp_cfg_take_tb"
files     = ["tests/cfg_launch/msp_cfg_take_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=cfg_take"]

# The last stamp of a tile taken 0, 1 and 2 edges before the early-flush
# acknowledge, each with the final pass's first beat timed to the edge.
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

# ==============================================================================
# The project's own checks, each seen to fail on a planted bug
# ==============================================================================

[[fault]]
patch   = "tests/faults/alloc_search_from_zero.patch"
command = "bash tests/alloc_match/run.sh"
says    = "BENCH FAIL alloc_match"

[[fault]]
patch   = "tests/faults/skid_flags_no_reset.patch"
command = "scripts/four_state_sim.sh"
says    = "UNKNOWN"

# The configuration take with apb_pwrite left high on the idle bus, and the
# final pass timed behind a stamp that reaches S1 at the acknowledge edge.
# The bench check runs only the design's bench, so each extra bench is run
# alone here.
[[fault]]
patch   = "tests/faults/write_phase_on_pwrite.patch"
command = "bash tests/bench.sh msp_cfg_take_tb +test=cfg_take tests/cfg_launch/msp_cfg_take_tb.sv"
says    = "BENCH FAIL cfg_take"

[[fault]]
patch   = "tests/faults/run_in_flush.patch"
command = "bash tests/bench.sh msp_flush_hold_tb +test=flush_hold tb/msp_ref_model.sv tests/flush_hold/msp_flush_hold_tb.sv"
says    = "BENCH FAIL flush_hold"

# The floorplan check holds the placed pins to the pin order. The command runs
# the check itself, since make would rebuild the floorplan from the patched
# order and the pins would follow it.
[[fault]]
patch   = "tests/faults/pin_order_swapped_pair.patch"
command = "MSP_ROOT=$PWD CHECK_ODB=build/flow/5_2_place.odb FLOORPLAN_ODB=build/flow/2_floorplan.odb openroad -no_init -exit scripts/check_floorplan.tcl"
says    = "FAIL  pin_order"
needs   = ["build/flow/5_2_place.odb", "build/flow/2_floorplan.odb"]
