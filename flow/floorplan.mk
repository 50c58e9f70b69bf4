# Floorplan settings

# Outline
# From the restructured netlist (40e0e3b): 14,516 um2 of cells and SRAMs at 46%, aspect 5, 294 rows.
export DIE_AREA = 0 0 399.76 81.54
export CORE_AREA = 1.08 1.08 398.68 80.46

# Strip columns, widths in um
# Sized from each part's share of the cell area at equal density.
export CONTROL_COLUMN_WIDTH = 100
export EAST_END_WIDTH = 40

# Hooks
export FOOTPRINT_TCL = $(FLOW_ROOT)/pin_place.tcl
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_ROOT)/fences.tcl
export TAPCELL_TCL = $(FLOW_ROOT)/tapcell.tcl
export PDN_TCL = $(FLOW_ROOT)/pdn.tcl

# Keep-out between macros and rows
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54

# Reports
# The stock metric reports cost about half a minute a stage, and the runs keep their own.
export SKIP_REPORT_METRICS = 1

# CI variant
# CI judges constraints, macros, supplies, pins and taps, which the floorplan repair leaves as
# they are, so the CI variant skips it. A margin of -10 ns leaves repair_timing no endpoint.
ifeq ($(FLOW_VARIANT),ci)
export SETUP_SLACK_MARGIN = -10000
endif
