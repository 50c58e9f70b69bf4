# Clock tree settings

# Tree
# BUFx12 trees kept insertion near 300 ps at this size (signoff help closing, asap7 at size).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} -root_buf BUFx12_ASAP7_75t_L

# Hooks
# The SDC is sourced again after the tree, so timing repair runs in flow/cts_post.tcl.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_ROOT)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_ROOT)/cts_post.tcl
