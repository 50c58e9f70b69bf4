# Revision 1.1: wraparound enable

# The frozen RTL and testbench stay as released. The change is a patch applied to a copy,
# and design_wrap.json names the patched files.
WRAP_PATCH := eco/wrap.patch
WRAP_SRC := build/wrap/src
WRAP_DESIGN := design_wrap.json
WRAP_RTL = $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(WRAP_DESIGN)"))["files"]))')
WRAP_SYNTH := build/flow/$(DESIGN)/wrap_synth/results/1_2_yosys.v

.PHONY: wrap-source wrap-synth

# Copy the frozen sources and apply the patch
wrap-source:
	rm -rf $(WRAP_SRC) && mkdir -p $(WRAP_SRC)
	cp -r rtl tb $(WRAP_SRC)/
	patch -s -p1 -d $(WRAP_SRC) < $(WRAP_PATCH)

# Synthesize the patched RTL
# This netlist is the one that equiv compares the revision with, and the source of the new
# registers' names.
wrap-synth: wrap-source
	$(MAKE) --no-print-directory FLOW_VARIANT=wrap_synth RTL_FILES="$(WRAP_RTL)" $(WRAP_SYNTH)
