# After global routing

# Repair with global route parasitics
# Slew keeps 35% clear of the limit here, against 15% after the tree. On the mended RTL
# (de3bc1e) the sign-off extraction read a 48-load select net of the ring read port at
# 347 ps at FF and 334 ps at SS, where global route had estimated 245 ps, so 20 to 30 pins
# broke the 320 ps limit after a repair with 15%. At 35% the repair splits that net and
# 142 others (240 buffers), and the net reads 110 ps at global route.
global_route -start_incremental
estimate_parasitics -global_routing
log_cmd repair_design -verbose -cap_margin $::env(CAP_MARGIN) -slew_margin 35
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
