# HAND-OFF VIEWS
# Templates only: mk/handoff.mk sets the folders and evaluates them for each revision. The stamps are the
# same content sums as in tools.mk.
# $(1) is the revision, $(2) the folder that holds its level folders and $(3) its work folder.

# TOP VIEWS
# The top's LEF and one Liberty view a corner, from its final database, written as flow/4_abstract.tcl
# writes a partition's.
define handoff_top_rules
$(3)/top_views.sha256: content-stamp | handoff-check-$(1)
	$$(call write_stamp,$(2)/$(HANDOFF_TOP)/7_final.odb $(2)/$(HANDOFF_TOP)/7_final.spef \
	  $(foreach block,$(HANDOFF_PARTITIONS),$(foreach corner,$(HANDOFF_CORNERS),$(2)/$(block)/$(block).$(corner).lib)) \
	  flow/write_views_top.tcl flow/common.tcl flow/config/outline.tcl flow/config/$(HANDOFF_TOP).tcl \
	  constraints/$(HANDOFF_TOP).func.sdc,$$(LAYPNR) -version)

$(3)/$(HANDOFF_TOP).lef: $(3)/top_views.sha256
	env LEVEL=$(HANDOFF_TOP) HANDOFF_SOURCE=$(2) HANDOFF_OUT=$(3) THREADS=$$(HANDOFF_THREADS) \
	  taskset -c $$(HANDOFF_CPUS) $$(LAYPNR) -exit flow/write_views_top.tcl > $(3)/top_views.log 2>&1 \
	  || { tail -n 40 $(3)/top_views.log; exit 1; }

$(foreach corner,$(HANDOFF_CORNERS),$(3)/$(HANDOFF_TOP).$(corner).lib): $(3)/$(HANDOFF_TOP).lef
	test -f $$@ && touch $$@
endef

# STAND-IN TIMING SUMMARIES
# Only where the flow's own extraction stands in for sign-off's: each level, mode and corner is timed in a
# session of its own on that extraction.
define handoff_timing_rules
$(3)/timing.sha256: content-stamp | handoff-check-$(1)
	$$(call write_stamp,$(foreach level,$(HANDOFF_LEVELS),$(2)/$(level)/7_final.odb $(2)/$(level)/7_final.spef \
	  $(foreach mode,$(HANDOFF_MODES),constraints/$(level).$(mode).sdc)) \
	  $(foreach block,$(HANDOFF_PARTITIONS),$(foreach corner,$(HANDOFF_CORNERS),$(2)/$(block)/$(block).$(corner).lib)) \
	  flow/report_handoff_timing.tcl flow/common.tcl,$$(LAYPNR) -version)

$(3)/timing.log: $(3)/timing.sha256
	rm -rf $(3)/timing $$@.tmp
	for level in $(HANDOFF_LEVELS); do for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  env LEVEL=$$$$level MODE=$$$$mode CORNER=$$$$corner HANDOFF_SOURCE=$(2) HANDOFF_OUT=$(3)/timing \
	    THREADS=$$(HANDOFF_THREADS) taskset -c $$(HANDOFF_CPUS) $$(LAYPNR) -exit flow/report_handoff_timing.tcl \
	    >> $$@.tmp 2>&1 || { tail -n 40 $$@.tmp; exit 1; }; \
	done; done; done
	@grep '^timing:' $$@.tmp
	mv $$@.tmp $$@
endef
