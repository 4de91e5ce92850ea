# SIGN-OFF
# Every level is rebuilt to its GDS and signed off alone. The two partitions are built side by side, and
# their runs go on while the top is placed and routed on their routed views. The top's run waits for both,
# because a whole run of a large level takes much memory. The project's own checks follow. Each run keeps
# its exit status, so one failing level does not stop the others, and the target fails if any step fails.
SIGNOFF_PARTITIONS := inr_slice inr_slot_ctrl
SIGNOFF_LEVELS := $(SIGNOFF_PARTITIONS) bodrum_inr
SIGNOFF_JOBS ?= 6
OWN_CHECKS := check-scan check-xprop check-flat-timing check-targets

.PHONY: signoff signoff-layouts signoff-top-layout signoff-runs $(foreach level,$(SIGNOFF_LEVELS),signoff-run-$(level))

# The top is floorplanned against the partitions' abstracts, so these come from the routed partitions
# before the top is rebuilt.
signoff-top-layout: $(foreach level,$(SIGNOFF_PARTITIONS),finish-$(level) abstract-routed-$(level))
	$(MAKE) finish-bodrum_inr

signoff-layouts: signoff-top-layout

$(foreach level,$(SIGNOFF_LEVELS),signoff-run-$(level)):
	@mkdir -p build/signoff
	@level=$(patsubst signoff-run-%,%,$@); \
	signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --out build/signoff/$$level > build/signoff/$$level.txt 2>&1; \
	echo $$? > build/signoff/$$level.exit; \
	grep -E '^(PASS|FAIL|SIGNOFF)' build/signoff/$$level.txt

signoff-run-inr_slice: finish-inr_slice
signoff-run-inr_slot_ctrl: finish-inr_slot_ctrl
signoff-run-bodrum_inr: signoff-top-layout | signoff-run-inr_slice signoff-run-inr_slot_ctrl

signoff-runs: $(foreach level,$(SIGNOFF_LEVELS),signoff-run-$(level))

signoff:
	@rm -f $(foreach level,$(SIGNOFF_LEVELS),build/signoff/$(level).exit)
	@status=0; \
	$(MAKE) -j 3 signoff-runs || status=1; \
	for level in $(SIGNOFF_LEVELS); do \
	  test "$$(cat build/signoff/$$level.exit 2>/dev/null)" = 0 || { echo "signoff of $$level failed"; status=1; }; \
	done; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check || { echo "$$check failed"; status=1; }; done; \
	exit $$status

# TARGETS
.PHONY: check-targets $(foreach level,$(SIGNOFF_LEVELS),check-targets-$(level))
$(foreach level,$(SIGNOFF_LEVELS),check-targets-$(level)):
	@mkdir -p build/checks
	@LEVEL=$(patsubst check-targets-%,%,$@) openroad -no_init -exit scripts/check_targets.tcl \
	  > build/checks/targets.$(patsubst check-targets-%,%,$@).log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) |passed, |^TARGETS' build/checks/targets.$(patsubst check-targets-%,%,$@).log; \
	  grep -q '^TARGETS PASS$$' build/checks/targets.$(patsubst check-targets-%,%,$@).log && test $$status -eq 0

check-targets:
	@status=0; for level in $(SIGNOFF_LEVELS); do echo "== $$level"; $(MAKE) -s check-targets-$$level || status=1; done; \
	exit $$status
