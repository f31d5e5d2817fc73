# ------------------------------------------------------------------------------
# place.tcl: electrical repair, legal placement and placed timing
# ------------------------------------------------------------------------------

source $::env(MSP_ROOT)/flow/kit.tcl
source $::env(MSP_ROOT)/flow/checks.tcl
read_db $::env(FLOW_BUILD)/5_1_global_place.odb
read_sdc $::env(MSP_ROOT)/flow/msp_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
set reports $::env(FLOW_BUILD)/reports

# ==============================================================================
# Tie cells
# ==============================================================================

repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

# ==============================================================================
# Spare cells
# ==============================================================================

# After the tie repair, so that each cluster keeps its own tie cells, and
# ahead of the scan_en tree, which then reaches the spare flops' SE pins.
source $::env(MSP_ROOT)/flow/spares.tcl

# ==============================================================================
# Scan enable tree
# ==============================================================================

# scan_en reaches every SE pin and every clock gate's TE pin, some 7,700 in
# all. Left to repair_design it was buffered as one chain of 30 buffers
# (1.3 ns at SS), so it is built here as a tree by recursive bisection of the
# sinks' locations: leaf buffers of at most 32 sinks, branch buffers of at
# most 16 leaves and trunk buffers of at most 4 branches, each buffer at the
# centre of its group. The port buffer added before the clock tree drives the
# trunk.
proc bisect {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [bisect [lrange $sorted $half end] $limit]]
}

proc sink_items {net} {
  set items {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend items [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] \
                               [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $items
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set scan_net [$block findNet scan_en]
set levels {
  {32 BUFx4_ASAP7_75t_L  leaf}
  {16 BUFx6f_ASAP7_75t_L branch}
  {4  BUFx8_ASAP7_75t_L  trunk}
}
foreach level $levels {
  lassign $level limit cell name
  set items [sink_items $scan_net]
  if {[llength $items] <= $limit} break
  set index 0
  foreach group [bisect $items $limit] {
    set x 0
    set y 0
    foreach item $group {
      set x [expr {$x + [lindex $item 1]}]
      set y [expr {$y + [lindex $item 2]}]
    }
    set count [llength $group]
    set location [list [expr {double($x) / $count / $dbu}] [expr {double($y) / $count / $dbu}]]
    set pins [lmap item $group {
      set iterm [lindex $item 0]
      get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }]
    insert_buffer -net scan_en -load_pins $pins -buffer_cell $cell -location $location \
      -buffer_name scan_en_${name}_$index -net_name scan_en_$name
    incr index
  }
  puts "place: scan_en $name level, $index buffers of $cell"
}
puts "place: scan_en port drives [llength [sink_items $scan_net]] buffers"

# ==============================================================================
# Electrical repair
# ==============================================================================

estimate_parasitics -placement

# Slew and capacitance keep a 10% margin, which the derates and the later
# parasitics of routed wires eat into. The resizer leaves a net under case
# analysis alone, so scan_en is freed for the repair to check its tree.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]

# ==============================================================================
# Legal placement
# ==============================================================================

global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies place
write_db $::env(FLOW_BUILD)/5_2_place.odb

# ==============================================================================
# Placed timing
# ==============================================================================

estimate_parasitics -placement
check_constraints place $reports/5_2_check_setup.rpt

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/5_2_setup_paths.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -format end > $reports/5_2_setup_endpoints.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -format end > $reports/5_2_hold_endpoints.rpt
report_wns > $reports/5_2_summary.rpt
report_tns >> $reports/5_2_summary.rpt
report_worst_slack -max >> $reports/5_2_summary.rpt
report_worst_slack -min >> $reports/5_2_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/5_2_summary.rpt
report_design_area >> $reports/5_2_summary.rpt
