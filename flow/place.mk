# Placement settings

export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Hooks
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/global_connect.tcl
export POST_RESIZE_TCL = $(FLOW_ROOT)/global_connect.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_ROOT)/global_connect.tcl
