# Protocol models

MODEL_DIR      := model
MODEL_BUILD    := build/model
MODEL_NAMES    := bank_pool bank_pipeline
MODEL_THREADS  ?= 2
MODEL_SECONDS  ?= 300

# The pool model settles in a final state, so only a state with no rule at
# all is a deadlock there. Every pipeline state has an edge, so a state whose
# every edge leads back to itself is one.
MODEL_DEADLOCK_bank_pool     := stuck
MODEL_DEADLOCK_bank_pipeline := stuttering

.PHONY: model model-tool $(MODEL_NAMES:%=model-%)
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin

model: $(MODEL_NAMES:%=model-%)

# Install the model checker on a machine that lacks it
model-tool:
	@command -v rumur >/dev/null 2>&1 || { apt-get update && apt-get install -y rumur; }

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | model-tool
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection $(MODEL_DEADLOCK_$*) --output $@ $<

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
