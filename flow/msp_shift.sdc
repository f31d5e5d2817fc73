# ------------------------------------------------------------------------------
# msp_shift.sdc: scan shift mode constraints (ps, fF)
# ------------------------------------------------------------------------------

# ==============================================================================
# Clocks
# ==============================================================================

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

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
# clk: ports and chains 0 to 7
# ==============================================================================

set clk_in [get_ports {st_valid st_addr[*] st_cov[*] st_color[*] st_last rs_ready
  ts_flush_ack scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
  scan_in[6] scan_in[7]}]
set clk_out [get_ports {st_ready rs_valid rs_data[*] rs_last rs_early ts_flush_req
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7]}]

set_input_delay  {*}$clk_edge -max 4000 $clk_in
set_input_delay  {*}$clk_edge -min 0    $clk_in
set_output_delay {*}$clk_edge -max 4000 $clk_out
set_output_delay {*}$clk_edge -min 0    $clk_out

# ==============================================================================
# clk and pclk: scan enable
# ==============================================================================

# scan_en is timed rather than held, so that its buffer tree is checked for
# slew and capacitance and bounded from the pin to every SE pin and every
# clock gate's TE pin. The test protocol changes it only while both clocks
# stand between the last shift edge and the capture edge, so it is taken as
# asynchronous to both clocks, with a bound of 1 ns and no hold check.
set_max_delay   1000 -ignore_clock_latency -from [get_ports scan_en]
set_false_path  -hold -from [get_ports scan_en]

# ==============================================================================
# pclk: ports and chain 8
# ==============================================================================

set pclk_in  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[8]}]
set pclk_out [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[8]}]

set_input_delay  {*}$pclk_edge -max 4000 $pclk_in
set_input_delay  {*}$pclk_edge -min 0    $pclk_in
set_output_delay {*}$pclk_edge -max 4000 $pclk_out
set_output_delay {*}$pclk_edge -min 0    $pclk_out

# ==============================================================================
# Resets
# ==============================================================================

# The chains shift with both resets held inactive, as the test protocol in the
# integration notes ("Scan") says. The raw resets then hold the gates on
# st_ready, rs_valid, ts_flush_req and apb_pready open, and no shift path
# starts at a reset pin. The reset paths are timed in func, where rst_n and
# presetn are free.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]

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
