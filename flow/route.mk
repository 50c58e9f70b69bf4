# Routing settings

# Repair at global route
# The stock repair after global routing works on every setup endpoint, at tens of seconds a
# move on this block. flow/grt_post.tcl repairs slew, capacitance and hold instead.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/grt_post.tcl

# Layer assignment by resistance
# On the tree database of run 10 (5dff620), global-route parasitics read -385.3 ps setup and
# -73.0 ps hold with the stock layer assignment, which left most wire on the thin M2 and M3,
# and -264.5 ps setup and +0.6 ps hold with -resistance_aware (run 11).
export ENABLE_RESISTANCE_AWARE = 1
