# torus_ingress flow configuration

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_ROOT)/..)

export DESIGN_NAME = torus_ingress
export DESIGN_NICKNAME = torus_ingress
export PLATFORM = asap7

# Sources in the order of the design description
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell $(PYTHON_EXE) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/design.json))

# SRAM views from the platform
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Analysis corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Flow constraints
export SDC_FILE = $(FLOW_ROOT)/torus_ingress_flow.sdc
export FLOW_PROJECT_ROOT = $(PROJECT_ROOT)

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

include $(FLOW_ROOT)/synth.mk
include $(FLOW_ROOT)/floorplan.mk
include $(FLOW_ROOT)/place.mk
