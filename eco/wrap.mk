# Revision 1.1: wraparound enable

# The frozen RTL and testbench stay as released. The change is a patch applied to a copy,
# and design_wrap.json names the patched files.
WRAP_PATCH := eco/wrap.patch
WRAP_SRC := build/wrap/src
WRAP_DESIGN := design_wrap.json
WRAP_CONFIG := signoff/torus_ingress_wrap.toml
WRAP_RTL = $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(WRAP_DESIGN)"))["files"]))')
WRAP_SYNTH := build/flow/$(DESIGN)/wrap_synth/results/1_2_yosys.v

.PHONY: wrap-source wrap-synth

# Copy the frozen sources and apply the patch
wrap-source:
	rm -rf $(WRAP_SRC) && mkdir -p $(WRAP_SRC)
	cp -r rtl tb $(WRAP_SRC)/
	patch -s -p1 -d $(WRAP_SRC) < $(WRAP_PATCH)

# Write the patch back from an edited copy
# Edit the sources under build/wrap/src, then run this to replace eco/wrap.patch with the
# difference from the frozen sources.
WRAP_DIFF := build/wrap/diff
.PHONY: wrap-patch-write
wrap-patch-write:
	test -d $(WRAP_SRC)/rtl && test -d $(WRAP_SRC)/tb
	rm -rf $(WRAP_DIFF) && mkdir -p $(WRAP_DIFF)/a $(WRAP_DIFF)/b
	cp -r rtl tb $(WRAP_DIFF)/a/
	cp -r $(WRAP_SRC)/rtl $(WRAP_SRC)/tb $(WRAP_DIFF)/b/
	find $(WRAP_DIFF)/b \( -name '*.orig' -o -name '*.rej' \) -delete
	cd $(WRAP_DIFF) && { git diff --no-index a b; test $$? -eq 1; } | sed -e 's|^\(diff --git \)a/a/\(.*\) b/b/|\1a/\2 b/|' \
		-e 's|^diff --git a/b/\(.*\) b/b/|diff --git a/\1 b/|' -e 's|^--- a/a/|--- a/|' -e 's|^+++ b/b/|+++ b/|' > $(CURDIR)/$(WRAP_PATCH).new
	grep -q '^+++ b/rtl/' $(WRAP_PATCH).new
	mv $(WRAP_PATCH).new $(WRAP_PATCH)
	@echo "wrap-patch-write: $(WRAP_PATCH) written from $(WRAP_SRC)"

# Function checks of the patched RTL and testbench
.PHONY: bench-wrap function-wrap
bench-wrap: wrap-source
	signoff run $(WRAP_CONFIG) --only lock,design,bench --out build/signoff/bench_wrap

function-wrap: wrap-source
	signoff run $(WRAP_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function_wrap

# Every run of the patched bench with the routing write check and the missing-link check bound
.PHONY: bench-wrap-check bench-wrap-check-fault bench-wrap-check-fault-edge
bench-wrap-check: wrap-source
	scripts/bench_variant.sh wrap-check

# The missing-link check must fail on a copy whose slice 0 bars heads while ENABLE is low
WRAP_FAULT_SRC := build/wrap_fault/enable_ignored
bench-wrap-check-fault: SHELL := /bin/bash
bench-wrap-check-fault: .SHELLFLAGS := -o pipefail -c
bench-wrap-check-fault: wrap-source
	rm -rf $(WRAP_FAULT_SRC) && mkdir -p $(dir $(WRAP_FAULT_SRC))
	cp -r $(WRAP_SRC) $(WRAP_FAULT_SRC)
	patch -p1 -d $(WRAP_FAULT_SRC) < tests/cases/wrap_barred_without_enable.patch
	! scripts/bench_variant.sh wrap-check $(WRAP_FAULT_SRC) | tee $(WRAP_FAULT_SRC).log
	grep -q '^bench_variant: .*; [1-9][0-9]* mismatches$$' $(WRAP_FAULT_SRC).log
	grep -q '^ *wrap_check: mismatch at [0-9]*: head in D ' $(WRAP_FAULT_SRC).log
	@echo "bench-wrap-check-fault: the head barred while ENABLE was low was caught"

# Both the check and the bench must fail on a copy whose slice 0 bars with ENABLE as it stands
# A head that reaches D as ENABLE rises then keeps a lookahead onto the missing link. The run
# enable_edge must put such heads there, and the bench must see one leave by the missing port.
WRAP_FAULT_EDGE_SRC := build/wrap_fault/current_enable
WRAP_FAULT_EDGE_RUNS := build/bench_variant/wrap_check_current_enable/signoff/bench
bench-wrap-check-fault-edge: SHELL := /bin/bash
bench-wrap-check-fault-edge: .SHELLFLAGS := -o pipefail -c
bench-wrap-check-fault-edge: wrap-source
	rm -rf $(WRAP_FAULT_EDGE_SRC) && mkdir -p $(dir $(WRAP_FAULT_EDGE_SRC))
	cp -r $(WRAP_SRC) $(WRAP_FAULT_EDGE_SRC)
	patch -p1 -d $(WRAP_FAULT_EDGE_SRC) < tests/cases/wrap_barred_current_enable.patch
	! scripts/bench_variant.sh wrap-check $(WRAP_FAULT_EDGE_SRC) | tee $(WRAP_FAULT_EDGE_SRC).log
	grep -q '^bench_variant: .*; [1-9][0-9]* mismatches$$' $(WRAP_FAULT_EDGE_SRC).log
	grep -q '^bench_variant: edges: [0-9]* heads in D as ENABLE rose, [1-9][0-9]* of them onto a missing link;' \
		$(WRAP_FAULT_EDGE_SRC).log
	grep -q '^wrap_check: mismatch at [0-9]*: head in D .*, ENABLE 1, missing ' $(WRAP_FAULT_EDGE_RUNS)/run.*enable_edge.log
	grep -q '^ERROR: cycle [0-9]* flit sent on port 0, the missing link$$' $(WRAP_FAULT_EDGE_RUNS)/run.*enable_edge.log
	grep -q '^BENCH FAIL$$' $(WRAP_FAULT_EDGE_RUNS)/run.*enable_edge.log
	@echo "bench-wrap-check-fault-edge: the head at the rising edge was caught by the check and the bench"

# Both the check and the bench must fail on a copy that leaves out the check as a head is
# read from its ring: the head then lands with a lookahead onto the missing link.
WRAP_FAULT_READ_SRC := build/wrap_fault/read_unbarred
WRAP_FAULT_READ_RUNS := build/bench_variant/wrap_check_read_unbarred/signoff/bench
.PHONY: bench-wrap-check-fault-read
bench-wrap-check-fault-read: SHELL := /bin/bash
bench-wrap-check-fault-read: .SHELLFLAGS := -o pipefail -c
bench-wrap-check-fault-read: wrap-source
	rm -rf $(WRAP_FAULT_READ_SRC) && mkdir -p $(dir $(WRAP_FAULT_READ_SRC))
	cp -r $(WRAP_SRC) $(WRAP_FAULT_READ_SRC)
	patch -p1 -d $(WRAP_FAULT_READ_SRC) < tests/cases/wrap_read_unbarred.patch
	! scripts/bench_variant.sh wrap-check $(WRAP_FAULT_READ_SRC) | tee $(WRAP_FAULT_READ_SRC).log
	grep -q '^bench_variant: .*; [1-9][0-9]* mismatches$$' $(WRAP_FAULT_READ_SRC).log
	grep -q '^wrap_check: mismatch at [0-9]*: landing route ' $(WRAP_FAULT_READ_RUNS)/run.*.log
	@echo "bench-wrap-check-fault-read: the refilled head onto a missing link was caught"

# Synthesize the patched RTL
# This netlist is the one that equiv compares the revision with, and the source of the new
# registers' names.
wrap-synth: wrap-source
	$(MAKE) --no-print-directory FLOW_VARIANT=wrap_synth RTL_FILES="$(WRAP_RTL)" $(WRAP_SYNTH)

# Netlist patch on the routed 1.0625 GHz revision
# The patch is mapped from eco/wrap_logic.v, reads nets that eco/net_finder.py finds by
# function in the revision's netlist, and is placed and routed by eco/wrap_eco.tcl. The
# result is the variant wrap_patch, which the closing round then takes to wrap.
ECO_REVISION := build/flow/$(DESIGN)/eco/results
WRAP_WORK := build/wrap
WRAP_PATCH_RESULTS := build/flow/$(DESIGN)/wrap_patch/results
WRAP_RESULTS := build/flow/$(DESIGN)/wrap/results
NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
WRAP_LIBERTY = $(wildcard $(NLDM)/asap7sc7p5t_*_*VT_SS_nldm_2*.lib*)

.PHONY: wrap-logic wrap-find wrap-plan wrap-patch wrap wrap-touched wrap-clock wrap-macros wrap-vt \
	wrap-find-fault wrap-touched-fault wrap-clock-fault wrap-checks

# Map the added logic
wrap-logic:
	rm -rf $(WRAP_WORK)/logic && mkdir -p $(WRAP_WORK)/logic
	WRAP_LOGIC_OUT=$(WRAP_WORK)/logic FLOW_HOME=$(FLOW_HOME) yosys -q -c eco/wrap_logic.tcl -l $(WRAP_WORK)/logic/yosys.log > /dev/null

# Find the nets that the patch reads
wrap-find:
	test -f $(ECO_REVISION)/6_final.v
	mkdir -p $(WRAP_WORK)
	$(PYTHON_EXE) eco/net_finder.py --netlist $(ECO_REVISION)/6_final.v --macros fakeregfile_128x64 \
		--liberty $(WRAP_LIBERTY) --targets eco/wrap_targets.json --out $(WRAP_WORK)/found.json

# The finder must fail on a function that synthesis merged away
wrap-find-fault: SHELL := /bin/bash
wrap-find-fault: .SHELLFLAGS := -o pipefail -c
wrap-find-fault:
	mkdir -p $(WRAP_WORK)
	! $(PYTHON_EXE) eco/net_finder.py --netlist $(ECO_REVISION)/6_final.v --macros fakeregfile_128x64 \
		--liberty $(WRAP_LIBERTY) --targets tests/cases/wrap_targets_merged.json --out $(WRAP_WORK)/found_fault.json \
		| tee $(WRAP_WORK)/find_fault.log
	grep -q '^NET FINDER FAIL: no net computes turn_back_decoded' $(WRAP_WORK)/find_fault.log
	@echo "wrap-find-fault: the merged turn-back select was reported as not found"
	! $(PYTHON_EXE) eco/net_finder.py --netlist $(ECO_REVISION)/6_final.v --macros fakeregfile_128x64 \
		--liberty $(WRAP_LIBERTY) --targets tests/cases/wrap_targets_care.json --out $(WRAP_WORK)/found_care_fault.json \
		| tee $(WRAP_WORK)/find_care_fault.log
	grep -q '^NET FINDER FAIL: no net computes refill_pick_mixed' $(WRAP_WORK)/find_care_fault.log
	@echo "wrap-find-fault: a target on a care set that no net computes was reported as not found"

# Write the plan
wrap-plan: wrap-logic wrap-find wrap-synth
	$(PYTHON_EXE) eco/wrap_patch.py --logic $(WRAP_WORK)/logic --found $(WRAP_WORK)/found.json \
		--synth $(WRAP_SYNTH) --out $(WRAP_WORK)/plan.tcl

# Place and route the patch
# Detailed routing runs on the flow's threads, alone on the machine. The router stopped on
# the first scan enable pin below in runs 25 and 26 (DRT-1231), on the second in run 27 and
# on the third in run 29, on nets that the patch does not touch, so those nets are routed
# again from the start.
WRAP_REROUTE_PINS := g_slice[3].u_slice.g_vc[1].g_entry[0].data[24]$$_DFF_P_/SE \
	g_slice[3].u_slice.g_vc[7].g_entry[0].data[16]$$_DFF_P_/SE \
	g_slice[1].u_slice.g_vc[7].g_entry[0].data[45]$$_DFF_P_/SE
wrap-patch: wrap-plan
	test -f $(ECO_REVISION)/6_final.odb
	rm -rf $(WRAP_PATCH_RESULTS) && mkdir -p $(WRAP_PATCH_RESULTS)
	WRAP_IN_DB=$(CURDIR)/$(ECO_REVISION)/6_final.odb WRAP_PLAN=$(CURDIR)/$(WRAP_WORK)/plan.tcl \
		WRAP_CHAINS_IN=$(CURDIR)/$(RESULTS)/scan_chains_cts.txt WRAP_OUT=$(CURDIR)/$(WRAP_PATCH_RESULTS) \
		WRAP_REROUTE_PINS='$(WRAP_REROUTE_PINS)' \
		$(call orfs_variant,wrap_patch) NUM_CORES=$(NUM_CORES) run RUN_LOG_NAME_STEM=wrap_patch RUN_SCRIPT=$(CURDIR)/eco/wrap_eco.tcl
	$(call orfs_variant,wrap_patch) do-gds
	cp $(WRAP_SYNTH) $(ECO_REVISION)/6_final.sdc $(WRAP_PATCH_RESULTS)/

# Closing round
# It reads the parasitics that the sign-off command extracts from the patched database
# itself, since new and rerouted nets have none in the revision's extraction. Hold keeps
# the flow's 15 ps only at the register inputs that the patch reached.
WRAP_PATCH_SPEF := build/flow/$(DESIGN)/wrap_patch/extraction/parasitics
wrap:
	test -f $(WRAP_PATCH_RESULTS)/6_final.odb
	signoff run $(WRAP_CONFIG) --only parasitics -D variant=wrap_patch -j $(ROUND_CORES) \
		--out build/flow/$(DESIGN)/wrap_patch/extraction
	test -s $(WRAP_PATCH_SPEF)/SS.spef && test -s $(WRAP_PATCH_SPEF)/FF.spef
	rm -rf $(WRAP_ROUND1_RESULTS) && mkdir -p $(WRAP_ROUND1_RESULTS)
	ECO_IN_DB=$(CURDIR)/$(WRAP_PATCH_RESULTS)/6_final.odb ECO_SPEF=$(CURDIR)/$(WRAP_PATCH_SPEF) \
		ECO_OUT=$(CURDIR)/$(WRAP_ROUND1_RESULTS) ECO_ROUND=wrap_round1 CORE_PERIOD_PS=941.176 ECO_SETUP_MARGIN=10 \
		ECO_HOLD_SCOPE=$(CURDIR)/$(WRAP_PATCH_RESULTS)/patch_endpoints.txt ECO_SCOPED_HOLD_MARGIN=15 \
		$(call orfs_variant,wrap_round1) run RUN_LOG_NAME_STEM=wrap_round1 RUN_SCRIPT=$(CURDIR)/eco/vt_round.tcl
	$(MAKE) --no-print-directory wrap-round2

# Second round: the launching registers too, as the ECO revision's second round does. Swaps
# move no wire, so the patched database's extraction stays exact for it. Run 27's first
# round ended at -10.5 ps on 4 endpoints after its ten passes. The round also swaps the
# drivers of slew misses (ECO_SLEW), two of which run 27's sign-off found on a patch net.
WRAP_ROUND1_RESULTS := build/flow/$(DESIGN)/wrap_round1/results
.PHONY: wrap-round2
wrap-round2:
	test -f $(WRAP_ROUND1_RESULTS)/6_final.odb
	rm -rf $(WRAP_RESULTS) && mkdir -p $(WRAP_RESULTS)
	ECO_IN_DB=$(CURDIR)/$(WRAP_ROUND1_RESULTS)/6_final.odb ECO_SPEF=$(CURDIR)/$(WRAP_PATCH_SPEF) \
		ECO_OUT=$(CURDIR)/$(WRAP_RESULTS) ECO_ROUND=wrap_round2 CORE_PERIOD_PS=941.176 ECO_SETUP_MARGIN=10 \
		ECO_REGISTERS=1 ECO_SLEW=1 \
		ECO_HOLD_SCOPE=$(CURDIR)/$(WRAP_PATCH_RESULTS)/patch_endpoints.txt ECO_SCOPED_HOLD_MARGIN=15 \
		$(call orfs_variant,wrap) run RUN_LOG_NAME_STEM=wrap_round2 RUN_SCRIPT=$(CURDIR)/eco/vt_round.tcl
	$(call orfs_variant,wrap) do-gds
	cp $(WRAP_SYNTH) $(ECO_REVISION)/6_final.sdc $(WRAP_PATCH_RESULTS)/scan_chains_cts.txt $(WRAP_RESULTS)/

# Checks of the revision against the 1.0625 GHz revision
WRAP_COMPARE = ECO_BASE_DB=$(ECO_REVISION)/6_final.odb ECO_DB=$(1) $(ECO_OPENROAD) $(2)
WRAP_DB ?= $(WRAP_RESULTS)/6_final.odb
wrap-checks: wrap-touched wrap-clock wrap-macros wrap-vt

wrap-touched:
	ECO_TOUCHED_LIMIT=1.0 $(call WRAP_COMPARE,$(WRAP_DB),eco/touched.tcl)

wrap-clock:
	$(call WRAP_COMPARE,$(WRAP_DB),eco/clock_cells.tcl)

wrap-macros:
	$(call WRAP_COMPARE,$(WRAP_DB),eco/macros.tcl)

wrap-vt:
	CHECK_DB=$(WRAP_DB) CHECK_VT_LIMIT=32 $(ECO_OPENROAD) scripts/check_vt_share.tcl

# Fault twins of the new checks
wrap-touched-fault wrap-clock-fault: SHELL := /bin/bash
wrap-touched-fault wrap-clock-fault: .SHELLFLAGS := -o pipefail -c
wrap-touched-fault:
	rm -rf $(ECO_CHECK_OUT)/wrap_touched_fault && mkdir -p $(ECO_CHECK_OUT)/wrap_touched_fault
	CASE_RESIZE_SHARE=1.5 CASE_SOURCE_DB=$(WRAP_DB) CASE_OUTPUT_DB=$(ECO_CHECK_OUT)/wrap_touched_fault/resized.odb \
		$(ECO_OPENROAD) tests/cases/eco_resize_cells.tcl
	! ECO_TOUCHED_LIMIT=1.0 $(call WRAP_COMPARE,$(ECO_CHECK_OUT)/wrap_touched_fault/resized.odb,eco/touched.tcl) \
		| tee $(ECO_CHECK_OUT)/wrap_touched_fault/check.log
	grep -q '^ECO TOUCHED FAIL: .*(limit 1.0%)' $(ECO_CHECK_OUT)/wrap_touched_fault/check.log
	@echo "wrap-touched-fault: the resized 1.5% was caught"

wrap-clock-fault:
	rm -rf $(ECO_CHECK_OUT)/wrap_clock_fault && mkdir -p $(ECO_CHECK_OUT)/wrap_clock_fault
	CASE_SOURCE_DB=$(WRAP_DB) CASE_OUTPUT_DB=$(ECO_CHECK_OUT)/wrap_clock_fault/resized.odb \
		$(ECO_OPENROAD) tests/cases/clock_buffer_resize.tcl
	! $(call WRAP_COMPARE,$(ECO_CHECK_OUT)/wrap_clock_fault/resized.odb,eco/clock_cells.tcl) \
		| tee $(ECO_CHECK_OUT)/wrap_clock_fault/check.log
	grep -q '^CLOCK CELLS FAIL: 1 of ' $(ECO_CHECK_OUT)/wrap_clock_fault/check.log
	@echo "wrap-clock-fault: the resized clock buffer was caught"

# Abstract and pin order against the 1.0625 GHz revision
# The patch keeps the outline, pins and supply straps, so both files must be equal byte for
# byte. The 1.0625 GHz revision's abstract is written here from its routed database.
WRAP_VIEWS := build/views/wrap
WRAP_VIEWS_COMPARE := build/views_compare
.PHONY: wrap-views-compare wrap-views-compare-fault
wrap-views-compare:
	test -f $(WRAP_VIEWS)/torus_ingress.lef && test -f $(WRAP_VIEWS)/torus_ingress_pins.txt
	rm -rf $(WRAP_VIEWS_COMPARE)/eco && mkdir -p $(WRAP_VIEWS_COMPARE)/eco
	VIEW_DB=$(ECO_REVISION)/6_final.odb VIEW_LEF=$(WRAP_VIEWS_COMPARE)/eco/torus_ingress.lef \
		VIEW_PINS=$(WRAP_VIEWS_COMPARE)/eco/torus_ingress_pins.txt \
		$(ECO_OPENROAD) -threads 1 scripts/views_abstract.tcl > $(WRAP_VIEWS_COMPARE)/eco/abstract.log
	WRAP_COMPARE_DIR=$(WRAP_VIEWS_COMPARE)/eco scripts/wrap_views_compare.sh $(WRAP_VIEWS)

# The comparison must fail on a pin moved by one track
wrap-views-compare-fault: SHELL := /bin/bash
wrap-views-compare-fault: .SHELLFLAGS := -o pipefail -c
wrap-views-compare-fault:
	rm -rf $(WRAP_VIEWS_COMPARE)/fault && mkdir -p $(WRAP_VIEWS_COMPARE)/fault
	cp $(WRAP_VIEWS)/torus_ingress.lef $(WRAP_VIEWS)/torus_ingress_pins.txt $(WRAP_VIEWS_COMPARE)/fault/
	tests/cases/lef_move_pin.sh $(WRAP_VIEWS_COMPARE)/fault/torus_ingress.lef
	! WRAP_COMPARE_DIR=$(WRAP_VIEWS_COMPARE)/eco scripts/wrap_views_compare.sh $(WRAP_VIEWS_COMPARE)/fault \
		| tee $(WRAP_VIEWS_COMPARE)/fault/check.log
	grep -q '^WRAP VIEWS FAIL: torus_ingress.lef differs' $(WRAP_VIEWS_COMPARE)/fault/check.log
	@echo "wrap-views-compare-fault: the moved pin was caught"

# Placement picture of the patch, its cells in black
WRAP_PICTURE_MARK := wrap_eco_* u_csr.cfg_wrap* u_buffer.route_wrap*
.PHONY: wrap-picture
wrap-picture:
	test -f $(WRAP_PATCH_RESULTS)/6_final.odb
	PICTURE_DB=$(WRAP_PATCH_RESULTS)/6_final.odb PICTURE_BOXES=$(WRAP_WORK)/patch_boxes.txt PICTURE_MARK='$(WRAP_PICTURE_MARK)' \
		openroad -no_init -no_splash -exit eco/wrap_boxes.tcl
	klayout -zz -r eco/wrap_picture.py -rd boxes=$(WRAP_WORK)/patch_boxes.txt -rd out=$(WRAP_WORK)/wrap_patch.png

# Setup of the patch before its detailed route (eco/wrap_judge.tcl), on JUDGE_DB
JUDGE_DB ?= $(WRAP_PATCH_RESULTS)/6_final.odb
.PHONY: wrap-judge
wrap-judge:
	WRAP_JUDGE_DB=$(CURDIR)/$(JUDGE_DB) JUDGE_SPEF=$(CURDIR)/$(ROUND_SPEF) CORE_PERIOD_PS=941.176 \
		$(call orfs_variant,wrap_judge) run RUN_LOG_NAME_STEM=wrap_judge RUN_SCRIPT=$(CURDIR)/eco/wrap_judge.tcl
