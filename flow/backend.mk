# Settings after placement
# The stages from the clock tree on read this file, so that their settings leave the keys of
# synthesis, floorplan and placement, which read flow/config.mk, as they are.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
include $(FLOW_ROOT)/cts.mk
include $(FLOW_ROOT)/route.mk

# Design repair margins
# Run 12 left 30 pins up to 15 ps over the 320 ps slew limit at SS after extraction, on nets
# that the repair at global route had passed with global-route parasitics. The repairs after
# the tree and at global route keep 15% clear of the slew and capacitance limits.
export SLEW_MARGIN = 15
export CAP_MARGIN = 15
