# ------------------------------------------------------------------------------
# report_scan_en.tcl: insertion delay of the scan_en tree at one corner
# ------------------------------------------------------------------------------
# Reads a finished database (SCAN_ODB) and its extracted parasitics (SCAN_SPEF)
# with one corner loaded (VIEW_CORNER: slow or fast), under the shift-mode
# constraints, and prints the number of SE pins (scan flops and clock gates)
# and the latest arrival of scan_en among them. It reports a figure only; the
# 1 ns bound itself is judged by the sign-off command's timing checks.
#
#   VIEW_CORNER=slow SCAN_ODB=build/flow/10_final.odb \
#   SCAN_SPEF=build/flow/10_final.spef FLOW_THREADS=1 MSP_ROOT=$PWD \
#   PLATFORM_DIR=$FLOW_HOME/platforms/asap7 ASAP7_USE_VT="LVT SLVT" \
#   openroad -no_init -exit scripts/report_scan_en.tcl
source $::env(MSP_ROOT)/flow/corners.tcl
read_db $::env(SCAN_ODB)
set ::clock_tree_built 1
read_sdc $::env(MSP_ROOT)/flow/msp_shift.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner $::env(VIEW_CORNER) $::env(SCAN_SPEF)

set pins [get_pins -hierarchical */SE]
if {[llength $pins] == 0} {
  error "report_scan_en: no SE pin found"
}
set report [file tempfile report_path]
close $report
report_checks -from [get_ports scan_en] -to $pins -path_delay max -format end \
  -group_path_count 1000000 -endpoint_path_count 1 > $report_path
set channel [open $report_path]
set latest -1.0
set latest_pin ""
set count 0
while {[gets $channel line] >= 0} {
  if {[regexp {^(\S+/SE) \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> pin required actual slack]} {
    incr count
    if {$actual > $latest} {
      set latest $actual
      set latest_pin $pin
    }
  }
}
close $channel
file delete $report_path
if {$count != [llength $pins]} {
  error "report_scan_en: $count of [llength $pins] SE pins reported"
}
puts [format "scan_en %s: %d SE pins, latest %.1f ps at %s" \
  $::env(VIEW_CORNER) $count $latest $latest_pin]
