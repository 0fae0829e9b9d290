# Protocol models

MODEL_BUILD := build/model
MODEL_THREADS ?= 4
MODEL_NAMES := ring_messages stop_pipeline stop_updates
MODEL_CC ?= cc
MODEL_CPP ?= cpp

.PHONY: model $(MODEL_NAMES:%=model-%)
.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

# Run the models one at a time, since each verifier takes all its threads
.NOTPARALLEL: model

model: $(MODEL_NAMES:%=model-%)

# Take in the shared part of the stop models with the C preprocessor, since
# Murphi has no include.  Traditional mode leaves the apostrophes in Murphi
# comments alone, and -undef keeps names such as unix from being replaced.
$(MODEL_BUILD)/%.m: model/%.m model/stop_common.m
	@mkdir -p $(MODEL_BUILD)
	$(MODEL_CPP) -x c -P -traditional-cpp -undef -nostdinc -o $@ $<

# Generate each verifier with a pinned thread count
$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --threads $(MODEL_THREADS) --output $@ $<

# Compile without host tuning, since -mcx16 is all the verifier needs
$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# Run each model and fail on any error it reports
$(MODEL_NAMES:%=model-%): model-%: $(MODEL_BUILD)/%.verifier
	@echo "model: checking $*"
	@if ./$< > $(MODEL_BUILD)/$*.log 2>&1 && grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  grep -E "states, .* rules fired" $(MODEL_BUILD)/$*.log; \
	  echo "model: $* passed"; \
	else \
	  grep -v "states explored\|liveness constraints" $(MODEL_BUILD)/$*.log | tail -n 60; \
	  echo "model: $* FAILED, see $(MODEL_BUILD)/$*.log"; \
	  exit 1; \
	fi
