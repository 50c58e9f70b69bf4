# Protocol models

MODEL_CHECK := sh murphi/check.sh

# The pipeline model does not fit the time limit with every input at once.
# The default runs grants, releases and protocol errors with the enable high,
# and this setting lets the enable fall with both output VCs kept instead.
MODEL_ENABLE_LOW := GRANTS=0 ERRORS=0 ENABLE_LOW=1

.PHONY: model model-faults model-tools

model-tools:
	@command -v rumur >/dev/null || { echo "model: rumur not found, install the Debian package rumur"; exit 1; }
	@command -v gcc >/dev/null || { echo "model: gcc not found, install the Debian package gcc"; exit 1; }
	@command -v timeout >/dev/null || { echo "model: timeout not found, install the Debian package coreutils"; exit 1; }

# Staging depths 3 and 2 of the pipeline model, each with both settings
model: model-tools
	$(MODEL_CHECK) murphi/messages.m messages pass
	$(MODEL_CHECK) murphi/pipeline.m pipeline pass
	$(MODEL_CHECK) murphi/pipeline.m pipeline_enable pass $(MODEL_ENABLE_LOW)
	$(MODEL_CHECK) murphi/pipeline.m pipeline_depth2 pass STAGE_DEPTH=2
	$(MODEL_CHECK) murphi/pipeline.m pipeline_depth2_enable pass STAGE_DEPTH=2 $(MODEL_ENABLE_LOW)

# Each planted fault must be caught, so that the checks are seen to fail.
# The pipeline faults run with both output VCs kept, where no release can
# be reported ahead of them.
model-faults: model-tools
	$(MODEL_CHECK) murphi/messages.m messages_fault1 "at most one owner" FAULT=1
	$(MODEL_CHECK) murphi/messages.m messages_fault2 "VC credits conserved\\|does not own the VC" FAULT=2
	$(MODEL_CHECK) murphi/messages.m messages_fault3 "passed over without bound" FAULT=3
	$(MODEL_CHECK) murphi/messages.m messages_fault4 "grant to a block that did not request" FAULT=4
	$(MODEL_CHECK) murphi/messages.m messages_fault5 "grant to a block that did not request" FAULT=5
	$(MODEL_CHECK) murphi/messages.m messages_fault6 "passed over without bound" FAULT=6
	$(MODEL_CHECK) murphi/pipeline.m pipeline_fault1 "staged plus in flight\\|not refilled within one cycle" FAULT=1 $(MODEL_ENABLE_LOW)
	$(MODEL_CHECK) murphi/pipeline.m pipeline_fault2 "not refilled within one cycle" FAULT=2 $(MODEL_ENABLE_LOW)
	$(MODEL_CHECK) murphi/pipeline.m pipeline_fault3 "head staging overflow\\|slice staging entry overwritten" FAULT=3 $(MODEL_ENABLE_LOW)
	$(MODEL_CHECK) murphi/pipeline.m pipeline_fault4 "VC credits conserved" FAULT=4 $(MODEL_ENABLE_LOW)
	$(MODEL_CHECK) murphi/pipeline.m pipeline_fault5 "counter below zero" FAULT=5 $(MODEL_ENABLE_LOW)
	$(MODEL_CHECK) murphi/pipeline.m pipeline_fault6 "head takes an output VC that is not owned and idle" FAULT=6 $(MODEL_ENABLE_LOW)
	$(MODEL_CHECK) murphi/pipeline.m pipeline_fault7 "one cycle behind the column\\|reads an empty staging entry" FAULT=7 $(MODEL_ENABLE_LOW)
	$(MODEL_CHECK) murphi/pipeline.m pipeline_fault8 "one cycle behind the column\\|slice staging entry\\|out of order" FAULT=8 $(MODEL_ENABLE_LOW)
	$(MODEL_CHECK) murphi/pipeline.m pipeline_release_rule "output VC given up while the registered pick is sent on it" RELEASE_RULE=0
