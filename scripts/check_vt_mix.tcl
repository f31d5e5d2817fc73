# ------------------------------------------------------------------------------
# check_vt_mix.tcl: threshold-voltage mix of the placed cells
# ------------------------------------------------------------------------------

# Run as: CHECK_ODB=<placed.odb> openroad -no_init -exit scripts/check_vt_mix.tcl
#     or: openroad -no_init -exit -db <placed.odb> scripts/check_vt_mix.tcl
# CHECK_ODB defaults to build/flow/5_2_place.odb. CHECK_SLVT_MAX_PCT sets
# another limit, for a trial only.
#
# It was seen to fail on build/flow/5_2_place.odb with CHECK_SLVT_MAX_PCT=1:
# the slvt_share line read FAIL and the run exited with 1.

# The specification's Vt mix: SLVT at most 32% of cells, LVT unrestricted
set slvt_max_pct 32.0
if {[info exists ::env(CHECK_SLVT_MAX_PCT)]} {
  set slvt_max_pct $::env(CHECK_SLVT_MAX_PCT)
}

proc give_up {text} {
  puts "FAIL  vt_mix  $text"
  exit 1
}

# ==============================================================================
# Database
# ==============================================================================

# A database given with -db is used as it stands.
if {[ord::get_db_block] eq "NULL"} {
  set database build/flow/5_2_place.odb
  if {[info exists ::env(CHECK_ODB)]} {
    set database $::env(CHECK_ODB)
  }
  if {![file exists $database]} {
    give_up "$database not found"
  }
  if {[catch {read_db $database} message]} {
    give_up "cannot read $database: $message"
  }
} else {
  set database "the database given with -db"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "no block in $database"
}

# ==============================================================================
# Count by flavour
# ==============================================================================

# Taps, fill and decaps carry no logic, and macros have no Vt flavour.
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
set physical_names {TAPCELL* FILLER* DECAP*}

array set count {LVT 0 RVT 0 SLVT 0}
set unplaced 0
set set_aside 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock] || [$master getType] in $physical_types} {
    incr set_aside
    continue
  }
  set physical 0
  foreach pattern $physical_names {
    if {[string match $pattern $name]} {
      set physical 1
    }
  }
  if {$physical} {
    incr set_aside
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  switch -glob -- $name {
    *_SL    { incr count(SLVT) }
    *_L     { incr count(LVT) }
    *_R     { incr count(RVT) }
    default { lappend unknown $name }
  }
}

# ==============================================================================
# Result
# ==============================================================================

set total [expr {$count(LVT) + $count(RVT) + $count(SLVT)}]
puts [format "cells   LVT %d  RVT %d  SLVT %d  total %d" $count(LVT) $count(RVT) $count(SLVT) $total]
puts [format "skipped %d macros, taps, fill and decaps, %d unplaced cells" $set_aside $unplaced]

if {[llength $unknown] > 0} {
  give_up "[llength $unknown] placed cells of no known flavour, such as [lindex [lsort -unique $unknown] 0]"
}
if {$total == 0} {
  give_up "no placed standard cell in $database"
}

set slvt_pct [expr {100.0 * $count(SLVT) / $total}]
set text [format "%.2f%% of placed cells are SLVT, at most %.2f%%" $slvt_pct $slvt_max_pct]
if {$slvt_pct > $slvt_max_pct} {
  puts "FAIL  vt_mix  $text"
  exit 1
}
puts "PASS  vt_mix  $text"
