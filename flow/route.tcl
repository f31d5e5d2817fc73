# ------------------------------------------------------------------------------
# route.tcl: global route with repair, then detailed route
# ------------------------------------------------------------------------------

# ROUTE_STEP is "global" (7_1_leaf.odb to 8_grt.odb) or "detailed" (8_grt.odb to
# 9_route.odb and, after the repair of eco_fix.tcl, 9_1_eco.odb), so that the
# global route is judged before detailed routing.
source $::env(MSP_ROOT)/flow/corners.tcl
set step $::env(ROUTE_STEP)
set input [dict get {global 7_1_leaf detailed 8_grt} $step]
read_db $::env(FLOW_BUILD)/$input.odb

set ::clock_tree_built 1
read_sdc $::env(MSP_ROOT)/flow/msp_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's choices for congestion and scan
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

set block   [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports

# Signals use M2 to M7 and clocks M4 to M7. The M7 bands are routing
# blockages from the floorplan, which the router keeps out of.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

proc report_stage {file} {
  sta::with_output_to_variable text {
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_design_area
  }
  set channel [open $file w]
  puts $channel $text
  close $channel
  puts $text
}

if {$step eq "global"} {
  # ============================================================================
  # Global route
  # ============================================================================

  pin_access
  global_route -congestion_report_file $reports/8_congestion.rpt -verbose
  estimate_parasitics -global_routing
  report_stage $reports/8_pre_repair.rpt

  # Timing repair on routed estimates, with the moved cells rerouted
  global_route -start_incremental
  unset_case_analysis [get_ports scan_en]
  # The slew margin is 35%: in run r07 one net (64 loads, 20 um from its
  # BUFx8) was estimated here at 241 ps and extracted at 365 ps after
  # routing (limit 320 ps), a ratio of 1.51, and the post-route repair that
  # it then needed stopped the router twice. 35% keeps an estimate at that
  # ratio under the limit. On r07's repaired global-route database, 65 nets
  # lie over 208 ps (the 35% mark) and none over 256 ps (the 20% mark).
  repair_design -slew_margin 35 -cap_margin 20
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin 5 -repair_tns 100
  # Hold is repaired here alone, with the kit's HB delay cells allowed,
  # which give more delay for their area than BUFx2. The block must close
  # with 6 ps at FF (a top reads 4 to 6 ps less), plus 1.5 ps for the ECO's
  # route (run r13), plus the fall from this stage's estimate to sign-off.
  # Measured per endpoint on release 1.0 (r14), that fall was at most 2.9
  # ps at scan inputs and 4.4 ps at data inputs for 99% of the endpoints
  # near the margin, and up to 10.2 ps at the macros' inputs, whose clock
  # moves most once routed. Registers therefore get 12 ps, and the macros
  # 18 ps through 6 ps more hold uncertainty at their clock pins during the
  # repair. On this tree (run r15), 12 ps everywhere left 1,535 register and
  # 488 macro endpoints to repair, against 5,926 endpoints at 18 ps, where
  # half of the scan inputs, at a median of 17.6 ps, fall under the margin.
  # A miss under 6 ps after routing is repaired by the repair stage.
  unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
  set macro_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeregfile*" *] \
    -filter "name == rclk || name == wclk"]
  if {[llength $macro_clock_pins] != 26} {
    error "route: found [llength $macro_clock_pins] macro clock pins, not 26"
  }
  set_clock_uncertainty -hold 14 $macro_clock_pins
  # Input ports get 13 ps more, as a second minimum input delay of -13 ps on
  # each. The sign-off command times each corner in a session of its own, and
  # there its port budgets at FF count from another register than they do in
  # this two-corner session (at_mean_arrival picks the register nearest the
  # mean at every corner loaded): on r22's routed block the sign-off
  # reference sat 13.0 ps earlier at FF (142.7 against 155.7 ps), so that
  # st_color[240] to u_stamp_input.color_q[240] read +12.1 ps in the flow's
  # extraction and -0.8 ps at sign-off. On that block 102 input paths lie
  # under 26 ps at FF in the flow's extraction. This stage's own reports
  # below include the 13 ps; the later stages read the SDC alone.
  set port_hold_extra 13
  set clk_in_ports [get_ports {st_valid st_addr[*] st_cov[*] st_color[*] st_last rs_ready ts_flush_ack
    rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
  set pclk_in_ports [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] presetn scan_in[8]}]
  set_input_delay {*}[at_mean_arrival clk] -min -add_delay -$port_hold_extra $clk_in_ports
  set_input_delay {*}[at_mean_arrival pclk] -min -add_delay -$port_hold_extra $pclk_in_ports
  set before [llength [$block getInsts]]
  repair_timing -hold -hold_margin 12
  puts "route: [expr {[llength [$block getInsts]] - $before}] hold buffers"
  unset_clock_uncertainty -hold $macro_clock_pins
  global_connect
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $reports/8_congestion_repair.rpt

  estimate_parasitics -global_routing
  report_stage $reports/8_grt.rpt
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $reports/8_setup_paths.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/8_hold_paths.rpt
  write_db $::env(FLOW_BUILD)/8_grt.odb
} else {
  # ============================================================================
  # Detailed route
  # ============================================================================

  if {![grt::have_routes]} {
    error "route: 8_grt.odb holds no global route"
  }
  detailed_route \
    -output_drc $reports/9_route_drc.rpt -output_maze $reports/9_maze.log \
    -droute_end_iter 64 -verbose 1
  check_antennas -report_file $reports/9_antennas.rpt
  write_db $::env(FLOW_BUILD)/9_route.odb

  # Timing repair on extracted parasitics, routed in this session
  set ::routed_in_session 1
  source $::env(MSP_ROOT)/flow/eco_fix.tcl
  check_antennas -report_file $reports/9_1_antennas.rpt
}
