# LANDING CHECKS
# Sign-off groups that need only the sources at every level, with coverage since the RTL freeze and
# mutants at the top, whose draw covers every module. Then the slice through placement with its
# equivalence proof, the early constraint check on every level, the floorplan check on the placed slice, and
# the proofs that the two surviving adder mutants cannot change a result. The revisions' configurations
# have their source checks on the patched copies. The drain path bench in tests/bench runs beside the
# locked one, from zeros and from a random start.
CI_GROUPS ?= lock,design,bench,coverage

.PHONY: ci ci-signoff ci-mutants ci-flow ci-early ci-floorplan ci-revisions
ci: ci-signoff ci-mutants ci-flow ci-early ci-floorplan prove-mutants ci-revisions sim-drain

ci-signoff:
	@for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only $(CI_GROUPS) -j $(THREADS) --out build/ci/$$level || exit 1; \
	done

ci-mutants:
	signoff run signoff/bodrum_inr.toml --only mutants -j $(THREADS) --out build/ci/bodrum_inr.mutants

ci-flow: place-inr_slice equiv-inr_slice

ci-early: build/inr_slice/4_place.def synth-inr_slot_ctrl synth-bodrum_inr
	signoff run signoff/inr_slice.toml --early build/inr_slice/4_place.def -j $(THREADS) --out build/ci/inr_slice.early
	signoff run signoff/inr_slot_ctrl.toml --early build/inr_slot_ctrl/1_synth.v -j $(THREADS) --out build/ci/inr_slot_ctrl.early
	signoff run signoff/bodrum_inr.toml --early build/bodrum_inr/1_synth.v -j $(THREADS) --out build/ci/bodrum_inr.early

ci-floorplan: build/inr_slice/4_place.def
	LEVEL=inr_slice openroad -exit scripts/check_floorplan.tcl

REVISION_CONFIGS := inr_slice.drain_priority bodrum_inr.drain_priority bodrum_inr.min_contributors \
  bodrum_inr.timeout_status

ci-revisions: eco-src-drain_priority eco-src-min_contributors eco-src-timeout_status
	@for config in $(REVISION_CONFIGS); do \
	  signoff run signoff/$$config.toml --only lock,design,bench -j $(THREADS) --out build/ci/$$config || exit 1; \
	done
