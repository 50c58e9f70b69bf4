# After global routing

# Repair with global route parasitics
global_route -start_incremental
estimate_parasitics -global_routing
repair_design_helper
source $::env(FLOW_PROJECT_ROOT)/flow/repair.tcl

# Legalize and route the changed nets
source $::env(FLOW_PROJECT_ROOT)/flow/fence_join.tcl
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
source $::env(FLOW_PROJECT_ROOT)/flow/global_connect.tcl
estimate_parasitics -global_routing
report_worst_slack -min

# Second hold pass on the rerouted nets
# Legalization and the incremental route move arrivals after the first pass. With the SRAM
# clock buffers of the tree stage, a scratch build of run 12's placement read +15.0 ps after
# the first pass and -13.5 ps at FF after the incremental route, on csr registers; a second
# pass (41 cells) then left +13.8 ps with setup unchanged (-257.8 ps).
global_route -start_incremental
estimate_parasitics -global_routing
source $::env(FLOW_PROJECT_ROOT)/flow/repair.tcl
source $::env(FLOW_PROJECT_ROOT)/flow/fence_join.tcl
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair2.rpt
source $::env(FLOW_PROJECT_ROOT)/flow/global_connect.tcl
estimate_parasitics -global_routing
report_tns
report_worst_slack -max
report_worst_slack -min
