# Routing settings

# Repair at global route
# The stock repair after global routing works on every setup endpoint, at tens of seconds a
# move on this block. flow/grt_post.tcl repairs slew, capacitance and hold instead.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/grt_post.tcl
