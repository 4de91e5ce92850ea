# SIGN-OFF
# Every level of the base is rebuilt to its GDS and signed off alone, and then each revision's ECOs on the
# routed base and every level that a revision changes. The two partitions are built side by side, and their
# runs go on while the top is placed and routed on their routed views. The top's run waits for both. A whole
# run of a top holds 5 to 7 GB in its main process and more in its simulator builds, and four side by side
# ran a 48 GB machine out of memory, so at most three runs go at once. The project's own checks and
# the margin runs follow, on the base and on each revision. Each run keeps its exit status, so one failing level
# does not stop the others, and the target fails if any step fails.
SIGNOFF_PARTITIONS := inr_slice inr_slot_ctrl
SIGNOFF_LEVELS := $(SIGNOFF_PARTITIONS) bodrum_inr
SIGNOFF_REVISION_RUNS := inr_slice.drain_priority bodrum_inr.drain_priority bodrum_inr.min_contributors \
  bodrum_inr.timeout_status
SIGNOFF_RUNS := $(SIGNOFF_LEVELS) $(SIGNOFF_REVISION_RUNS)
SIGNOFF_JOBS ?= 5
SIGNOFF_PARALLEL ?= 3
# --record here renews runs/signoff.csv from every run, after a change that moves the recorded figures.
SIGNOFF_RECORD ?=
OWN_CHECKS := check-scan check-xprop check-flat-timing check-targets margin-bodrum_inr \
  $(foreach revision,$(ECO_REVISIONS),check-scan-$(revision) check-xprop-$(revision) check-flat-timing-$(revision) \
  check-targets-$(revision) margin-eco-$(revision) $(if $(ECO_RETIMED_$(revision)),check-unchanged-$(revision)))

.PHONY: signoff signoff-layouts signoff-top-layout signoff-runs $(foreach level,$(SIGNOFF_LEVELS),signoff-run-$(level))

# The top is floorplanned against the partitions' abstracts, so these come from the routed partitions
# before the top is rebuilt.
signoff-top-layout: $(foreach level,$(SIGNOFF_PARTITIONS),finish-$(level) abstract-routed-$(level))
	$(MAKE) finish-bodrum_inr

signoff-layouts: signoff-top-layout

$(foreach level,$(SIGNOFF_RUNS),signoff-run-$(level)):
	@mkdir -p build/signoff
	@level=$(patsubst signoff-run-%,%,$@); \
	signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/$$level > build/signoff/$$level.txt 2>&1; \
	echo $$? > build/signoff/$$level.exit; \
	grep -E '^(PASS|FAIL|SIGNOFF)' build/signoff/$$level.txt

signoff-run-inr_slice: finish-inr_slice
signoff-run-inr_slot_ctrl: finish-inr_slot_ctrl
signoff-run-bodrum_inr: signoff-top-layout | signoff-run-inr_slice signoff-run-inr_slot_ctrl
signoff-run-inr_slice.drain_priority: signoff-eco-drain_priority-inr_slice
signoff-run-bodrum_inr.drain_priority: signoff-eco-drain_priority-bodrum_inr | signoff-run-inr_slice.drain_priority
signoff-run-bodrum_inr.min_contributors: signoff-eco-min_contributors-bodrum_inr | signoff-run-inr_slice.drain_priority
signoff-run-bodrum_inr.timeout_status: signoff-eco-timeout_status-bodrum_inr | signoff-run-inr_slice.drain_priority

# ECOS
# Each ECO starts once the routed base that it patches is finished, in a make of its own, so that no two
# makes build the base's stages at once.
.PHONY: signoff-eco-drain_priority-inr_slice signoff-eco-drain_priority-bodrum_inr signoff-eco-min_contributors-bodrum_inr \
  signoff-eco-timeout_status-bodrum_inr
signoff-eco-drain_priority-inr_slice: finish-inr_slice
	$(MAKE) eco-drain_priority-inr_slice
signoff-eco-drain_priority-bodrum_inr signoff-eco-min_contributors-bodrum_inr: signoff-top-layout signoff-eco-drain_priority-inr_slice
	$(MAKE) $(patsubst signoff-%,%,$@)
signoff-eco-timeout_status-bodrum_inr: signoff-eco-min_contributors-bodrum_inr
	$(MAKE) eco-timeout_status-bodrum_inr

# REVISION CHECKS
# The own checks of a revision take each level's layout and sign-off run as revision_layouts and
# revision_runs in mk/eco_flow.mk give them. The spares that a metal-only revision uses belong to the
# level that it patches, and the other levels are held to no spare used.
define revision_check_rules
.PHONY: check-scan-$(1) check-targets-$(1)
check-scan-$(1): $(foreach level,$(call eco_owned,$(1)),eco-scan-$(1)-$(level))

check-targets-$(1):
	@mkdir -p build/checks/$(1)
	@status=0; for level in $(SIGNOFF_LEVELS); do echo "== $$$$level"; \
	  LEVEL=$$$$level LAYOUTS="$(call revision_layouts,$(1))" RUNS="$(call revision_runs,$(1))" \
	    SPARES_USED="$$$$(test $$$$level = '$(ECO_METAL_$(1))' && echo '$(ECO_SPARES_USED_$(1))')" \
	    openroad -no_init -exit scripts/check_targets.tcl > build/checks/$(1)/targets.$$$$level.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL) |passed, |^TARGETS' build/checks/$(1)/targets.$$$$level.log; \
	  grep -q '^TARGETS PASS$$$$' build/checks/$(1)/targets.$$$$level.log || status=1; \
	done; exit $$$$status
endef

# UNCHANGED LEVELS
# A level whose cells a revision leaves as they are has no ECO, so its configuration has no frozen table.
# This check holds it to the base instead: the revision's DEF must equal the base's byte for byte, and its
# retiming stage must have counted no changed cell.
define revision_unchanged_rules
.PHONY: check-unchanged-$(1)
check-unchanged-$(1):
	@status=0; for level in $(ECO_RETIMED_$(1)); do \
	  base=build/$$$$level/7_final.def; revised=$(ECO_BUILD)/$(1)/$$$$level/5_final.def; \
	  changes=$(ECO_BUILD)/$(1)/$$$$level/finish.changes; \
	  if ! test -f $$$$base || ! test -f $$$$revised || ! test -f $$$$changes; then \
	    echo "FAIL $$$$level: missing $$$$base, $$$$revised or $$$$changes"; status=1; continue; fi; \
	  if cmp -s $$$$base $$$$revised; then echo "PASS $$$$level: $$$$revised equals $$$$base"; \
	  else echo "FAIL $$$$level: $$$$revised differs from $$$$base"; status=1; fi; \
	  counted=$$$$(awk '$$$$1 ~ /^(added|removed|moved|resized)$$$$/ { sum += $$$$2; seen++ } END { print (seen == 4) ? sum : "unread" }' $$$$changes); \
	  if test "$$$$counted" = 0; then echo "PASS $$$$level: no cell added, removed, moved or resized"; \
	  else echo "FAIL $$$$level: changed cells $$$$counted in $$$$changes"; status=1; fi; \
	done; echo "UNCHANGED $$$$(test $$$$status -eq 0 && echo PASS || echo FAIL)"; exit $$$$status
endef

$(foreach revision,$(ECO_REVISIONS),$(eval $(call revision_check_rules,$(revision))))
$(foreach revision,$(ECO_REVISIONS),$(eval $(call revision_unchanged_rules,$(revision))))
$(foreach revision,$(ECO_REVISIONS),$(eval $(call check_revision_rules,$(revision),\
  $(call eco_files,$(revision),bodrum_inr),$(call revision_runs,$(revision)))))

signoff-runs: $(foreach level,$(SIGNOFF_RUNS),signoff-run-$(level))

signoff:
	@rm -f $(foreach level,$(SIGNOFF_RUNS),build/signoff/$(level).exit)
	@status=0; \
	$(MAKE) -j $(SIGNOFF_PARALLEL) signoff-runs || status=1; \
	for level in $(SIGNOFF_RUNS); do \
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
