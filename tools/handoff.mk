# HAND-OFF VIEWS
# Templates only: mk/handoff.mk sets the folders and evaluates them for each revision. The stamps are the
# same content sums as in tools.mk.
# $(1) is the revision and $(2) its work folder. handoff_layout in mk/handoff.mk gives each level's files.

# TOP VIEWS
# The top's LEF and one Liberty view a corner, from its final database, written as flow/4_abstract.tcl
# writes a partition's.
define handoff_top_rules
$(2)/top_views.sha256: content-stamp | handoff-check-$(1)
	$$(call write_stamp,$(call handoff_layout,$(1),$(HANDOFF_TOP)).odb $(call handoff_layout,$(1),$(HANDOFF_TOP)).spef \
	  $(foreach block,$(HANDOFF_PARTITIONS),$(foreach corner,$(HANDOFF_CORNERS),$(dir $(call handoff_layout,$(1),$(block)))$(block).$(corner).lib)) \
	  flow/write_views_top.tcl flow/common.tcl flow/config/outline.tcl flow/config/$(HANDOFF_TOP).tcl \
	  constraints/$(HANDOFF_TOP).func.sdc,$$(LAYPNR) -version)

$(2)/$(HANDOFF_TOP).lef: $(2)/top_views.sha256
	env LEVEL=$(HANDOFF_TOP) HANDOFF_LAYOUTS="$(call handoff_layouts,$(1))" HANDOFF_OUT=$(2) THREADS=$$(HANDOFF_THREADS) \
	  taskset -c $$(HANDOFF_CPUS) $$(LAYPNR) -exit flow/write_views_top.tcl > $(2)/top_views.log 2>&1 \
	  || { tail -n 40 $(2)/top_views.log; exit 1; }

$(foreach corner,$(HANDOFF_CORNERS),$(2)/$(HANDOFF_TOP).$(corner).lib): $(2)/$(HANDOFF_TOP).lef
	test -f $$@ && touch $$@
endef

# STAND-IN TIMING SUMMARIES
# Only where the flow's own extraction stands in for sign-off's: each level, mode and corner is timed in a
# session of its own on that extraction.
define handoff_timing_rules
$(2)/timing.sha256: content-stamp | handoff-check-$(1)
	$$(call write_stamp,$(foreach level,$(HANDOFF_LEVELS),$(call handoff_layout,$(1),$(level)).odb \
	  $(call handoff_layout,$(1),$(level)).spef $(foreach mode,$(HANDOFF_MODES),constraints/$(level).$(mode).sdc)) \
	  $(foreach block,$(HANDOFF_PARTITIONS),$(foreach corner,$(HANDOFF_CORNERS),$(dir $(call handoff_layout,$(1),$(block)))$(block).$(corner).lib)) \
	  flow/report_handoff_timing.tcl flow/common.tcl,$$(LAYPNR) -version)

$(2)/timing.log: $(2)/timing.sha256
	rm -rf $(2)/timing $$@.tmp
	for level in $(HANDOFF_LEVELS); do for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  env LEVEL=$$$$level MODE=$$$$mode CORNER=$$$$corner HANDOFF_LAYOUTS="$(call handoff_layouts,$(1))" HANDOFF_OUT=$(2)/timing \
	    THREADS=$$(HANDOFF_THREADS) taskset -c $$(HANDOFF_CPUS) $$(LAYPNR) -exit flow/report_handoff_timing.tcl \
	    >> $$@.tmp 2>&1 || { tail -n 40 $$@.tmp; exit 1; }; \
	done; done; done
	@grep '^timing:' $$@.tmp
	mv $$@.tmp $$@
endef

# STANDALONE SDC
# Each level's constraints for each mode, read by the timer on its routed layout and written back in plain
# commands, one session a level and mode.
define handoff_sdc_rules
$(2)/sdc/$(3).$(4).sha256: content-stamp | handoff-check-$(1)
	$$(call write_stamp,$(call handoff_layout,$(1),$(3)).odb $(call handoff_layout,$(1),$(3)).spef \
	  $(foreach block,$(HANDOFF_PARTITIONS),$(foreach corner,ss ff,$(dir $(call handoff_layout,$(1),$(block)))$(block).$(corner).lib)) \
	  flow/write_handoff_sdc.tcl flow/common.tcl flow/config/outline.tcl flow/config/$(3).tcl \
	  constraints/$(3).$(4).sdc,$$(LAYPNR) -version)

$(2)/sdc/$(3).$(4).sdc: $(2)/sdc/$(3).$(4).sha256
	env LEVEL=$(3) MODE=$(4) HANDOFF_LAYOUTS="$(call handoff_layouts,$(1))" HANDOFF_OUT=$(2)/sdc THREADS=1 \
	  taskset -c $$(HANDOFF_CPUS) $$(LAYPNR) -exit flow/write_handoff_sdc.tcl > $(2)/sdc/$(3).$(4).log 2>&1 \
	  || { tail -n 40 $(2)/sdc/$(3).$(4).log; exit 1; }
	@grep '^handoff sdc:' $(2)/sdc/$(3).$(4).log
endef
