# ------------------------------------------------------------------------------
# report_eco_room.tcl: slack and free room at the ECO's taps
# ------------------------------------------------------------------------------

# Run from the repository root as:
#   MSP_ROOT=$PWD PLATFORM_DIR=$FLOW_HOME/platforms/asap7 FLOW_THREADS=4 ASAP7_USE_VT="LVT SLVT" \
#   openroad -no_init -exit scripts/report_eco_room.tcl
# CHECK_ODB and CHECK_SPEF default to build/flow/10_final.odb and
# build/flow/10_final.spef. This is a report for planning the watermark ECO on
# the finished base design; it passes or fails nothing.

set database build/flow/10_final.odb
if {[info exists ::env(CHECK_ODB)]} {
  set database $::env(CHECK_ODB)
}
set parasitics build/flow/10_final.spef
if {[info exists ::env(CHECK_SPEF)]} {
  set parasitics $::env(CHECK_SPEF)
}
foreach file [list $database $parasitics] {
  if {![file readable $file]} {
    error "report_eco_room: $file not found"
  }
}

source $::env(MSP_ROOT)/flow/corners.tcl
read_db $database
set ::clock_tree_built 1
read_sdc $::env(MSP_ROOT)/flow/msp_func.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $parasitics
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==============================================================================
# Taps
# ==============================================================================

# The registers that the ECO reads or rewires: the request flop, tile
# control's phase (the in-ACCUMULATE decode and the pool-clear come from it),
# the bank free counts that S3 keeps from the allocator's grants and frees,
# the allocator's grant pointers, the configuration crossing and the APB read
# data.
set taps {
  request     u_tile_ctrl.flush_req_q*
  phase       u_tile_ctrl.phase_q*
  free_counts u_stamp_assign.free_count_q*
  bank_ready  u_stamp_assign.bank_ready_q*
  grants      u_stamp_assign.alloc_free_ptr*
  pool_clear  u_tile_ctrl.pass_active*
  cfg_clk     u_apb.u_cfg_cdc.cfg_q*
  cfg_pclk    u_apb.u_cfg_cdc.held_q*
  apb_read    u_apb.apb_prdata*
}

# Free room is the share of the placement sites in a window of 10 um round
# each group that no cell covers.
set window [expr {round(10.0 * $dbu)}]
proc free_share {x1 y1 x2 y2} {
  global block dbu
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set ox1 [expr {max($x1, [$box xMin])}]
    set oy1 [expr {max($y1, [$box yMin])}]
    set ox2 [expr {min($x2, [$box xMax])}]
    set oy2 [expr {min($y2, [$box yMax])}]
    if {$ox2 > $ox1 && $oy2 > $oy1} {
      set row_area [expr {$row_area + double($ox2 - $ox1) * ($oy2 - $oy1)}]
    }
  }
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILL* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set box [$inst getBBox]
    set ox1 [expr {max($x1, [$box xMin])}]
    set oy1 [expr {max($y1, [$box yMin])}]
    set ox2 [expr {min($x2, [$box xMax])}]
    set oy2 [expr {min($y2, [$box yMax])}]
    if {$ox2 > $ox1 && $oy2 > $oy1} {
      set used [expr {$used + double($ox2 - $ox1) * ($oy2 - $oy1)}]
    }
  }
  if {$row_area == 0.0} {
    return [list 0.0 0.0]
  }
  return [list [expr {100.0 * (1.0 - $used / $row_area)}] [expr {$row_area / $dbu / $dbu}]]
}

proc worst {path_delay args} {
  set paths [find_timing_paths -path_delay $path_delay -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    return "--"
  }
  return [format "%+.1f" [expr {1e12 * [[lindex $paths 0] slack]}]]
}

# ==============================================================================
# Report
# ==============================================================================

puts [format "%-12s %5s  %8s %8s %8s %8s  %7s %9s  %s" group regs \
  "D setup" "Q setup" "D hold" "Q hold" "free %" "um2 seen" "box (um)"]
foreach {group pattern} $taps {
  set cells [get_cells -quiet $pattern]
  if {![llength $cells]} {
    error "report_eco_room: no register matches $pattern"
  }
  set x1 1e12
  set y1 1e12
  set x2 -1e12
  set y2 -1e12
  foreach cell $cells {
    set box [[sta::sta_to_db_inst $cell] getBBox]
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
  lassign [free_share [expr {$x1 - $window}] [expr {$y1 - $window}] \
                      [expr {$x2 + $window}] [expr {$y2 + $window}]] free seen
  puts [format "%-12s %5d  %8s %8s %8s %8s  %7.1f %9.1f  %.1f %.1f %.1f %.1f" \
    $group [llength $cells] \
    [worst max -to $cells] [worst max -from $cells] \
    [worst min -to $cells] [worst min -from $cells] \
    $free $seen \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
    [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]]
}
