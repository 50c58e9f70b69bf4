# Own physical checks

.PHONY: check-vt check-vt-fault check-clock check-clock-fault gate-sim gate-sim-fault \
	check-gate-enables check-gate-enables-fault

CHECK_OUT := build/checks
CHECK_OPENROAD = openroad -no_init -no_splash -exit

# Run the fault twins in bash
# Each expects its check to fail, so the check's own status has to survive the pipe to tee.
check-vt-fault check-clock-fault gate-sim-fault check-gate-enables-fault drc-windows-fault: SHELL := /bin/bash
check-vt-fault check-clock-fault gate-sim-fault check-gate-enables-fault drc-windows-fault: .SHELLFLAGS := -o pipefail -c

# Take the final database by default
VT_DB ?= $(RESULTS)/6_final.odb
CLOCK_DB ?= $(RESULTS)/6_final.odb
CLOCK_SPEF ?= $(RESULTS)/6_final.spef
GATE_NETLIST ?= $(RESULTS)/6_final.v

# Plant the faults in earlier databases
# They need only placement or the clock tree, so they can run before routing.
VT_FAULT_DB ?= $(RESULTS)/3_place.odb
CLOCK_FAULT_DB ?= $(RESULTS)/4_cts.odb
GATE_FAULT_DB ?= $(RESULTS)/4_cts.odb

# Ask the flow for one corner's Liberty
corner_libs = $$($(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/backend.mk \
	print-$(1)_LIB_FILES | sed -n 's/^$(1)_LIB_FILES: //p')

# Check the SLVT share
check-vt:
	CHECK_DB=$(VT_DB) $(CHECK_OPENROAD) scripts/check_vt_share.tcl

check-vt-fault:
	rm -rf $(CHECK_OUT)/vt_fault && mkdir -p $(CHECK_OUT)/vt_fault
	CASE_SOURCE_DB=$(VT_FAULT_DB) CASE_OUTPUT_DB=$(CHECK_OUT)/vt_fault/slvt_swap.odb \
		$(CHECK_OPENROAD) tests/cases/vt_swap_slvt.tcl
	! CHECK_DB=$(CHECK_OUT)/vt_fault/slvt_swap.odb $(CHECK_OPENROAD) scripts/check_vt_share.tcl \
		| tee $(CHECK_OUT)/vt_fault/check.log
	grep -q '^VT SHARE FAIL: SLVT share' $(CHECK_OUT)/vt_fault/check.log
	@echo "check-vt-fault: the SLVT swap was caught"

# Check the tree balance at both corners
# Without a SPEF, as on 4_cts.odb, the parasitics are placement estimates (CLOCK_SPEF=).
CLOCK_CHECK = CHECK_SDC=constraints/torus_ingress_func.sdc FLOW_HOME=$(FLOW_HOME) \
	CHECK_SLOW_LIBS="$(call corner_libs,SLOW)" CHECK_FAST_LIBS="$(call corner_libs,FAST)" \
	$(CHECK_OPENROAD) scripts/check_clock_tree.tcl

# CLOCK_SLOW_SPEF and CLOCK_FAST_SPEF, where given, are each corner's own extraction.
check-clock:
	@echo "check-clock: $(CLOCK_DB), SPEF $(or $(CLOCK_SLOW_SPEF) $(CLOCK_FAST_SPEF),$(CLOCK_SPEF),none)"
	@CHECK_DB=$(CLOCK_DB) CHECK_SPEF=$(CLOCK_SPEF) CHECK_SLOW_SPEF=$(CLOCK_SLOW_SPEF) CHECK_FAST_SPEF=$(CLOCK_FAST_SPEF) \
		CHECK_OUT=$(CHECK_OUT)/clock $(CLOCK_CHECK)

check-clock-fault:
	rm -rf $(CHECK_OUT)/clock_fault && mkdir -p $(CHECK_OUT)/clock_fault
	CASE_SOURCE_DB=$(CLOCK_FAULT_DB) CASE_OUTPUT_DB=$(CHECK_OUT)/clock_fault/axi_delay.odb \
		$(CHECK_OPENROAD) tests/cases/clock_axi_delay.tcl
	@echo "check-clock-fault: checking $(CHECK_OUT)/clock_fault/axi_delay.odb"
	@! CHECK_DB=$(CHECK_OUT)/clock_fault/axi_delay.odb CHECK_SPEF= CHECK_OUT=$(CHECK_OUT)/clock_fault $(CLOCK_CHECK) \
		| tee $(CHECK_OUT)/clock_fault/check.log
	grep -q '^CLOCK TREE FAIL: .*trees out of balance.* difference -' $(CHECK_OUT)/clock_fault/check.log
	@echo "check-clock-fault: the delayed clk_axi tree was caught"
	CASE_SOURCE_DB=$(CLOCK_FAULT_DB) CASE_OUTPUT_DB=$(CHECK_OUT)/clock_fault/gate_late.odb \
		$(CHECK_OPENROAD) tests/cases/clock_gate_late.tcl
	@echo "check-clock-fault: checking $(CHECK_OUT)/clock_fault/gate_late.odb"
	@! CHECK_DB=$(CHECK_OUT)/clock_fault/gate_late.odb CHECK_SPEF= CHECK_OUT=$(CHECK_OUT)/clock_fault/gate_late $(CLOCK_CHECK) \
		| tee $(CHECK_OUT)/clock_fault/gate_late.log
	grep -q '^CLOCK TREE FAIL: SS clk_core skew [0-9.]* ps over the listed 51.0 ps' $(CHECK_OUT)/clock_fault/gate_late.log
	@echo "check-clock-fault: the late clock gate was caught"

# Simulate the reset at gate level
gate-sim:
	scripts/gate_reset_sim.sh $(GATE_NETLIST) $(CHECK_OUT)/gate_sim

gate-sim-fault:
	rm -rf $(CHECK_OUT)/gate_fault && mkdir -p $(CHECK_OUT)/gate_fault
	CASE_SOURCE_DB=$(GATE_FAULT_DB) CASE_OUTPUT_NETLIST=$(CHECK_OUT)/gate_fault/lost_reset.v \
		$(CHECK_OPENROAD) tests/cases/gate_lost_reset.tcl
	! scripts/gate_reset_sim.sh $(CHECK_OUT)/gate_fault/lost_reset.v $(CHECK_OUT)/gate_fault/sim \
		| tee $(CHECK_OUT)/gate_fault/check.log
	grep -q '^GATE SIM FAIL: .*unknown: link_credit_valid' $(CHECK_OUT)/gate_fault/check.log
	@echo "gate-sim-fault: the flop without reset was caught"

# Keep the pick off every clock gate enable
# It reads the synthesized netlist as it stands and builds nothing, so a stale or missing
# netlist is not remade here. The pick-loop registers are named in the script.
GATE_ENABLE_NETLIST ?= $(RESULTS)/1_2_yosys.v
GATE_ENABLE_CHECK = $(PYTHON_EXE) scripts/check_gate_enables.py

check-gate-enables:
	mkdir -p $(CHECK_OUT)/gate_enables
	$(GATE_ENABLE_CHECK) $(GATE_ENABLE_NETLIST) $(CHECK_OUT)/gate_enables/cones.tsv $(call corner_libs,SLOW)

check-gate-enables-fault:
	rm -rf $(CHECK_OUT)/gate_enables_fault && mkdir -p $(CHECK_OUT)/gate_enables_fault
	$(PYTHON_EXE) tests/cases/gate_enable_pick.py $(GATE_ENABLE_NETLIST) $(CHECK_OUT)/gate_enables_fault/1_2_yosys.v
	! $(GATE_ENABLE_CHECK) $(CHECK_OUT)/gate_enables_fault/1_2_yosys.v $(CHECK_OUT)/gate_enables_fault/cones.tsv \
		$(call corner_libs,SLOW) | tee $(CHECK_OUT)/gate_enables_fault/check.log
	grep -q '^GATE ENABLE FAIL: enable of g_slice\[0\]\.u_slice\.g_vc\[0\]\.g_entry\[0\]\.u_gate\.u_icg depends on [0-9]* pick-loop registers' \
		$(CHECK_OUT)/gate_enables_fault/check.log
	@echo "check-gate-enables-fault: the staging gate opened by the pick was caught"

# DRC on further window draws, and the windows that the draws cover
# The sign-off command checks a fifth of the die's windows in a run, drawn by --seed. Each
# seed runs only its DRC, into a folder of its own; make drc-windows then reads every folder's
# clips back and lists the windows covered and those never checked (scripts/drc_windows.py).
DRC_CONFIG ?= signoff/torus_ingress_wrap.toml
DRC_NAME ?= wrap
DRC_SEED ?= 2
DRC_THREADS ?= 4
DRC_FOLDERS ?= $(sort $(wildcard build/signoff/$(DRC_NAME) build/signoff/drc_$(DRC_NAME)_seed*))
drc-seed:
	signoff run $(DRC_CONFIG) --only drc --seed $(DRC_SEED) --out build/signoff/drc_$(DRC_NAME)_seed$(DRC_SEED) -j $(DRC_THREADS)

drc-windows:
	$(PYTHON_EXE) scripts/drc_windows.py $(DRC_FOLDERS)

drc-windows-fault:
	rm -rf $(CHECK_OUT)/drc_windows_fault
	$(PYTHON_EXE) tests/cases/drc_window_shift.py $(firstword $(DRC_FOLDERS)) $(CHECK_OUT)/drc_windows_fault
	! $(PYTHON_EXE) scripts/drc_windows.py $(CHECK_OUT)/drc_windows_fault/shifted | tee $(CHECK_OUT)/drc_windows_fault/shifted.log
	grep -q "^DRC WINDOWS FAIL: .*lies off the grid" $(CHECK_OUT)/drc_windows_fault/shifted.log
	! $(PYTHON_EXE) scripts/drc_windows.py $(CHECK_OUT)/drc_windows_fault/missing | tee $(CHECK_OUT)/drc_windows_fault/missing.log
	grep -q "^DRC WINDOWS FAIL: .*71 window clips, the report says 72" $(CHECK_OUT)/drc_windows_fault/missing.log
	@echo "drc-windows-fault: the moved clip and the missing clip were caught"

# Setup of the SRAM-launched paths at SS, with the sign-off command's parasitics where given
.PHONY: sram-paths
SRAM_PATHS_DB ?= $(RESULTS)/6_final.odb
SRAM_PATHS_SPEF ?=
sram-paths:
	SRAM_DB=$(SRAM_PATHS_DB) SRAM_SPEF=$(SRAM_PATHS_SPEF) SRAM_LIBS="$(call corner_libs,SLOW)" FLOW_HOME=$(FLOW_HOME) \
		$(if $(SRAM_PATHS_PERIOD),CORE_PERIOD_PS=$(SRAM_PATHS_PERIOD)) $(CHECK_OPENROAD) scripts/report_sram_paths.tcl
