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
# Electrical repair
# ==============================================================================

repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

estimate_parasitics -placement

# Slew and capacitance keep a 10% margin, which the derates and the later
# parasitics of routed wires eat into. The resizer leaves a net under case
# analysis alone, so scan_en is freed for the repair to buffer its tree.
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
