# HAND-OFF
# Each revision's views for chip integration are gathered into build/handoff/<revision>, with a MANIFEST of
# sha256 sums. A revision's levels and sign-off runs are the ones that revision_layouts and revision_runs
# name: its own ECOs, those of the revision it is built on, and the base's. Nothing is written outside
# build/handoff.
HANDOFF_ROOT ?= build/handoff
HANDOFF_PARTITIONS := inr_slice inr_slot_ctrl
HANDOFF_TOP := bodrum_inr
HANDOFF_LEVELS := $(HANDOFF_PARTITIONS) $(HANDOFF_TOP)
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_THREADS ?= 4
HANDOFF_CPUS ?= 0-3

# PARASITICS
# signoff takes each level's extraction and timing summaries from its sign-off run, which must have read
# exactly the DEF that is handed off. flow takes the layout flow's own extraction instead, times it here,
# and writes to build/handoff/standin/<revision>, so that a stand-in never lands where a release would.
HANDOFF_PARASITICS ?= signoff
handoff_standin = $(filter flow,$(HANDOFF_PARASITICS))
handoff_dir = $(HANDOFF_ROOT)/$(if $(handoff_standin),standin/)$(1)
handoff_work = $(HANDOFF_ROOT)/work/$(1)

# $(1) is the revision, or base.
handoff_layout = $(basename $(call revision_layout,$(1),$(2)))
handoff_layouts = $(foreach level,$(HANDOFF_LEVELS),$(level)=$(call handoff_layout,$(1),$(level)))
handoff_arguments = --revision $(1) $(addprefix --layout ,$(call handoff_layouts,$(1))) \
  $(foreach level,$(HANDOFF_LEVELS),--run $(level)=build/signoff/$(call revision_run,$(1),$(level))) \
  --views $(call handoff_work,$(1)) \
  --timing $(call handoff_work,$(1))/timing --parasitics $(HANDOFF_PARASITICS) --out $(call handoff_dir,$(1)) \
  --top $(HANDOFF_TOP) $(addprefix --partition ,$(HANDOFF_PARTITIONS)) $(addprefix --corner ,$(HANDOFF_CORNERS)) \
  $(addprefix --mode ,$(HANDOFF_MODES))

handoff_sdc_files = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(call handoff_work,$(1))/sdc/$(level).$(mode).sdc))

# SDC READ-BACK
# Every handed-off SDC is read in a fresh session of the standard timer with only the handed-off netlist,
# Liberty and SPEF beside the kit's cell libraries. A command that errors, or a pattern that matches
# nothing, fails the target, and the folder keeps its .partial name.
HANDOFF_READBACK_CPUS ?= 0-5
define handoff_readback
	@rm -rf $(call handoff_work,$(1))/readback && mkdir -p $(call handoff_work,$(1))/readback
	@status=0; pids=; for level in $(HANDOFF_LEVELS); do for mode in $(HANDOFF_MODES); do \
	  env HANDOFF_DIR=$(call handoff_dir,$(1)).partial LEVEL=$$$$level MODE=$$$$mode TOP=$(HANDOFF_TOP) \
	    PARTITIONS="$(HANDOFF_PARTITIONS)" taskset -c $(HANDOFF_READBACK_CPUS) sta -no_init -exit scripts/read_handoff_sdc.tcl \
	    > $(call handoff_work,$(1))/readback/$$$$level.$$$$mode.log 2>&1 & pids="$$$$pids $$$$!"; \
	done; done; \
	for pid in $$$$pids; do wait $$$$pid || status=1; done; \
	for level in $(HANDOFF_LEVELS); do for mode in $(HANDOFF_MODES); do \
	  log=$(call handoff_work,$(1))/readback/$$$$level.$$$$mode.log; \
	  grep -E '^(readback:|READBACK|Warning [0-9]+: .*\.sdc line)' $$$$log || echo "READBACK FAIL $$$$level $$$$mode: no verdict in $$$$log"; \
	  grep -q '^READBACK PASS' $$$$log || status=1; \
	done; done; exit $$$$status
endef

define handoff_collect_rules
.PHONY: handoff-$(1) handoff-check-$(1)
# The old folder goes first, so that a failed run leaves none that looks whole.
handoff-check-$(1):
	rm -rf $(call handoff_dir,$(1)) $(call handoff_dir,$(1)).partial
	@test "$(HANDOFF_PARASITICS)" = signoff || test "$(HANDOFF_PARASITICS)" = flow \
	  || { echo "handoff: HANDOFF_PARASITICS is signoff or flow, not '$(HANDOFF_PARASITICS)'"; exit 1; }
	@python3 flow/collect_handoff.py check $(call handoff_arguments,$(1))

handoff-$(1): handoff-check-$(1) $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_work,$(1))/$(HANDOFF_TOP).$(corner).lib) \
  $(call handoff_sdc_files,$(1)) $(if $(handoff_standin),$(call handoff_work,$(1))/timing.log)
	python3 flow/collect_handoff.py collect --partial $(call handoff_arguments,$(1))
$(call handoff_readback,$(1))
	mv $(call handoff_dir,$(1)).partial $(call handoff_dir,$(1))
	@echo "handoff: $(1) complete in $(call handoff_dir,$(1))"
endef

handoff_revision = $(eval $(call handoff_top_rules,$(1),$(call handoff_work,$(1)))) \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
    $(eval $(call handoff_sdc_rules,$(1),$(call handoff_work,$(1)),$(level),$(mode))))) \
  $(if $(handoff_standin),$(eval $(call handoff_timing_rules,$(1),$(call handoff_work,$(1))))) \
  $(eval $(call handoff_collect_rules,$(1)))

# REVISIONS
$(foreach revision,base $(ECO_REVISIONS),$(call handoff_revision,$(revision)))

.PHONY: handoff
handoff: handoff-base $(foreach revision,$(ECO_REVISIONS),handoff-$(revision))
