# ECO checks

.PHONY: eco-checks eco-touched eco-macros eco-vt eco-touched-fault eco-macros-fault eco-liberty-ratio

ECO_OPENROAD = openroad -no_init -no_splash -exit
ECO_CHECK_OUT := build/checks/eco

# Compare the ECO database with the routed base
ECO_BASE_DB ?= $(ECO_SOURCE)/6_final.odb
ECO_DB ?= $(ECO_RESULTS)/6_final.odb
ECO_COMPARE = ECO_BASE_DB=$(ECO_BASE_DB) ECO_DB=$(1) $(ECO_OPENROAD) $(2)

# Run the fault twins in bash
# Each expects its check to fail, so the check's own status has to survive the pipe to tee.
eco-touched-fault eco-macros-fault: SHELL := /bin/bash
eco-touched-fault eco-macros-fault: .SHELLFLAGS := -o pipefail -c

eco-checks: eco-touched eco-macros eco-vt

# Count the touched instances, at most 4% of the base
eco-touched:
	$(call ECO_COMPARE,$(ECO_DB),eco/touched.tcl)

eco-touched-fault:
	rm -rf $(ECO_CHECK_OUT)/touched_fault && mkdir -p $(ECO_CHECK_OUT)/touched_fault
	CASE_SOURCE_DB=$(ECO_DB) CASE_OUTPUT_DB=$(ECO_CHECK_OUT)/touched_fault/resized.odb \
		$(ECO_OPENROAD) tests/cases/eco_resize_cells.tcl
	! $(call ECO_COMPARE,$(ECO_CHECK_OUT)/touched_fault/resized.odb,eco/touched.tcl) \
		| tee $(ECO_CHECK_OUT)/touched_fault/check.log
	grep -q '^ECO TOUCHED FAIL: .*(limit 4.0%)' $(ECO_CHECK_OUT)/touched_fault/check.log
	@echo "eco-touched-fault: the resized 5% was caught"

# Check that every macro keeps its place and orientation
eco-macros:
	$(call ECO_COMPARE,$(ECO_DB),eco/macros.tcl)

eco-macros-fault:
	rm -rf $(ECO_CHECK_OUT)/macros_fault && mkdir -p $(ECO_CHECK_OUT)/macros_fault
	CASE_SOURCE_DB=$(ECO_DB) CASE_OUTPUT_DB=$(ECO_CHECK_OUT)/macros_fault/sram_moved.odb \
		$(ECO_OPENROAD) tests/cases/eco_sram_moved.tcl
	! $(call ECO_COMPARE,$(ECO_CHECK_OUT)/macros_fault/sram_moved.odb,eco/macros.tcl) \
		| tee $(ECO_CHECK_OUT)/macros_fault/check.log
	grep -q '^ECO MACROS FAIL: 1 of .* macros differ' $(ECO_CHECK_OUT)/macros_fault/check.log
	@echo "eco-macros-fault: the moved SRAM was caught"

# Check the SLVT share of the ECO database
eco-vt:
	CHECK_DB=$(ECO_DB) CHECK_VT_LIMIT=32 $(ECO_OPENROAD) scripts/check_vt_share.tcl

# Measure the FF and SS to TT delay ratios of the kit's Liberty
eco-liberty-ratio:
	$(PYTHON_EXE) eco/liberty_ratio.py --lib-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM --corner FF
	$(PYTHON_EXE) eco/liberty_ratio.py --lib-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM --corner SS
