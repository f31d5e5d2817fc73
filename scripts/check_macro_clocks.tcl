# ------------------------------------------------------------------------------
# check_macro_clocks.tcl: macro clock arrivals against the register mean
# ------------------------------------------------------------------------------

# Run from the repository root as:
#   MSP_ROOT=$PWD PLATFORM_DIR=$FLOW_HOME/platforms/asap7 FLOW_THREADS=4 ASAP7_USE_VT="LVT SLVT" \
#   openroad -no_init -exit scripts/check_macro_clocks.tcl
# CHECK_ODB and CHECK_SPEF default to build/flow/10_final.odb and
# build/flow/10_final.spef. CHECK_MACRO_EARLY_PS and CHECK_MACRO_LATE_PS set
# another window, for a trial only.
#
# It was seen to fail on the routed database of run r04 and its SPEF, with
# CHECK_ODB=/var/cache/old_r04_final.odb CHECK_SPEF=/var/cache/old_r04_final.spef
# and the window as above. The run exited with 1:
#   FAIL  u_base2.u_ram       rclk slow    -0.8  rclk fast    +0.5  ...  (late at fast)
#   FAIL  u_pool0.u_hi.u_ram  rclk slow   +33.3  rclk fast   +14.5  ...  (late at fast, late at slow)
#   FAIL  u_pool1.u_lo.u_ram  rclk slow   +11.0  rclk fast    -1.1  ...  (late at slow)
#   4 passed, 9 failed
# The same run with CHECK_MACRO_LATE_PS=40 passed all 13 macros and exited
# with 0. A SPEF path that does not exist gave one FAIL line and exit 1.

# The specification's window: every macro clock pin at the registers' mean
# clock arrival or up to 30 ps before it, at each corner
set early_ps 30.0
set late_ps  0.0
if {[info exists ::env(CHECK_MACRO_EARLY_PS)]} {
  set early_ps $::env(CHECK_MACRO_EARLY_PS)
}
if {[info exists ::env(CHECK_MACRO_LATE_PS)]} {
  set late_ps $::env(CHECK_MACRO_LATE_PS)
}

set macro_count 13
set corners     {slow fast}
set clock_pins  {rclk wclk}

proc give_up {text} {
  puts "FAIL  macro_clocks  $text"
  puts "0 passed, 1 failed"
  exit 1
}

# ==============================================================================
# Database, constraints and parasitics
# ==============================================================================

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
    give_up "$file not found"
  }
}

if {[catch {source $::env(MSP_ROOT)/flow/corners.tcl} message]} {
  give_up "cannot load the corners: $message"
}
if {[catch {read_db $database} message]} {
  give_up "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "no block in $database"
}

set ::clock_tree_built 1
if {[catch {read_sdc $::env(MSP_ROOT)/flow/msp_func.sdc} message]} {
  give_up "cannot read the functional constraints: $message"
}
foreach corner $corners {
  if {[catch {read_spef -corner $corner $parasitics} message]} {
    give_up "cannot read $parasitics at the $corner corner: $message"
  }
}

# A macro clock net without parasitics would be timed with no wire at all.
sta::with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set unannotated {}
set found_lines 0
foreach line [split $annotation "\n"] {
  set line [string trim $line]
  if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
    incr found_lines
  } elseif {$line ne ""} {
    lappend unannotated $line
  }
}
if {$found_lines != 2} {
  give_up "cannot read the parasitic annotation report"
}

# ==============================================================================
# Register mean
# ==============================================================================

if {[catch {::clock_arrival::measure clk} measured]} {
  give_up "cannot measure clk: $measured"
}
lassign $measured clock registers means
set mean_ps {}
foreach corner $corners {
  if {![dict exists $means $corner]} {
    give_up "clk has no propagated register arrival at the $corner corner"
  }
  dict set mean_ps $corner [expr {1e12 * [dict get $means $corner]}]
}

# ==============================================================================
# Macro clock pins
# ==============================================================================

set macros {}
foreach inst [$block getInsts] {
  if {[string match fakeregfile_* [[$inst getMaster] getName]]} {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]

set passed 0
set failed 0
set lowest  [dict create slow "" fast ""]
set highest [dict create slow "" fast ""]

# Offsets are the pin's rising arrival less the register mean.
foreach name $macros {
  set problems {}
  set figures  {}
  foreach pin $clock_pins {
    set arrival {}
    if {[catch {
      set iterm [[$block findInst $name] findITerm $pin]
      set driver ""
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set driver [sta::get_full_name [get_pins [[$other getInst] getName]/[[$other getMTerm] getName]]]
        }
      }
      if {$driver eq ""} {
        error "no driver"
      }
      if {$driver in $unannotated} {
        error "$driver has no parasitics"
      }
      sta::worst_slack_cmd max
      set vertex [lindex [[get_pins $name/$pin] vertices] 0]
      set arrival [::clock_arrival::at_vertex $vertex rise 1]
    } message]} {
      lappend problems "$pin cannot be timed, $message"
    }
    foreach corner $corners {
      if {![dict exists $arrival clk $corner]} {
        lappend problems "$pin has no clk arrival at $corner"
        lappend figures [format "%s %-4s %7s" $pin $corner -]
        continue
      }
      set offset [expr {1e12 * [dict get $arrival clk $corner] - [dict get $mean_ps $corner]}]
      lappend figures [format "%s %-4s %+7.1f" $pin $corner $offset]
      if {[dict get $lowest $corner] eq "" || $offset < [dict get $lowest $corner]} {
        dict set lowest $corner $offset
      }
      if {[dict get $highest $corner] eq "" || $offset > [dict get $highest $corner]} {
        dict set highest $corner $offset
      }
      if {$offset < -$early_ps} {
        lappend problems "early at $corner"
      } elseif {$offset > $late_ps} {
        lappend problems "late at $corner"
      }
    }
  }
  set verdict [expr {[llength $problems] ? "FAIL" : "PASS"}]
  set line [format "%-4s  %-18s  %s ps" $verdict $name [join $figures "  "]]
  if {[llength $problems]} {
    append line "  ([join [lsort -unique $problems] {, }])"
    incr failed
  } else {
    incr passed
  }
  puts $line
}

# A missing macro counts as one failure each.
if {[llength $macros] != $macro_count} {
  puts "FAIL  macro_clocks  found [llength $macros] fakeregfile macros, not $macro_count"
  incr failed [expr {max(1, $macro_count - [llength $macros])}]
}

# ==============================================================================
# Summary
# ==============================================================================

puts ""
puts [format "%-6s %10s %10s %12s %12s %16s" corner registers mean_ps earliest_ps latest_ps window_ps]
foreach corner $corners {
  set low  [dict get $lowest $corner]
  set high [dict get $highest $corner]
  if {$low ne ""} {
    set low  [format %+.1f $low]
    set high [format %+.1f $high]
  } else {
    set low  -
    set high -
  }
  puts [format "%-6s %10d %10.1f %12s %12s %16s" $corner [dict size $registers] \
    [dict get $mean_ps $corner] $low $high [format "%+.1f to %+.1f" [expr {-$early_ps}] $late_ps]]
}
puts "offsets are the rising arrival at each pin less the register mean, in $database"
puts ""
puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
