# Protocol models

MODEL_DIR      := model
MODEL_BUILD    := build/model
MODEL_THREADS  ?= 2
MODEL_SECONDS  ?= 300

# The message model is also checked at these bank counts, as copies with
# BANK_COUNT replaced. A loaded copy starts every bucket with a record and
# issues one more record a bank, so that every bank can reach the pool.
# A loaded copy gives each bank one pool credit, because with two the
# four-bank copy ran close to MODEL_SECONDS.
MODEL_BANKS        ?= 3 4
MODEL_LOADED_BANKS ?= 4
MODEL_LOADED_SET   ?= BUCKET_COUNT=1 PRELOAD=1 POOL_CREDITS=1

MODEL_COPIES := $(MODEL_BANKS:%=bank_pool_b%) $(MODEL_LOADED_BANKS:%=bank_pool_loaded_b%)
MODEL_NAMES  := bank_pool bank_pipeline $(MODEL_COPIES)

# The pool model settles in a final state, so only a state with no rule at
# all is a deadlock there. Every pipeline state has an edge, so a state whose
# every edge leads back to itself is one.
$(MODEL_BUILD)/bank_pool.c:      MODEL_DEADLOCK := stuck
$(MODEL_BUILD)/bank_pool_%.c:    MODEL_DEADLOCK := stuck
$(MODEL_BUILD)/bank_pipeline.c:  MODEL_DEADLOCK := stuttering

.PHONY: model model-tool model-copies $(MODEL_NAMES:%=model-%)
.PRECIOUS: $(MODEL_BUILD)/bank_pool_b%.m $(MODEL_BUILD)/bank_pool_loaded_b%.m
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin

model: $(MODEL_NAMES:%=model-%)

# Install the model checker on a machine that lacks it
model-tool:
	@command -v rumur >/dev/null 2>&1 || { apt-get update && apt-get install -y rumur; }

# Write the copies on every run, since their constants come from make
# variables. The generator leaves an unchanged copy alone.
model-copies:

$(MODEL_BUILD)/bank_pool_b%.m: $(MODEL_DIR)/bank_pool.m $(MODEL_DIR)/set_constants.sh model-copies
	@mkdir -p $(MODEL_BUILD)
	sh $(MODEL_DIR)/set_constants.sh $< $@ BANK_COUNT=$*

$(MODEL_BUILD)/bank_pool_loaded_b%.m: $(MODEL_DIR)/bank_pool.m $(MODEL_DIR)/set_constants.sh model-copies
	@mkdir -p $(MODEL_BUILD)
	sh $(MODEL_DIR)/set_constants.sh $< $@ BANK_COUNT=$* RECORD_LIMIT=$$((2 * $*)) $(MODEL_LOADED_SET)

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | model-tool
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection $(MODEL_DEADLOCK) --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m | model-tool
	rumur --threads $(MODEL_THREADS) --deadlock-detection $(MODEL_DEADLOCK) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# Run a verifier and pass only on its own summary line
$(MODEL_NAMES:%=model-%): model-%: $(MODEL_BUILD)/%.bin
	@echo "model $*: running, limit $(MODEL_SECONDS) s"
	@status=0; timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	grep -A3 '^State Space Explored' $(MODEL_BUILD)/$*.log | sed -n 3p; \
	if [ $$status -eq 124 ]; then echo "model $*: FAIL, over $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  grep -m1 -A2 'error trace for the error' $(MODEL_BUILD)/$*.log; \
	  echo "model $*: FAIL, see $(MODEL_BUILD)/$*.log"; exit 1; fi; \
	echo "model $*: PASS"
