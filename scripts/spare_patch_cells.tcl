# ------------------------------------------------------------------------------
# spare_patch_cells.tcl: cells of a placed watermark ECO, the spare plan's input
# ------------------------------------------------------------------------------

# Reads the ECO database CHECK_ODB and its patch report CHECK_REPORT (the
# "Cells added:" list of eco/eco_patch.tcl) and prints one line per added
# cell: name, master, centre x and y in um, and for a flop the clock port
# that its leaf comes from. scripts/spare_plan.py takes this list.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

set names {}
set on 0
set channel [open $::env(CHECK_REPORT)]
foreach line [split [read $channel] "\n"] {
  if {$line eq "Cells added:"} {
    set on 1
    continue
  }
  if {[regexp {^\S} $line]} {
    set on 0
  }
  if {$on && [regexp {^\s+(\S+)\s+\S+$} $line -> name]} {
    lappend names $name
  }
}
close $channel
if {![llength $names]} {
  error "spare_patch_cells: no added cells in $::env(CHECK_REPORT)"
}

foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "spare_patch_cells: $name is not in $::env(CHECK_ODB)"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  set domain "-"
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL"} {
    set domain [expr {[string match *pclk [[$clock getNet] getName]] ? "pclk" : "clk"}]
  }
  puts [format "cell %s %s %.3f %.3f %s" $name [[$inst getMaster] getName] $x $y $domain]
}
