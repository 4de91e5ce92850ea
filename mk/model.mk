# PROTOCOL MODELS

MODEL_DIR := build/model
MODEL_THREADS ?= 2
MODEL_TIME_LIMIT ?= 300
MODEL_NAMES := slice_pipeline slot_protocol
MODEL_MUTANTS_slice_pipeline := 1 2 3 4 5
MODEL_MUTANTS_slot_protocol := 1 2 3 4

.PHONY: model model-mutants

model: $(foreach name,$(MODEL_NAMES),$(MODEL_DIR)/$(name).pass)

# A run passes only on exit 0 and the checker's own closing line.
$(MODEL_DIR)/%.pass: model/%.m mk/model.mk
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --pack-state off --deadlock-detection off --output $(MODEL_DIR)/$*.c $<
	cc -O2 -mcx16 -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1 || { tail -40 $(MODEL_DIR)/$*.log; exit 1; }
	grep -q 'No error found' $(MODEL_DIR)/$*.log
	grep 'states, ' $(MODEL_DIR)/$*.log | tee $@

# Each planted fault must make its model fail with an error trace.
# With two slots and two tags a reused tag always waits on its own slot, so the
# late free_valid shows only with one slot.
MODEL_SIZE_slot_protocol_mutant1 := -e 's/^  SLOTS : 2;/  SLOTS : 1;/'

MODEL_MUTANT_RUNS := $(foreach name,$(MODEL_NAMES),$(foreach number,$(MODEL_MUTANTS_$(name)),$(MODEL_DIR)/$(name)_mutant$(number).fail))

model-mutants: $(MODEL_MUTANT_RUNS)

$(MODEL_DIR)/%.fail: mk/model.mk $(wildcard model/*.m)
	@mkdir -p $(MODEL_DIR)
	sed -e 's/^  MUTANT : 0;/  MUTANT : $(lastword $(subst _mutant, ,$*));/' $(MODEL_SIZE_$*) model/$(firstword $(subst _mutant, ,$*)).m > $(MODEL_DIR)/$*.m
	grep -q '^  MUTANT : [1-9]' $(MODEL_DIR)/$*.m
	rumur --threads $(MODEL_THREADS) --pack-state off --deadlock-detection off --output $(MODEL_DIR)/$*.c $(MODEL_DIR)/$*.m
	cc -O2 -mcx16 -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	if timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1; then echo "$*: no error found"; exit 1; fi
	grep -q 'error trace for' $(MODEL_DIR)/$*.log
	grep -A2 'error trace for' $(MODEL_DIR)/$*.log | tail -1 | tee $@
