# FORMAL: SURVIVING MUTANTS

FORMAL_DIR := build/formal
# SBY stops a task at 300 s (timeout in the .sby files) and calls it TIMEOUT, a failure here; this
# hard limit kills a hung run.
FORMAL_HARD_LIMIT_S := 420
FORMAL_PROVED := m90 m97 m25 stream stream_min_contributors pacer pacer_m22
FORMAL_REFUTED := neg_i2 neg_row0 m25_free stream_dropped pacer_m109 pacer_m9 pacer_m22_free pacer_m5
FORMAL_PASSES := $(foreach task,$(FORMAL_PROVED),$(FORMAL_DIR)/$(task).pass)
FORMAL_FAILS := $(foreach task,$(FORMAL_REFUTED),$(FORMAL_DIR)/$(task).fail)

# Every call runs all fifteen again (about a minute); a record is written only on the expected
# verdict.
.PHONY: prove-mutants $(FORMAL_PASSES) $(FORMAL_FAILS)

# prove-mutants: unbounded proofs (ABC PDR; counterexamples replayed on z3, never yices) that the
# sign-off mutation check's survivors 90 and 97 in rtl/inr_fp32_add.sv cannot change the adder's
# result: the mutant and the original get the same operands and gated clocks (toggling freely),
# start from free power-up contents, and give the same result whenever S3 holds a sum of operands.
# Both mutants change only the count for a total of exactly 1, which the adder never makes. The
# same check must find a counterexample for neg_i2 (25 -> 24 for a total of 4, which a subtraction
# makes), or the target fails.
#
# The slice's drain queue survivor in rtl/inr_drain_queue.sv (entry 1, row bit 1, stuck at 0; number 25
# of the check's draw until the credit pacer joined the slice, 23 since) is proved by
# k-induction on z3 to leave every valid head of the drain queue unchanged, when row[1:0] of each
# push counts the pushes since reset. It must fail for neg_row0 (row bit 0 of entry 1 stuck at 0)
# and for m25_free (that survivor with the rows left free). stream proves by PDR that the slot
# controller's drain sequencer, the command register and the reset pipeline give every slice such a
# stream, and stream_min_contributors the same with the min_contributors revision's command
# register; stream_dropped, which loses one row of each slot, must fail.
#
# The credit pacer's survivors in rtl/inr_credit_pacer.sv are checked by PDR against a model of
# the ingress pacing rules, with every input free, including the lag's every-eighth-beat decrement. pacer proves that the pacer's in_credit equals
# the model's in every cycle after a reset. The survivor that leaves a lag of 8 where a drain pays
# off a lag of 6 or less (pacer_m109), the one that never returns a held credit (pacer_m9) and
# the drain_priority slice's survivor that never finds the eighth beat (pacer_m5) must each fail
# there. The survivor whose lag is not cleared by reset (pacer_m22) is proved equal
# when, as in the slice, the drain queue is empty in every cycle after a reset cycle and every
# reset lasts at least 40 cycles. pacer_m22_free, the same survivor without those rules, must fail.
prove-mutants: $(FORMAL_PASSES) $(FORMAL_FAILS)

$(FORMAL_DIR)/stream_min_contributors.pass: eco-src-min_contributors

$(FORMAL_PASSES): $(FORMAL_DIR)/%.pass:
	sh formal/run.sh $* pass $(FORMAL_DIR) $(FORMAL_HARD_LIMIT_S)

$(FORMAL_FAILS): $(FORMAL_DIR)/%.fail:
	sh formal/run.sh $* fail $(FORMAL_DIR) $(FORMAL_HARD_LIMIT_S)

# TIMEOUT STATUS
# The bench sees STATUS bit 1 only at the APB port, where no trial can be told to put the timeout
# record's write and the clearing write in the same clk cycle. timeout_seen proves by PDR, on the
# patched register file with every input free, that such a set wins, and with the reset, the set
# alone, the clear alone and the hold the bit's whole next state. timeout_seen_queue proves on the
# patched event queue that timeout_written is high in exactly the cycles whose edge stores a record
# with timeout set. Their twins, the clear in front of the set and timeout_written a cycle late,
# must each fail on those assertions alone. The four jobs take about 8 s.
prove-mutants: prove-timeout-status

TIMEOUT_STATUS_PASSES := $(FORMAL_DIR)/timeout_seen.pass $(FORMAL_DIR)/timeout_seen_queue.pass
TIMEOUT_STATUS_FAILS := $(FORMAL_DIR)/timeout_seen_clear_wins.fail $(FORMAL_DIR)/timeout_seen_queue_late.fail

.PHONY: prove-timeout-status $(TIMEOUT_STATUS_PASSES) $(TIMEOUT_STATUS_FAILS)

prove-timeout-status: $(TIMEOUT_STATUS_PASSES) $(TIMEOUT_STATUS_FAILS)

$(TIMEOUT_STATUS_PASSES): $(FORMAL_DIR)/%.pass: eco-src-timeout_status
	sh formal/timeout_seen.sh $* pass $(FORMAL_DIR) $(FORMAL_HARD_LIMIT_S)

$(TIMEOUT_STATUS_FAILS): $(FORMAL_DIR)/%.fail: eco-src-timeout_status
	sh formal/timeout_seen.sh $* fail $(FORMAL_DIR) $(FORMAL_HARD_LIMIT_S)
