# Protocol models

BUILD ?= build
MODEL_BUILD := $(BUILD)/model
MODELS := snoop_protocol directory_pipeline ring_reservation
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300

.PHONY: model model-counterexamples

# Check every model with its chosen rules, the ring with the bridge as the destination at full size, and the
# directory pipeline's progress with five snoops of one region and, smaller, with every run's end
model:
	@failed=0; \
	for name in $(MODELS); do \
	  MODEL_THREADS=$(MODEL_THREADS) MODEL_TIMEOUT=$(MODEL_TIMEOUT) \
	    sh model/run_model.sh $(MODEL_BUILD) pass $$name $$name || failed=1; \
	done; \
	MODEL_THREADS=$(MODEL_THREADS) MODEL_TIMEOUT=$(MODEL_TIMEOUT) \
	  sh model/run_model.sh $(MODEL_BUILD) pass ring_bridge ring_reservation \
	  BRIDGE_DESTINATION=true POSITION_COUNT=18 || failed=1; \
	MODEL_THREADS=$(MODEL_THREADS) MODEL_TIMEOUT=$(MODEL_TIMEOUT) \
	  sh model/run_model.sh $(MODEL_BUILD) pass pipeline_progress directory_pipeline \
	  CHECK_PROGRESS=true STOP_COUNT=1 WAY_COUNT=1 REGION_COUNT=2 ENTRY_COUNT=4 REPLAY_DEPTH=4 \
	  REQUEST_LIMIT=2 SNOOP_LIMIT=5 || failed=1; \
	MODEL_THREADS=$(MODEL_THREADS) MODEL_TIMEOUT=$(MODEL_TIMEOUT) \
	  sh model/run_model.sh $(MODEL_BUILD) pass pipeline_ends directory_pipeline \
	  CHECK_PROGRESS=true CHECK_ENDS=true WAY_COUNT=1 REGION_COUNT=2 REQUEST_LIMIT=2 SNOOP_LIMIT=4 || failed=1; \
	if [ $$failed -ne 0 ]; then echo "model: FAIL"; exit 1; fi; \
	echo "model: PASS"

# Reproduce each counterexample with the rule that it broke, and the variant runs beside them.
# One thread keeps each trace the shortest one and the same from run to run.
model-counterexamples:
	@mkdir -p $(MODEL_BUILD)/counterexamples
	@grep -v -e '^#' -e '^$$' model/counterexamples.list > $(MODEL_BUILD)/counterexamples/runs; \
	failed=0; \
	while read expect name model settings; do \
	  MODEL_THREADS=1 MODEL_TIMEOUT=$(MODEL_TIMEOUT) \
	    sh model/run_model.sh $(MODEL_BUILD)/counterexamples $$expect $$name $$model $$settings < /dev/null \
	    || failed=1; \
	done < $(MODEL_BUILD)/counterexamples/runs; \
	if [ $$failed -ne 0 ]; then echo "model-counterexamples: FAIL"; exit 1; fi; \
	echo "model-counterexamples: PASS"
