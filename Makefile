# torus_ingress build

DESIGN := torus_ingress
# Threads of the flow's tools, pinned, since placement and routing repeat exactly only at
# one thread count. A full build runs alone: detailed routing, most of its time, scales
# with threads, and 12 leave three cores of the machine's 15 free.
NUM_CORES := 12
FLOW_HOME ?= /opt/orfs/flow
FLOW_VARIANT ?= base
PYTHON_EXE ?= python3

.PHONY: all synth floorplan place cts grt route final close eco views power-sources signoff lane-check-fault routed-picture skew-trial ci-place check-floorplan picture clean-flow FORCE \
	global-place check-place-func check-place-shift report-place
all: place

# Sources
RTL_FILES ?= $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Flow outputs
FLOW_DIR := build/flow/$(DESIGN)/$(FLOW_VARIANT)
RESULTS := $(FLOW_DIR)/results
STAMPS := $(FLOW_DIR)/stamps

# Cells barred from mapping and repair
# The platform list comes first. DFFHQx4 has no scan twin, so the flops map to DFFHQN.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	WORK_HOME=$(CURDIR)/$(FLOW_DIR) \
	RESULTS_DIR=$(CURDIR)/$(RESULTS) \
	LOG_DIR=$(CURDIR)/$(FLOW_DIR)/logs \
	REPORTS_DIR=$(CURDIR)/$(FLOW_DIR)/reports \
	OBJECTS_DIR=$(CURDIR)/$(FLOW_DIR)/objects \
	NUM_CORES=$(NUM_CORES) \
	VERILOG_FILES="$(abspath $(RTL_FILES))" \
	DONT_USE_CELLS="$(DONT_USE)"

# Stages from the clock tree on read flow/backend.mk, which includes flow/config.mk.
ORFS_BACKEND = $(subst flow/config.mk,flow/backend.mk,$(ORFS))

# Stage keys
# A stage runs again when the content of its inputs changes. Each key file is rewritten
# only when its text changes, so make sees a new date only then.
content_hash = $(shell cat $(1) | sha256sum | cut -c1-16)
YOSYS_INPUTS := $(RTL_FILES) flow/config.mk flow/synth.mk
SDC_INPUTS := flow/torus_ingress_flow.sdc constraints/torus_ingress_func.sdc
FLOORPLAN_INPUTS := flow/floorplan.mk flow/strip.tcl flow/pin_order.tcl flow/pin_place.tcl \
	flow/macro_place.tcl flow/fences.tcl flow/scan_replace.tcl flow/tapcell.tcl flow/pdn.tcl
PLACE_INPUTS := flow/place.mk flow/global_connect.tcl flow/fence_join.tcl flow/global_place_hook.tcl flow/scan_stitch.tcl
CTS_INPUTS := flow/backend.mk flow/cts.mk flow/cts_pre.tcl flow/cts_post.tcl flow/cts_gates.tcl flow/cts_delay_trim.tcl flow/cts_upsize.tcl flow/repair.tcl flow/scan_restitch.tcl
ROUTE_INPUTS := flow/route.mk flow/grt_post.tcl
KEY_yosys = $(call content_hash,$(YOSYS_INPUTS)) $(RTL_FILES) $(DONT_USE)
KEY_synth = $(KEY_yosys) $(call content_hash,$(SDC_INPUTS))
KEY_floorplan = $(KEY_synth) $(call content_hash,$(FLOORPLAN_INPUTS))
KEY_place = $(KEY_floorplan) $(call content_hash,$(PLACE_INPUTS))
KEY_cts = $(KEY_place) $(call content_hash,$(CTS_INPUTS)) $(REPAIR_MARGINS)
KEY_route = $(KEY_cts) $(call content_hash,$(ROUTE_INPUTS))

$(STAMPS)/%.key: FORCE
	@mkdir -p $(@D)
	@echo '$(KEY_$*)' | cmp -s - $@ || echo '$(KEY_$*)' > $@

# Synthesis
$(RESULTS)/1_2_yosys.v: $(STAMPS)/yosys.key
	$(ORFS) do-yosys-canonicalize do-yosys

# Netlist database with the flow constraints
# A change of constraints alone needs no new netlist, only a fresh copy of the constraints.
synth: $(RESULTS)/1_synth.odb
$(RESULTS)/1_synth.odb: $(STAMPS)/synth.key | $(RESULTS)/1_2_yosys.v
	cp flow/torus_ingress_flow.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# Floorplan, SRAMs, pins, scan flops, taps and power grid
floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.key | $(RESULTS)/1_synth.odb
	$(ORFS) do-floorplan

# Global placement
$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/place.key | $(RESULTS)/2_floorplan.odb
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Repair and detailed placement
place: $(RESULTS)/3_place.odb
$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Margin of hold repair after the tree and at global route
# Hold keeps 15 ps, since flat timing at the chip read hold inside a block 4 to 6 ps worse
# than alone.
REPAIR_MARGINS := HOLD_SLACK_MARGIN=15

# Clock tree and timing repair
cts: $(RESULTS)/4_cts.odb
$(RESULTS)/4_cts.odb: $(STAMPS)/cts.key | $(RESULTS)/3_place.odb
	$(ORFS_BACKEND) $(REPAIR_MARGINS) do-cts

# Global route with its repair
grt: $(RESULTS)/5_1_grt.odb
$(RESULTS)/5_1_grt.odb: $(STAMPS)/route.key $(RESULTS)/4_cts.odb
	$(ORFS_BACKEND) $(REPAIR_MARGINS) do-5_1_grt

# Detailed route and filler cells
route: $(RESULTS)/5_route.odb
$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS_BACKEND) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Metal fill, final report and GDS
final: $(RESULTS)/6_final.gds
$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb
	$(ORFS_BACKEND) do-finish do-gds

# Rounds of threshold-voltage swaps on a routed database
# A round (eco/vt_round.tcl) swaps cells on the setup paths to SLVT and slows the hold paths,
# timed with the parasitics that the sign-off command extracts from the routed base. A swap
# keeps the cell's footprint and pins, so no wire moves, the base's parasitics stay exact,
# and nothing is routed again. Arguments: round name, source database, target variant,
# core period in ps, setup margin in ps, other settings.
ROUND_CORES := 4
ROUND_SPEF := build/flow/$(DESIGN)/base/extraction/parasitics
orfs_variant = $(ORFS_BACKEND) FLOW_VARIANT=$(1) \
	WORK_HOME=$(CURDIR)/build/flow/$(DESIGN)/$(1) \
	RESULTS_DIR=$(CURDIR)/build/flow/$(DESIGN)/$(1)/results \
	LOG_DIR=$(CURDIR)/build/flow/$(DESIGN)/$(1)/logs \
	REPORTS_DIR=$(CURDIR)/build/flow/$(DESIGN)/$(1)/reports \
	OBJECTS_DIR=$(CURDIR)/build/flow/$(DESIGN)/$(1)/objects \
	NUM_CORES=$(ROUND_CORES)
define vt_round
	rm -rf build/flow/$(DESIGN)/$(3)/results && mkdir -p build/flow/$(DESIGN)/$(3)/results
	ECO_IN_DB=$(CURDIR)/$(2) ECO_SPEF=$(CURDIR)/$(ROUND_SPEF) \
		ECO_OUT=$(CURDIR)/build/flow/$(DESIGN)/$(3)/results \
		ECO_ROUND=$(1) CORE_PERIOD_PS=$(4) ECO_SETUP_MARGIN=$(5) $(6) \
		$(call orfs_variant,$(3)) run RUN_LOG_NAME_STEM=$(1) RUN_SCRIPT=$(CURDIR)/eco/vt_round.tcl
	$(call orfs_variant,$(3)) do-gds
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/6_final.sdc build/flow/$(DESIGN)/$(3)/results/
endef

# Parasitics of the routed base
$(ROUND_SPEF)/SS.spef: $(RESULTS)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) --only parasitics -D variant=base -j $(ROUND_CORES) \
		--out build/flow/$(DESIGN)/base/extraction
	test -s $(ROUND_SPEF)/SS.spef && test -s $(ROUND_SPEF)/FF.spef

# Closing round of the base revision
# The flow's routed database misses setup by some tens of ps on a few endpoints of the pick
# loop. The round closes them at 969.697 ps with 10 ps to spare and writes the variant
# closed, which is the base revision that signoff/torus_ingress.toml judges.
close: $(ROUND_SPEF)/SS.spef
	$(call vt_round,close,$(RESULTS)/6_final.odb,closed,969.697,10)

# ECO revision at 1.0625 GHz
# It starts from the closed base and writes the variant eco, which
# signoff/torus_ingress_eco.toml judges. Round 1 swaps combinational cells only. Round 2
# swaps the launching registers of the endpoints that round 1 left, whose paths had no
# other cell left to swap.
ECO_SOURCE := build/flow/$(DESIGN)/closed/results
ECO_RESULTS := build/flow/$(DESIGN)/eco/results
eco: $(ROUND_SPEF)/SS.spef
	test -f $(ECO_SOURCE)/6_final.odb
	$(call vt_round,eco_round1,$(ECO_SOURCE)/6_final.odb,eco_round1,941.176,10)
	$(call vt_round,eco_round2,build/flow/$(DESIGN)/eco_round1/results/6_final.odb,eco,941.176,10,ECO_REGISTERS=1)

# Hand-off views: timing models at SS, FF and TT, abstract LEF, pin order, netlist, SPEF, GDS and SDC
# The ECO revision's views are timed at its own period.
# They are written from the routed results of VIEWS_VARIANT as they stand, and nothing is
# built first. The parasitics come from the sign-off run of the same name (--out).
VIEWS_VARIANT ?= $(FLOW_VARIANT)
VIEWS_RESULTS ?= build/flow/$(DESIGN)/$(VIEWS_VARIANT)/results
VIEWS_PARASITICS ?= build/signoff/$(VIEWS_VARIANT)/parasitics
VIEWS_OUT ?= build/views/$(VIEWS_VARIANT)
VIEWS_PERIOD_eco := 941.176
VIEWS_PERIOD_wrap := 941.176
views:
	$(if $(VIEWS_PERIOD_$(VIEWS_VARIANT)),CORE_PERIOD_PS=$(VIEWS_PERIOD_$(VIEWS_VARIANT))) VIEW_VARIANT=$(VIEWS_VARIANT) VIEW_RESULTS=$(VIEWS_RESULTS) VIEW_PARASITICS=$(VIEWS_PARASITICS) \
		VIEW_OUT=$(VIEWS_OUT) FLOW_HOME=$(FLOW_HOME) scripts/views.sh

# Agreement of the views, and its planted faults
.PHONY: views-check views-check-fault
VIEWS_CHECK = FLOW_HOME=$(FLOW_HOME) PYTHON_EXE=$(PYTHON_EXE) scripts/views_check.sh
views-check:
	$(VIEWS_CHECK) $(VIEWS_OUT) build/views_check/$(VIEWS_VARIANT)

# Each damaged copy links the good views and replaces one file, so the check's own status
# has to survive the pipe to tee.
VIEWS_FAULT := build/views_fault
views-check-fault: SHELL := /bin/bash
views-check-fault: .SHELLFLAGS := -o pipefail -c
views-check-fault:
	rm -rf $(VIEWS_FAULT)
	tests/cases/views_damage.sh arc $(VIEWS_OUT) $(VIEWS_FAULT)/arc
	! $(VIEWS_CHECK) $(VIEWS_FAULT)/arc $(VIEWS_FAULT)/arc_check | tee $(VIEWS_FAULT)/arc.log
	grep -q '^VIEWS CHECK FAIL: Liberty FF lacks the arc clk_core -> link_flit_data\[5\] (hold)' $(VIEWS_FAULT)/arc.log
	@echo "views-check-fault: the FF model without one hold arc was caught"
	tests/cases/views_damage.sh pin $(VIEWS_OUT) $(VIEWS_FAULT)/pin
	! $(VIEWS_CHECK) $(VIEWS_FAULT)/pin $(VIEWS_FAULT)/pin_check | tee $(VIEWS_FAULT)/pin.log
	grep -q '^VIEWS CHECK FAIL: LEF lacks port axi_rready$$' $(VIEWS_FAULT)/pin.log
	@echo "views-check-fault: the LEF without axi_rready was caught"
	tests/cases/views_damage.sh period $(VIEWS_OUT) $(VIEWS_FAULT)/period
	! $(VIEWS_CHECK) $(VIEWS_FAULT)/period $(VIEWS_FAULT)/period_check | tee $(VIEWS_FAULT)/period.log
	grep -q '^VIEWS CHECK FAIL: the function constraints set the clk_core period to 1000.000 ps, the manifest gives ' $(VIEWS_FAULT)/period.log
	@echo "views-check-fault: the function constraints at another period were caught"

# Flow checks
CHECK_RUN = $(ORFS) run RUN_LOG_NAME_STEM=$(1) RUN_SCRIPT=$(CURDIR)/$(2)

# CI runs the checks on its own variant, which skips the floorplan repair and timing-driven
# placement (flow/floorplan.mk, flow/place.mk), and runs both modes side by side.
# Each check must leave its own verdict, so a rule that runs nothing cannot pass.
CI_VARIANT := ci
CI_LOGS := build/flow/$(DESIGN)/$(CI_VARIANT)/logs
ci-place:
	$(MAKE) --no-print-directory FLOW_VARIANT=$(CI_VARIANT) global-place
	rm -f $(CI_LOGS)/check_place_func.log $(CI_LOGS)/check_place_shift.log
	$(MAKE) --no-print-directory FLOW_VARIANT=$(CI_VARIANT) -j2 -Otarget check-place-func check-place-shift
	grep -q 'PLACEMENT CHECK PASSED (func)' $(CI_LOGS)/check_place_func.log
	grep -q 'PLACEMENT CHECK PASSED (shift)' $(CI_LOGS)/check_place_shift.log

global-place: $(RESULTS)/3_3_place_gp.odb

check-place-func check-place-shift: check-place-%: $(RESULTS)/3_3_place_gp.odb
	CHECK_DB=$(CURDIR)/$< CHECK_MODE=$* CHECK_SDC=$(CURDIR)/constraints/torus_ingress_$*.sdc \
		$(call CHECK_RUN,check_place_$*,flow/check_place.tcl)

PLACED_DB ?= $(RESULTS)/3_place.odb
check-floorplan: $(PLACED_DB)
	CHECK_PLACED_DB=$(PLACED_DB) CHECK_START_DB=$(RESULTS)/2_1_floorplan.odb CHECK_SETTINGS=flow/config.mk \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Timing of the placed block
# It reports on the database that is there and builds nothing.
report-place:
	REPORT_DB=$(CURDIR)/$(RESULTS)/3_place.odb REPORT_SDC=$(CURDIR)/$(RESULTS)/3_place.sdc REPORT_ENDPOINTS=$(CURDIR)/$(FLOW_DIR)/reports/place_endpoints.txt \
		$(call CHECK_RUN,report_place,flow/report_place.tcl)

# Placement picture
picture: $(FLOW_DIR)/place.png
$(FLOW_DIR)/place.png: $(RESULTS)/3_place.odb flow/layout_boxes.tcl flow/layout_picture.py
	PICTURE_DB=$< PICTURE_BOXES=$(FLOW_DIR)/place_boxes.txt openroad -no_init -no_splash -exit flow/layout_boxes.tcl
	klayout -zz -r flow/layout_picture.py -rd boxes=$(FLOW_DIR)/place_boxes.txt -rd out=$@

# Feed points of the IR check, from the M7 supply pins of the floorplan
power-sources: $(RESULTS)/2_floorplan.odb
	SOURCES_DB=$< SOURCES_OUT=signoff/power_sources.toml openroad -no_init -no_splash -exit scripts/power_sources.tcl

# The committed feed points must be those of the routed database's M7 supply pins
# Every sign-off configuration reads signoff/power_sources.toml, so make signoff stops here
# when the floorplan has moved a strap since the file was written.
.PHONY: power-sources-check power-sources-check-fault
SOURCES_CHECK_DB ?= $(RESULTS)/6_final.odb
SOURCES_COMMITTED ?= signoff/power_sources.toml
SOURCES_CHECK_OUT := build/checks/power_sources
power-sources-check:
	test -f $(SOURCES_CHECK_DB)
	mkdir -p $(SOURCES_CHECK_OUT)
	SOURCES_DB=$(SOURCES_CHECK_DB) SOURCES_OUT=$(SOURCES_CHECK_OUT)/power_sources.toml \
		openroad -no_init -no_splash -exit scripts/power_sources.tcl
	@if cmp -s $(SOURCES_CHECK_OUT)/power_sources.toml $(SOURCES_COMMITTED); then \
		echo "POWER SOURCES PASS: $(SOURCES_COMMITTED) matches the M7 supply pins of $(SOURCES_CHECK_DB)"; \
	else \
		diff $(SOURCES_COMMITTED) $(SOURCES_CHECK_OUT)/power_sources.toml | head -20; \
		echo "POWER SOURCES FAIL: $(SOURCES_COMMITTED) differs from the M7 supply pins of $(SOURCES_CHECK_DB) (make power-sources)"; \
		exit 1; \
	fi

# The check must fail on the feed points of the earlier 370.44 x 70.2 um outline
power-sources-check-fault: SHELL := /bin/bash
power-sources-check-fault: .SHELLFLAGS := -o pipefail -c
power-sources-check-fault:
	! $(MAKE) --no-print-directory power-sources-check SOURCES_COMMITTED=tests/cases/power_sources_old_outline.toml \
		| tee $(SOURCES_CHECK_OUT)_fault.log
	grep -q '^POWER SOURCES FAIL: tests/cases/power_sources_old_outline.toml differs' $(SOURCES_CHECK_OUT)_fault.log
	@echo "power-sources-check-fault: the feed points of the earlier outline were caught"

# Routed layout picture
routed-picture: $(RESULTS)/6_final.gds
	klayout -zz -r flow/layout_routed.py -rd gds=$< -rd out=$(FLOW_DIR)/routed.png

clean-flow:
	rm -rf $(FLOW_DIR)

# Clock skew trial (attempt 2 at clk_core skew, not part of the flow)
# flow/cts_balance.tcl on the tree stage's snapshot before repair, and the register arrivals
# by leaf net before and after it, with placement parasitics at SS.
SKEW_OUT := build/skew_trial
skew-trial: $(RESULTS)/4_cts.odb
	rm -rf $(SKEW_OUT) && mkdir -p $(SKEW_OUT)
	TRIAL_DB=$(RESULTS)/4_1_pre_repair.odb TRIAL_OUT=$(SKEW_OUT)/balanced.odb FLOW_HOME=$(FLOW_HOME) \
		TRIAL_LIBS="$(call corner_libs,SLOW)" openroad -no_init -no_splash -exit scripts/cts_balance_trial.tcl \
		> $(SKEW_OUT)/trial.log 2>&1 || { tail -20 $(SKEW_OUT)/trial.log; exit 1; }
	grep '^cts_balance:' $(SKEW_OUT)/trial.log
	for db in before:$(RESULTS)/4_1_pre_repair.odb after:$(SKEW_OUT)/balanced.odb; do \
		GROUPS_DB=$${db#*:} GROUPS_SDC=constraints/torus_ingress_func.sdc FLOW_HOME=$(FLOW_HOME) \
			GROUPS_LIBS="$(call corner_libs,SLOW)" openroad -no_init -no_splash -exit \
			scripts/report_clock_groups.tcl > $(SKEW_OUT)/groups_$${db%%:*}.txt 2>&1 || exit 1; \
		grep '^groups:' $(SKEW_OUT)/groups_$${db%%:*}.txt || exit 1; \
	done

# Protocol models, run outside CI
include murphi/model.mk

# Own checks of the layout: SLVT share, clock trees, gate-level reset
include scripts/own_checks.mk

# ECO checks: touched instances, macros and SLVT share of the ECO database
include eco/eco.mk

# Revision 1.1: the wraparound enable as a functional ECO on the ECO revision
include eco/wrap.mk

# Function checks of the sign-off command
SIGNOFF_CONFIG := signoff/torus_ingress.toml
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Testbench variants outside the sign-off bench
# The routing write check binds into the design and the stream run at another depth overrides
# STAGE_DEPTH. The sign-off bench may do neither, so each builds from a configuration of its own.
STAGE_DEPTH ?= 2
bench-route-cfg:
	scripts/bench_variant.sh route-cfg

stream-depth:
	scripts/bench_variant.sh depth $(STAGE_DEPTH)

# Four-state reset check, and its planted fault
xcheck:
	scripts/reset_x_check.sh rtl

xcheck-fault:
	rm -rf build/xcheck_fault && mkdir -p build/xcheck_fault
	cp -r rtl build/xcheck_fault/rtl
	cd build/xcheck_fault && patch -s -p1 < $(CURDIR)/tests/cases/xcheck_lost_reset.patch
	! scripts/reset_x_check.sh build/xcheck_fault/rtl
	@echo "xcheck-fault: the planted lost reset was caught"

# Constraints and taps on the placed database
early: $(RESULTS)/3_3_place_gp.odb
	signoff run $(SIGNOFF_CONFIG) --early $< --out build/signoff/early

# Full sign-off, outside CI
# It builds the block to GDS, runs the sign-off command and the project's own checks, and
# exits non-zero unless every step passed and the verdict is SIGNOFF PASS.
signoff:
	scripts/signoff.sh

# The lane check of make signoff, on markers written here: all four lanes must pass, and a
# lane without its marker (stopped from outside, as revision 1.1's was in run 31) must fail.
LANE_CHECK_OUT := build/checks/lane_check
lane-check-fault: SHELL := /bin/bash
lane-check-fault: .SHELLFLAGS := -o pipefail -c
lane-check-fault:
	rm -rf $(LANE_CHECK_OUT) && mkdir -p $(LANE_CHECK_OUT)/all $(LANE_CHECK_OUT)/stopped
	touch $(LANE_CHECK_OUT)/all/lane_{base,eco,wrap,checks}.done $(LANE_CHECK_OUT)/stopped/lane_{base,eco,checks}.done
	scripts/lane_check.sh $(LANE_CHECK_OUT)/all $(LANE_CHECK_OUT)/all/failed base eco wrap checks
	test ! -s $(LANE_CHECK_OUT)/all/failed
	@echo "lane-check-fault: four finished lanes passed"
	! scripts/lane_check.sh $(LANE_CHECK_OUT)/stopped $(LANE_CHECK_OUT)/stopped/failed base eco wrap checks \
		| tee $(LANE_CHECK_OUT)/stopped.log
	grep -qx 'LANE CHECK FAIL: lane wrap did not finish' $(LANE_CHECK_OUT)/stopped.log
	grep -qx 'lane-wrap' $(LANE_CHECK_OUT)/stopped/failed
	@echo "lane-check-fault: the lane without its marker was caught"

# Continuous integration
ci:
	scripts/ci.sh

# Scan shift simulation through every chain, and its planted fault
# The chains are stitched again after the clock tree (flow/scan_restitch.tcl), so a database
# from the tree on goes with the list written there.
SCAN_DB ?= $(RESULTS)/3_place.odb
SCAN_CHAINS ?= $(if $(filter 3_%,$(notdir $(SCAN_DB))),$(RESULTS)/scan_chains.txt,$(RESULTS)/scan_chains_cts.txt)
scan-sim: $(SCAN_DB)
	scripts/scan_shift_sim $(SCAN_DB) $(SCAN_CHAINS) build/scan/sim

scan-sim-fault: $(RESULTS)/3_3_place_gp.odb
	rm -rf build/scan_fault && mkdir -p build/scan_fault
	CASE_FAULT=swap CASE_SOURCE_DB=$< CASE_OUTPUT_DB=build/scan_fault/swap.odb \
		openroad -no_init -no_splash -exit tests/cases/scan_chain_break.tcl
	! scripts/scan_shift_sim build/scan_fault/swap.odb $(RESULTS)/scan_chains.txt build/scan_fault/sim
	@echo "scan-sim-fault: the swapped chain was caught"
