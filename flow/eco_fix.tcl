# ------------------------------------------------------------------------------
# eco_fix.tcl: extraction and misses of the routed block
# ------------------------------------------------------------------------------

# Sourced by route.tcl right after detailed routing. It extracts the routed
# block and reports its misses, which the repair stage (eco_route.tcl) takes
# up from 9_1_eco.spef.
if {![info exists ::routed_in_session]} {
  error "eco_fix: source this from route.tcl after detailed_route"
}

# The platform's choices for congestion and scan
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

set block   [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Extraction fills the database alone. The timer takes its SPEF, read once
# for each corner, since one read leaves fast-corner hold a few ps off.
proc extracted_slack {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef $::env(FLOW_BUILD)/9_1_eco.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  report_parasitic_annotation
  return [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]]
}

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

# ==============================================================================
# Extracted timing
# ==============================================================================

lassign [extracted_slack] setup hold
report_stage $reports/9_route.rpt

# ==============================================================================
# Misses left for the repair stage
# ==============================================================================

set slew_misses [sta::max_slew_violation_count]
puts [format "eco_fix: setup %.1f ps, hold %.1f ps, %d slew misses" [expr {1e12 * $setup}] [expr {1e12 * $hold}] $slew_misses]
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end \
  > $reports/9_route_hold_endpoints.rpt

write_db $::env(FLOW_BUILD)/9_1_eco.odb
