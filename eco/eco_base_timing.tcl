# ------------------------------------------------------------------------------
# eco_base_timing.tcl: worst slacks of the start database
# ------------------------------------------------------------------------------

# A session of its own: the patch stage edits the netlist, and parasitics
# read before the edits would still name the removed pins.
source $::env(MSP_ROOT)/flow/corners.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(MSP_ROOT)/flow/msp_func.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}

set slacks {}
foreach corner {slow fast} {
  lappend slacks [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]
}
set channel [open $::env(ECO_LAYOUT)/0_base_timing.tcl w]
puts $channel [list set timing_before $slacks]
close $channel
puts [format "eco_base_timing: setup %.1f / hold %.1f ps at SS, setup %.1f / hold %.1f ps at FF" {*}$slacks]
