# ------------------------------------------------------------------------------
# eco_netlist.tcl: synthesized netlist read into a database
# ------------------------------------------------------------------------------

# The patch stage reads these databases beside the finished base, since one
# session links one netlist.
source $::env(MSP_ROOT)/flow/kit.tcl
source [file join [file dirname [info script]] eco_lefs.tcl]
read_verilog $::env(NETLIST_IN)
link_design msp_top
write_db $::env(NETLIST_ODB)
