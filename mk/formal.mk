# FORMAL: SURVIVING ADDER MUTANTS

FORMAL_DIR := build/formal
# SBY stops a task at 300 s (timeout in formal/fp32_add_mutants.sby) and calls it TIMEOUT, a
# failure here; this hard limit kills a hung run.
FORMAL_HARD_LIMIT_S := 420
FORMAL_EQUIVALENT := m90 m97
FORMAL_NEGATIVE := neg_i2
FORMAL_PASSES := $(foreach task,$(FORMAL_EQUIVALENT),$(FORMAL_DIR)/$(task).pass)
FORMAL_FAILS := $(foreach task,$(FORMAL_NEGATIVE),$(FORMAL_DIR)/$(task).fail)

# Every call runs all three again (about 30 s); a record is written only on the expected verdict.
.PHONY: prove-mutants $(FORMAL_PASSES) $(FORMAL_FAILS)

# prove-mutants: unbounded proofs (ABC PDR; counterexamples replayed on z3, never yices) that the
# sign-off mutation check's survivors 90 and 97 in rtl/inr_fp32_add.sv cannot change the adder's
# result: the mutant and the original get the same operands and gated clocks (toggling freely),
# start from free power-up contents, and give the same result whenever S3 holds a sum of operands.
# Both mutants change only the count for a total of exactly 1, which the adder never makes. The
# same check must find a counterexample for neg_i2 (25 -> 24 for a total of 4, which a subtraction
# makes), or the target fails.
prove-mutants: $(FORMAL_PASSES) $(FORMAL_FAILS)

$(FORMAL_PASSES): $(FORMAL_DIR)/%.pass:
	sh formal/run.sh $* pass $(FORMAL_DIR) $(FORMAL_HARD_LIMIT_S)

$(FORMAL_FAILS): $(FORMAL_DIR)/%.fail:
	sh formal/run.sh $* fail $(FORMAL_DIR) $(FORMAL_HARD_LIMIT_S)
