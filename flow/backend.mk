# Settings after placement
# The stages from the clock tree on read this file, so that their settings leave the keys of
# synthesis, floorplan and placement, which read flow/config.mk, as they are.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
include $(FLOW_ROOT)/cts.mk
include $(FLOW_ROOT)/route.mk
