# ------------------------------------------------------------------------------
# finish.tcl: fill, final checks and hand-off views
# ------------------------------------------------------------------------------

# FINISH_STEP is "final" (fill, checks, database, DEF, netlist, SPEF, LEF) or
# "view", which writes the Liberty view of VIEW_CORNER in a session that holds
# that corner alone. The abstract and Liberty views go to views/, away from the
# DEF, whose reader would take any LEF in its folder.
source $::env(MSP_ROOT)/flow/corners.tcl
set step  $::env(FINISH_STEP)
set build $::env(FLOW_BUILD)
file mkdir $build/views

# The final stage starts from the repair stage's database (eco_route.tcl),
# which is written before any extraction, since extract_parasitics drops the
# router's patch shapes: finished from 9_1_eco.odb, which route.tcl writes
# after its extraction, run r05 had thousands of corner-spacing and
# via-enclosure errors.
if {$step eq "final"} {
  read_db $build/9_2_eco.odb
} else {
  read_db $build/10_final.odb
}
set ::clock_tree_built 1
if {$step eq "final"} {
  read_sdc $::env(MSP_ROOT)/flow/msp_func.sdc
} else {
  # The view is written from a copy of the constraints without their
  # set_driving_cell line. write_timing_model counts an input's driving cell
  # into every arc that starts at it, the clock port's too, and set_drive 0
  # does not take it out: on run r17's block the fast view written with the
  # driving cell had clock-to-output arcs 2.5 ps slower and input hold
  # constraints 4.2 ps larger than one written without it, and a slower
  # clock-to-output hides hold misses at the top.
  set channel [open $::env(MSP_ROOT)/flow/msp_func.sdc]
  set text [read $channel]
  close $channel
  set removed [regsub -all -line {^set_driving_cell .*$} $text {} view_text]
  if {$removed != 1} {
    error "finish: expected one set_driving_cell line in msp_func.sdc, found $removed"
  }
  set view_sdc $build/views/msp_view_$::env(VIEW_CORNER).sdc
  set channel [open $view_sdc w]
  puts -nonewline $channel $view_text
  close $channel
  read_sdc $view_sdc
  file delete $view_sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $build/reports

if {$step eq "view"} {
  # ============================================================================
  # Liberty view of one corner
  # ============================================================================

  # The view counts from the clock pin, with ideal input drive (the
  # constraints were read without their driving cell above).
  read_spef -corner $::env(VIEW_CORNER) $build/10_final.spef
  set_drive 0 [all_inputs]
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name msp_$::env(VIEW_CORNER) \
    $build/views/msp_$::env(VIEW_CORNER).lib
  exit
}

# ==============================================================================
# Fill
# ==============================================================================

# Filler cells carry only the supply rails, so they follow detailed routing.
# Decap cells are left out, since their metal could break spacing to wires.
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose

# ==============================================================================
# Final checks
# ==============================================================================

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "finish: $unconnected supply pins unconnected"
}
check_power_grid -net VDD
check_power_grid -net VSS
check_antennas -report_file $reports/10_antennas.rpt

set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted} {
  error "finish: $unrouted signal nets have no wire"
}

# ==============================================================================
# Database, DEF and netlist
# ==============================================================================

# Both are written before extraction, which drops the router's patches.
write_db  $build/10_final.odb
write_def $build/10_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build/10_final.v

# ==============================================================================
# Parasitics and timing
# ==============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/10_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/10_final.spef
}
report_parasitic_annotation

# The clock spread is in the tree report (reports/10_clock_tree_*.rpt), since
# report_clock_skew stopped on an assertion on the repaired tree in run r15.
sta::with_output_to_variable text {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area
}
set channel [open $reports/10_final.rpt w]
puts $channel $text
close $channel
puts $text

# ==============================================================================
# Abstract
# ==============================================================================

source $::env(MSP_ROOT)/flow/abstract.tcl
