# Murphi models of the ordering protocol (outside CI)

MODEL_DIR ?= build/model/murphi
MODEL_THREADS ?= 2
MODEL_LIMIT ?= 300

# The pipeline's full state space does not end within the limit, so it is
# searched to a depth of 14 cycles.
PIPELINE_BOUND = --bound 14

.PHONY: model model-bad

# Generate, compile and run one model with BREAK set to $(2) and the size
# changes in $(3), with rumur options $(4); the run must end within the limit.
define model_run
	@mkdir -p $(MODEL_DIR)
	@sed -e 's/^  BREAK: [0-9]*;/  BREAK: $(2);/' $(3) model/murphi/$(1).m > $(MODEL_DIR)/$(1)_$(2).m
	@echo "model: $(1) with BREAK $(2)"
	@rumur --quiet --threads $(MODEL_THREADS) --pack-state off $(4) --output $(MODEL_DIR)/$(1)_$(2).c $(MODEL_DIR)/$(1)_$(2).m
	@gcc -O2 -mcx16 -o $(MODEL_DIR)/$(1)_$(2) $(MODEL_DIR)/$(1)_$(2).c -lpthread
	@timeout $(MODEL_LIMIT) $(MODEL_DIR)/$(1)_$(2) > $(MODEL_DIR)/$(1)_$(2).log 2>&1; echo $$? > $(MODEL_DIR)/$(1)_$(2).rc
	@grep -v '^	 thread' $(MODEL_DIR)/$(1)_$(2).log | grep -A2 -E 'error trace for|^Status|State Space' | grep -v '^--' | grep -v '^$$' || true
endef

# Each run must end in time with no error found.
model:
	$(call model_run,messages,0)
	@test "$$(cat $(MODEL_DIR)/messages_0.rc)" = 0 && grep -q 'No error found' $(MODEL_DIR)/messages_0.log
	$(call model_run,release_pipeline,0,,$(PIPELINE_BOUND))
	@test "$$(cat $(MODEL_DIR)/release_pipeline_0.rc)" = 0 && grep -q 'No error found' $(MODEL_DIR)/release_pipeline_0.log
	@echo "model: both models pass"

# Each broken rule must give its own error: a drain that ends early, no stop
# for a new ID, and no mask after a grant.
model-bad:
	$(call model_run,messages,1)
	@grep -q -E 'dropped outside the drain|does not own it|beyond its pool' $(MODEL_DIR)/messages_1.log
	$(call model_run,messages,2,-e 's/^  IDS: 2;/  IDS: 3;/' -e 's/^  TOTAL_BURSTS: 2;/  TOTAL_BURSTS: 4;/' -e 's/^  RESETS: 1;/  RESETS: 0;/')
	@grep -q 'other requests pass it' $(MODEL_DIR)/messages_2.log
	$(call model_run,release_pipeline,1,,$(PIPELINE_BOUND))
	@grep -q -E 'released twice|before it was written|with no head' $(MODEL_DIR)/release_pipeline_1.log
	@echo "model-bad: every broken rule was found"
