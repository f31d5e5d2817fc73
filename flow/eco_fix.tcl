# ------------------------------------------------------------------------------
# eco_fix.tcl: timing repair on the routed block
# ------------------------------------------------------------------------------

# Sourced by route.tcl right after detailed routing. The router then reroutes
# only the nets that the repair changed, whereas a new session that reads the
# routed database routes every net again over the old wires.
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
# Repair
# ==============================================================================

# Only the cells that the repair adds or resizes move, and the router takes
# up only the nets that changed.
set slew_misses [sta::max_slew_violation_count]
puts [format "eco_fix: setup %.1f ps, hold %.1f ps, %d slew misses" [expr {1e12 * $setup}] [expr {1e12 * $hold}] $slew_misses]
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end \
  > $reports/9_route_hold_endpoints.rpt

# The repair and reroute run only with ECO_REROUTE=1. In run r05 a repair of
# eight cells (seven hold buffers) was followed by a detailed route that
# worked over the whole block again and had not ended after 28 minutes, so by
# default the routed database goes on as it is and its misses stand.
set reroute [expr {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE) eq "1"}]
if {!$reroute && ($setup < 0 || $hold < 0 || $slew_misses > 0)} {
  puts "eco_fix: repair and reroute are off (ECO_REROUTE is not 1); the misses above stand"
}
if {$reroute && ($setup < 0 || $hold < 0 || $slew_misses > 0)} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }

  global_route -start_incremental
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 5 -cap_margin 5
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin 5 -repair_tns 100
  repair_timing -hold -hold_margin 5
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  puts "eco_fix: [llength $changed] cells added or resized"
  global_connect
  global_route -end_incremental -congestion_report_file $reports/9_1_congestion.rpt
  detailed_route \
    -output_drc $reports/9_1_route_drc.rpt -droute_end_iter 64 -verbose 1

  lassign [extracted_slack] setup hold
  report_stage $reports/9_1_eco.rpt
}

write_db $::env(FLOW_BUILD)/9_1_eco.odb
