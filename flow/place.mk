# Placement settings

export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Hooks
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/global_place_hook.tcl
export POST_RESIZE_TCL = $(FLOW_ROOT)/fence_join.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_ROOT)/global_connect.tcl

# CI variant
# Wirelength-driven placement is enough for the checks on the placed database and takes a
# fraction of the time.
ifeq ($(FLOW_VARIANT),ci)
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 0
endif
