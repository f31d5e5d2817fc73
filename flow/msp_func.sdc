# ------------------------------------------------------------------------------
# msp_func.sdc: functional mode constraints (ps, fF)
# ------------------------------------------------------------------------------

# ==============================================================================
# Clocks
# ==============================================================================

create_clock -name clk  -period 1111 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan shift is off in this mode. The clock gates' test enables follow scan_en,
# so holding it low also leaves the gates to their functional enables.
set_case_analysis 0 [get_ports scan_en]

# ==============================================================================
# Port environment
# ==============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers once the tree
# is built, and from the ideal clock before it.
source /opt/signoff/sdc.tcl
set clk_edge  [at_mean_arrival clk]
set pclk_edge [at_mean_arrival pclk]

# ==============================================================================
# clk: stamp input
# ==============================================================================

set stamp_in  [get_ports {st_valid st_addr[*] st_cov[*] st_color[*] st_last}]
set stamp_out [get_ports st_ready]

set_input_delay  {*}$clk_edge -max 445 $stamp_in
set_input_delay  {*}$clk_edge -min 0   $stamp_in
set_output_delay {*}$clk_edge -max 445 $stamp_out
set_output_delay {*}$clk_edge -min 0   $stamp_out

# ==============================================================================
# clk: resolve stream
# ==============================================================================

set resolve_in  [get_ports rs_ready]
set resolve_out [get_ports {rs_valid rs_data[*] rs_last rs_early}]

set_input_delay  {*}$clk_edge -max 500 $resolve_in
set_input_delay  {*}$clk_edge -min 0   $resolve_in
set_output_delay {*}$clk_edge -max 500 $resolve_out
set_output_delay {*}$clk_edge -min 0   $resolve_out

# ==============================================================================
# clk: tile scheduler
# ==============================================================================

set_input_delay  {*}$clk_edge -max 610 [get_ports ts_flush_ack]
set_input_delay  {*}$clk_edge -min 0   [get_ports ts_flush_ack]
set_output_delay {*}$clk_edge -max 610 [get_ports ts_flush_req]
set_output_delay {*}$clk_edge -min 0   [get_ports ts_flush_req]

# ==============================================================================
# pclk: APB
# ==============================================================================

set apb_in  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

set_input_delay  {*}$pclk_edge -max 2500 $apb_in
set_input_delay  {*}$pclk_edge -min 0    $apb_in
set_output_delay {*}$pclk_edge -max 2500 $apb_out
set_output_delay {*}$pclk_edge -min 0    $apb_out

# ==============================================================================
# clk and pclk: scan ports
# ==============================================================================

# The chains do not shift in this mode, so scan_in and scan_out carry nothing,
# but once stitched each is a port buffer and a flop of its chain's clock. They
# are timed as an ordinary port with a budget of 500 ps against its chain's
# clock, so that no endpoint is left unconstrained.
set scan_clk_in   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_clk_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set scan_pclk_in  [get_ports {scan_in[8]}]
set scan_pclk_out [get_ports {scan_out[8]}]

set_input_delay  {*}$clk_edge  -max 500  $scan_clk_in
set_input_delay  {*}$clk_edge  -min 0    $scan_clk_in
set_output_delay {*}$clk_edge  -max 500  $scan_clk_out
set_output_delay {*}$clk_edge  -min 0    $scan_clk_out
set_input_delay  {*}$pclk_edge -max 500  $scan_pclk_in
set_input_delay  {*}$pclk_edge -min 0    $scan_pclk_in
set_output_delay {*}$pclk_edge -max 500  $scan_pclk_out
set_output_delay {*}$pclk_edge -min 0    $scan_pclk_out

# ==============================================================================
# Resets
# ==============================================================================

# Each reset is asserted at any time but released on an edge of its own clock,
# as a system reset controller does, so both are timed as inputs of their
# clock's domain. The release then reaches the first stage of its synchronizer
# and the gates that drop the handshake outputs within one cycle.

# rst_n: 200 ps after the clk edge. The gates on ts_flush_req, rs_valid and
# st_ready are then left 266, 376 and 431 ps against their output budgets
# (1111 - 200 - budget - 35 ps of uncertainty).
set_input_delay  {*}$clk_edge -max 200 [get_ports rst_n]
set_input_delay  {*}$clk_edge -min 0   [get_ports rst_n]

# presetn: 1.5 ns after the pclk edge, which leaves 0.965 ns for the gate on
# apb_pready against its 2.5 ns output budget. The pin also reaches the APB
# write decode, since a write completes only while apb_pready is high: through
# it into CLEAR_COLOR (and CTRL in the ECO revision), the crossing's pending
# flag and the read data and error registers, and into one flop that samples
# it for the crossing's launch hold. These paths keep the same input delay and
# no exception: a release on an edge, as above, reaches every one of those
# flops within the cycle, with 3.5 ns left of the 5 ns period. A fall between
# edges is asynchronous by nature; the APB block keeps the crossing whole
# whatever each of those flops sees at the edge next to the fall (its launch
# hold, APB block), so no timing figure stands for it.
set_input_delay  {*}$pclk_edge -max 1500 [get_ports presetn]
set_input_delay  {*}$pclk_edge -min 0    [get_ports presetn]

# ==============================================================================
# Clock-domain crossings
# ==============================================================================

# Each crossing is a toggle into a two-flop synchronizer, or a value held
# stable in its own domain and captured only once that toggle has been
# synchronized. Every path into a first stage or a capture register gets a
# bound of 1 ns and no hold check, because the clocks have no phase relation.

# Configuration request and its held value, pclk to clk
set cfg_into_clk [get_cells {u_apb.u_cfg_cdc.u_req_sync.stage1_q* u_apb.u_cfg_cdc.cfg_q*}]
set_max_delay   1000 -ignore_clock_latency -from [get_clocks pclk] -to $cfg_into_clk
set_false_path  -hold -from [get_clocks pclk] -to $cfg_into_clk

# Configuration acknowledge and resend request, clk to pclk
set cfg_into_pclk [get_cells {u_apb.u_cfg_cdc.u_ack_sync.stage1_q* u_apb.u_cfg_cdc.u_resend_sync.stage1_q*}]
set_max_delay   1000 -ignore_clock_latency -from [get_clocks clk] -to $cfg_into_pclk
set_false_path  -hold -from [get_clocks clk] -to $cfg_into_pclk

# Status toggle and its snapshot, clk to pclk
set status_into_pclk [get_cells {u_apb.u_status_cdc.u_toggle_sync.stage1_q* u_apb.u_status_cdc.snapshot*}]
set_max_delay   1000 -ignore_clock_latency -from [get_clocks clk] -to $status_into_pclk
set_false_path  -hold -from [get_clocks clk] -to $status_into_pclk

# Status acknowledge, pclk to clk
set status_into_clk [get_cells {u_apb.u_status_cdc.u_ack_sync.stage1_q*}]
set_max_delay   1000 -ignore_clock_latency -from [get_clocks pclk] -to $status_into_clk
set_false_path  -hold -from [get_clocks pclk] -to $status_into_clk

# ==============================================================================
# Derates
# ==============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakeregfile views are typical only, so their delays carry twice the
# derate of the kit's cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
