# After global routing

# Repair with global route parasitics
global_route -start_incremental
estimate_parasitics -global_routing
repair_design_helper
source $::env(FLOW_PROJECT_ROOT)/flow/repair.tcl

# Legalize and route the changed nets
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
source $::env(FLOW_PROJECT_ROOT)/flow/global_connect.tcl
estimate_parasitics -global_routing
report_tns
report_worst_slack -max
report_worst_slack -min
