# SIGN-OFF
# Every level is rebuilt to its GDS, then signed off alone, the partitions first and one run at a time,
# because a whole run of a large level takes much memory. The project's own checks follow, and the
# target fails if any step fails.
SIGNOFF_PARTITIONS := inr_slice inr_slot_ctrl
SIGNOFF_LEVELS := $(SIGNOFF_PARTITIONS) bodrum_inr
SIGNOFF_JOBS ?= 8
OWN_CHECKS := check-scan check-xprop check-flat-timing check-targets

.PHONY: signoff signoff-layouts signoff-runs $(foreach level,$(SIGNOFF_LEVELS),signoff-run-$(level))

# The top is floorplanned against the partitions' abstracts, so these come from the routed partitions
# before the top is rebuilt.
signoff-layouts:
	$(MAKE) $(foreach level,$(SIGNOFF_PARTITIONS),finish-$(level) abstract-routed-$(level))
	$(MAKE) finish-bodrum_inr

$(foreach level,$(SIGNOFF_LEVELS),signoff-run-$(level)):
	signoff run signoff/$(patsubst signoff-run-%,%,$@).toml -j $(SIGNOFF_JOBS) --out build/signoff/$(patsubst signoff-run-%,%,$@)

signoff-runs:
	@status=0; for level in $(SIGNOFF_LEVELS); do $(MAKE) signoff-run-$$level || status=1; done; exit $$status

signoff: signoff-layouts
	@status=0; \
	$(MAKE) signoff-runs || status=1; \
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
