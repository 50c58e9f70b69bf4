# After global routing

# Early gates, read with the global route's parasitics (clock skew attempt 3)
# The tree stage's placement estimate put the gated staging branches of slices 2 and 3 10 to
# 15 ps later against the clk_core mean than global route does (run 21), so some come more
# than 12 ps early only here. Each gets one BUFx2 ahead of its clock pin, as the tree stage's
# third pass does (flow/cts_balance.tcl). The repair below fixes the hold that the pads move,
# its legalization places them, and its incremental route routes their nets.
source $::env(FLOW_PROJECT_ROOT)/flow/balance_procs.tcl
global_route -start_incremental
estimate_parasitics -global_routing
::balance_pad_gates grt -global_routing clkgate_grt_pad 12.0 BUFx2_ASAP7_75t_L

# Repair with global route parasitics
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
