# Murphi models of the L2 link and the grant pipeline, run by make model

MURPHI_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MURPHI_BUILD ?= build/murphi
MURPHI_MODELS := l2_link grant_pipeline grant_pipeline_atomic
MURPHI_THREADS := 4

# One budget for all verifier runs together, so that make model stays within
# five minutes with its compilations.
MURPHI_TIME_LIMIT ?= 270

# The grant pipeline has a clock rule that always fires, so its deadlock check
# is the liveness property in the model. Unpacked states make its liveness
# pass about a tenth faster, in more memory.
MURPHI_DEADLOCK_l2_link := stuck
MURPHI_DEADLOCK_grant_pipeline := off
MURPHI_DEADLOCK_grant_pipeline_atomic := off
MURPHI_FLAGS_grant_pipeline := --pack-state off

MURPHI_VERIFIERS := $(foreach m,$(MURPHI_MODELS),$(MURPHI_BUILD)/$(m).verifier)

.PHONY: model model-verifiers
model-verifiers: $(MURPHI_VERIFIERS)

# The three verifiers compile side by side, each on one core.
model:
	@$(MAKE) --no-print-directory -j 3 model-verifiers
	@left=$(MURPHI_TIME_LIMIT); \
	for m in $(MURPHI_MODELS); do \
	  log=$(MURPHI_BUILD)/$$m.log; \
	  echo "model $$m"; \
	  start=$$(date +%s); \
	  timeout $$left $(MURPHI_BUILD)/$$m.verifier > $$log 2>&1; \
	  status=$$?; \
	  left=$$((left - $$(date +%s) + start)); \
	  grep -E "states, .* rules fired" $$log; \
	  if [ $$status -eq 124 ] || [ $$left -le 0 ]; then \
	    echo "model $$m: FAILED, time limit of $(MURPHI_TIME_LIMIT) s for all models reached"; \
	    exit 1; \
	  fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $$log; then \
	    grep -E "failed|violated|not hit|error" $$log | head -5; \
	    echo "model $$m: FAILED (exit $$status), trace in $$log"; \
	    exit 1; \
	  fi; \
	  echo "model $$m: passed"; \
	done; \
	echo "models: $$(($(MURPHI_TIME_LIMIT) - left)) s of $(MURPHI_TIME_LIMIT) s used"

# The final revision's model is the grant pipeline with ATOMICS set.
$(MURPHI_BUILD)/grant_pipeline_atomic.m: $(MURPHI_DIR)/grant_pipeline.m
	@mkdir -p $(MURPHI_BUILD)
	sed 's/^  ATOMICS: false;/  ATOMICS: true;/' $< > $@
	@grep -q '^  ATOMICS: true;' $@ || { echo "ATOMICS constant not found in $<"; exit 1; }

$(MURPHI_BUILD)/%.c: $(MURPHI_DIR)/%.m
	@command -v rumur > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(MURPHI_BUILD)
	rumur --threads $(MURPHI_THREADS) --deadlock-detection $(MURPHI_DEADLOCK_$*) $(MURPHI_FLAGS_$*) --output $@ $<

$(MURPHI_BUILD)/grant_pipeline_atomic.c: $(MURPHI_BUILD)/grant_pipeline_atomic.m
	@command -v rumur > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	rumur --threads $(MURPHI_THREADS) --deadlock-detection off $(MURPHI_FLAGS_grant_pipeline) --output $@ $<

$(MURPHI_BUILD)/%.verifier: $(MURPHI_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread
