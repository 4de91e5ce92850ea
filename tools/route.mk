# CLOCK TREE, ROUTING AND FINISHING
# The same content stamps as tools.mk: each stage reruns when the sha256 of its inputs changes. This file is
# read before tools.mk, so everything that tools.mk defines is referred to with $$ and expanded in the recipes.
route_inputs = flow/common.tcl flow/config/$(1).tcl flow/report_stage.tcl constraints/$(1).func.sdc

# Cores of each level's routing stages. The partitions are built side by side, so they take separate sets.
ROUTE_CPUS_inr_slice ?= 0-7
ROUTE_CPUS_inr_slot_ctrl ?= 7-14
ROUTE_CPUS_bodrum_inr ?= 0-7

# The partitions' views, which the top's stages read afresh
block_views = $(foreach block,$(1),build/$(block)/$(block).lef build/$(block)/$(block).ss.lib build/$(block)/$(block).ff.lib)

# $(1) is the level, $(2) the hardened partitions that it instantiates.
define route_rules
build/$(1)/5_cts.sha256: build/$(1)/4_place.odb content-stamp
	$$(call write_stamp,$$< flow/5_cts.tcl $$(call route_inputs,$(1)) $$(call block_views,$(2)),$$(LAYPNR) -version)

build/$(1)/5_cts.odb: build/$(1)/5_cts.sha256
	env LEVEL=$(1) THREADS=$$(THREADS) taskset -c $$(ROUTE_CPUS_$(1)) $$(LAYPNR) -exit flow/5_cts.tcl \
	  > build/$(1)/5_cts.log 2>&1 || { tail -n 40 build/$(1)/5_cts.log; exit 1; }
	@grep '^cts: s\|^cts: f' build/$(1)/5_cts.log

build/$(1)/6_route.sha256: build/$(1)/5_cts.odb content-stamp
	$$(call write_stamp,$$< flow/6_route.tcl $$(call route_inputs,$(1)) $$(call block_views,$(2)),$$(LAYPNR) -version)

build/$(1)/6_route.odb: build/$(1)/6_route.sha256
	env LEVEL=$(1) THREADS=$$(THREADS) taskset -c $$(ROUTE_CPUS_$(1)) $$(LAYPNR) -exit flow/6_route.tcl \
	  > build/$(1)/6_route.log 2>&1 || { tail -n 40 build/$(1)/6_route.log; exit 1; }
	@grep '^route' build/$(1)/6_route.log

build/$(1)/7_finish.sha256: build/$(1)/6_route.odb $(foreach block,$(2),build/$(block)/7_final.gds) content-stamp
	$$(call write_stamp,$$< flow/7_finish.tcl scripts/merge_gds.py $$(call route_inputs,$(1)) \
	  $(foreach block,$(2),build/$(block)/7_final.gds build/$(block)/$(block).lef),$$(LAYPNR) -version)

build/$(1)/7_final.odb: build/$(1)/7_finish.sha256
	env LEVEL=$(1) THREADS=$$(THREADS) taskset -c $$(ROUTE_CPUS_$(1)) $$(LAYPNR) -exit flow/7_finish.tcl \
	  > build/$(1)/7_finish.log 2>&1 || { tail -n 40 build/$(1)/7_finish.log; exit 1; }
	@grep '^merge\|^final' build/$(1)/7_finish.log

build/$(1)/7_final.def build/$(1)/7_final.gds build/$(1)/7_final.v build/$(1)/7_final.spef: build/$(1)/7_final.odb
	test -f $$@ && touch $$@

# Abstracts from the routed partition. The placed path's stamp is brought up to date first, so that its own
# rule finds the views newer than its stamp and leaves them.
# The placed path's stamp is part of the sum, so views that it has just rewritten are written again here.
build/$(1)/4_abstract_routed.sha256: build/$(1)/7_final.odb build/$(1)/7_final.spef build/$(1)/$(1).lef content-stamp
	$$(call write_stamp,$$< build/$(1)/7_final.spef build/$(1)/4_abstract.sha256 flow/4_abstract.tcl $$(call route_inputs,$(1)),$$(LAYPNR) -version)

build/$(1)/4_abstract_routed.log: build/$(1)/4_abstract_routed.sha256
	env LEVEL=$(1) THREADS=$$(THREADS) ABSTRACT_SOURCE=7_final $$(LAYPNR) -exit flow/4_abstract.tcl > $$@.tmp 2>&1 \
	  || { tail -n 40 $$@.tmp; exit 1; }
	mv $$@.tmp $$@

.PHONY: cts-$(1) route-$(1) finish-$(1) abstract-routed-$(1)
cts-$(1): build/$(1)/5_cts.odb
route-$(1): build/$(1)/6_route.odb
finish-$(1): build/$(1)/7_final.odb build/$(1)/7_final.def build/$(1)/7_final.gds build/$(1)/7_final.v
abstract-routed-$(1): build/$(1)/4_abstract_routed.log
endef

$(eval $(call route_rules,inr_slice,))
$(eval $(call route_rules,inr_slot_ctrl,))
$(eval $(call route_rules,bodrum_inr,inr_slice inr_slot_ctrl))

# ENABLE HOLD BUFFERS
# The hold buffers that a stage's repair put on paths from scan_en (flow/enable_hold.tcl), from the
# stage's log and its databases before and after; by default the clock tree stage. Any such buffer fails it.
# tools/hold_repairs.tcl gives the number of hold buffers that the stage's repairs kept.
enable-hold-%:
	kept=$$(tclsh tools/hold_repairs.tcl $(or $(ENABLE_HOLD_LOG),build/$*/5_cts.log)) || exit 1; echo "$$kept"; \
	env LEVEL=$* THREADS=$(THREADS) ENABLE_HOLD_BEFORE=$(or $(ENABLE_HOLD_BEFORE),build/$*/4_place.odb) \
	  ENABLE_HOLD_AFTER=$(or $(ENABLE_HOLD_AFTER),build/$*/5_cts.odb) ENABLE_HOLD_KEPT=$$(echo "$$kept" | cut -d' ' -f3) \
	  taskset -c $(or $(ENABLE_HOLD_CPUS),$(ROUTE_CPUS_$*)) $(LAYPNR) -exit flow/enable_hold.tcl > build/$*/enable_hold.log 2>&1; \
	  status=$$?; grep '^enable hold\|Error' build/$*/enable_hold.log; test $$status -eq 0
