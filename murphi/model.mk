# Protocol models

MODEL_CHECK := sh murphi/check.sh

.PHONY: model model-faults model-tools

model-tools:
	@command -v rumur >/dev/null || { echo "model: rumur not found, install the Debian package rumur"; exit 1; }
	@command -v gcc >/dev/null || { echo "model: gcc not found, install the Debian package gcc"; exit 1; }
	@command -v timeout >/dev/null || { echo "model: timeout not found, install the Debian package coreutils"; exit 1; }

# Depth 1 to 3 of the pipeline model are checked for safety; depth 1 misses throughput.
# The ring of 5 lets one VC stream, which the refill priority needs, and it
# takes about 250 s of the 300 s limit.
model: model-tools
	$(MODEL_CHECK) murphi/messages.m messages pass
	$(MODEL_CHECK) murphi/pipeline.m pipeline pass
	$(MODEL_CHECK) murphi/pipeline.m pipeline_depth1 pass STAGE_DEPTH=1
	$(MODEL_CHECK) murphi/pipeline.m pipeline_depth3 pass STAGE_DEPTH=3
	$(MODEL_CHECK) murphi/pipeline.m pipeline_ring5 pass RING=5

# Each planted fault must be caught, so that the checks are seen to fail.
model-faults: model-tools
	$(MODEL_CHECK) murphi/messages.m messages_fault1 "at most one owner" FAULT=1
	$(MODEL_CHECK) murphi/messages.m messages_fault2 "VC credits conserved\\|does not own the VC" FAULT=2
	$(MODEL_CHECK) murphi/messages.m messages_fault3 "passed over without bound" FAULT=3
	$(MODEL_CHECK) murphi/messages.m messages_fault4 "grant to a block that did not request" FAULT=4
	$(MODEL_CHECK) murphi/messages.m messages_fault5 "grant to a block that did not request" FAULT=5
	$(MODEL_CHECK) murphi/messages.m messages_fault6 "passed over without bound" FAULT=6
	$(MODEL_CHECK) murphi/pipeline.m pipeline_fault1 "staged plus in flight" FAULT=1
	$(MODEL_CHECK) murphi/pipeline.m pipeline_fault2 "not refilled within one cycle" FAULT=2 RING=5
	$(MODEL_CHECK) murphi/pipeline.m pipeline_fault3 "head staging overflow" FAULT=3
	$(MODEL_CHECK) murphi/pipeline.m pipeline_fault4 "VC credits conserved" FAULT=4
