# PHYSICAL ECO
# Each revision is laid onto the base's routed databases, level by level: synthesis of the patched RTL, the
# functional patch, placement of the new cells, repair and routing, finishing and, for a partition, its
# views. The base's own stages and folders stay as they are.
ECO_REVISIONS := drain_priority min_contributors timeout_status
ECO_BUILD ?= build/eco
ECO_BASE ?= build
ECO_THREADS ?= 4
ECO_CPUS ?= 11-14
ECO_PYTHON ?= $(or $(PYTHON_EXE),python3)
ECO_SIGNOFF_JOBS ?= 4

# Levels that a revision patches, and levels whose cells it leaves as they are but which are timed again
# on the revised partitions and take their GDS
ECO_LEVELS_drain_priority := inr_slice
ECO_RETIMED_drain_priority := bodrum_inr
ECO_LEVELS_min_contributors := bodrum_inr
ECO_RETIMED_min_contributors :=

# timeout_status is made in metal alone on min_contributors' top, by the stages of mk/eco_metal.mk.
ECO_LEVELS_timeout_status :=
ECO_RETIMED_timeout_status :=
ECO_METAL_timeout_status := bodrum_inr

# The revision that a revision is built on. Its revised partitions are the ones that the top then reads,
# and a level that none of a revision's line changes comes from the base.
ECO_PARENT_min_contributors := drain_priority
ECO_PARENT_timeout_status := min_contributors
eco_lineage = $(1) $(foreach parent,$(ECO_PARENT_$(1)),$(call eco_lineage,$(parent)))
eco_owned = $(ECO_LEVELS_$(1)) $(ECO_RETIMED_$(1)) $(ECO_METAL_$(1))

ECO_PARTITIONS_bodrum_inr := inr_slice inr_slot_ctrl

# SOURCES
# The patched copy of the source tree, which eco-src-<revision> writes into ECO_SOURCE_<revision>. A
# level's file list follows designs/<level>.<revision>.json, whose paths name the copy under build/eco,
# else the base's list moved into the copy.
eco_dir = $(ECO_BUILD)/$(1)/$(2)
eco_design = $(if $(wildcard designs/$(2).$(1).json),designs/$(2).$(1).json,designs/$(2).json)
eco_top = $(call json_field,$(call eco_design,$(1),$(2)),top)
eco_files = $(if $(wildcard designs/$(2).$(1).json),$(patsubst build/eco/$(1)/src/%,$(ECO_SOURCE_$(1))/%,\
  $(call json_field,designs/$(2).$(1).json,files)),$(patsubst rtl/%,$(ECO_SOURCE_$(1))/rtl/%,$(call rtl_files,$(2))))

# PARTITION VIEWS
# At the top, a partition that the revision or the one it is built on patches comes from that revision's
# folder, any other from the base. Each entry is NAME=FOLDER.
eco_block_dir = $(or $(firstword $(foreach revision,$(call eco_lineage,$(1)),\
  $(if $(filter $(2),$(ECO_LEVELS_$(revision))),$(call eco_dir,$(revision),$(2))))),$(ECO_BASE)/$(2))
eco_blocks = $(foreach block,$(ECO_PARTITIONS_$(2)),$(block)=$(call eco_block_dir,$(1),$(block)))
eco_entry_name = $(firstword $(subst =, ,$(1)))
eco_entry_dir = $(lastword $(subst =, ,$(1)))
eco_revised = $(findstring $(ECO_BUILD)/,$(1))

eco_inputs = flow/eco/eco.tcl flow/common.tcl flow/config/$(1).tcl flow/report_stage.tcl constraints/$(1).func.sdc \
  $(foreach entry,$(2),$(foreach suffix,lef ss.lib ff.lib,$(call eco_entry_dir,$(entry))/$(call eco_entry_name,$(entry)).$(suffix)))
eco_block_layouts = $(foreach entry,$(1),$(call eco_entry_dir,$(entry))/$(if $(call eco_revised,$(entry)),5_final,7_final).gds)

# SCAN CHAINS
# The chain file of a finished layout, which the scan bench reads. scripts/scan_chains.tcl finds a
# partition's LEF under build/<partition>, so it runs in a folder of links in which that path leads to the
# views that the layout was built on. A partition that the revision leaves as it is brings the chains of
# the base's finished layout.
# $(1) is an entry of the partition views, $(2) the ECO folder of the level that holds the partition.
eco_block_netlist = $(call eco_entry_dir,$(1))/$(if $(call eco_revised,$(1)),5_final,7_final).v
eco_block_chains = $(if $(call eco_revised,$(1)),$(call eco_entry_dir,$(1)),$(2)/base/$(call eco_entry_name,$(1)))/chains.txt
eco_block_scan = $(foreach entry,$(1),$(call eco_block_netlist,$(entry)) $(call eco_block_chains,$(entry),$(2)))

# $(1) is the level, $(2) its DEF, $(3) the folder of the chain file and $(4) the partitions' views.
define eco_chain_rules
$(3)/chains.txt: $(2) scripts/scan_chains.tcl $(foreach entry,$(4),$(call eco_entry_dir,$(entry))/$(call eco_entry_name,$(entry)).lef)
	rm -rf $(3)/chains && mkdir -p $(3)/chains/build
	ln -s $$(CURDIR)/flow $$(CURDIR)/scripts $(3)/chains/
	$(foreach entry,$(4),ln -s $$(abspath $(call eco_entry_dir,$(entry))) $(3)/chains/build/$(call eco_entry_name,$(entry)) &&) true
	cd $(3)/chains && LEVEL=$(1) DEF=$$(abspath $(2)) CHAINS=../chains.txt.tmp openroad -no_init -exit scripts/scan_chains.tcl \
	  > ../chains.log 2>&1 || { grep -v '^\[INFO' $(3)/chains.log | tail -n 20; exit 1; }
	mv $(3)/chains.txt.tmp $$@
endef

$(foreach revision,$(ECO_REVISIONS),$(foreach level,$(filter bodrum_inr,$(ECO_LEVELS_$(revision)) $(ECO_RETIMED_$(revision))),\
  $(foreach block,$(ECO_PARTITIONS_$(level)),$(eval $(call eco_chain_rules,$(block),$(ECO_BASE)/$(block)/7_final.def,\
  $(call eco_dir,$(revision),$(level))/base/$(block),)))))

# DESIGN FILES
# designs/<level>.<revision>.json is the patched copy's design file with its RTL, bench and model read
# from the copy. eco-designs writes them again after the patches change.
ECO_DESIGNS := inr_slice.drain_priority bodrum_inr.drain_priority bodrum_inr.min_contributors bodrum_inr.timeout_status

# The bench takes the revision's own runs too, and those of every revision that it is built on. The sign-off
# command allows twelve runs, so timeout_status, which changes no slice, leaves out drain_priority's run,
# which the drain_priority and min_contributors configurations keep.
eco_runs = $(ECO_RUNS_$(1)) $(foreach parent,$(ECO_PARENT_$(1)),$(call eco_runs,$(parent)))
ECO_BENCH_RUNS_timeout_status := timeout_status min_contributors
eco_bench_runs = $(or $(ECO_BENCH_RUNS_$(1)),$(call eco_runs,$(1)))

.PHONY: eco-designs
eco-designs: $(foreach design,$(ECO_DESIGNS),eco-src-$(lastword $(subst ., ,$(design))))
	$(foreach design,$(ECO_DESIGNS),python3 flow/eco/design_json.py \
	  $(ECO_SOURCE_$(lastword $(subst ., ,$(design))))/designs/$(firstword $(subst ., ,$(design))).json \
	  designs/$(design).json --source build/eco/$(lastword $(subst ., ,$(design)))/src \
	  $(addprefix --run ,$(call eco_bench_runs,$(lastword $(subst ., ,$(design))))) &&) true

# RULES
$(foreach revision,$(ECO_REVISIONS),$(foreach level,$(ECO_LEVELS_$(revision)),$(eval \
  $(call eco_synth_rules,$(revision),$(level),$(call eco_dir,$(revision),$(level)),$(call eco_blocks,$(revision),$(level)))) \
  $(eval $(call eco_layout_rules,$(revision),$(level),$(call eco_dir,$(revision),$(level)),$(call eco_blocks,$(revision),$(level)))) \
  $(eval $(call eco_chain_rules,$(level),$(call eco_dir,$(revision),$(level))/5_final.def,$(call eco_dir,$(revision),$(level)),$(call eco_blocks,$(revision),$(level)))) \
  $(eval $(call eco_scan_rules,$(revision),$(level),$(call eco_dir,$(revision),$(level)),$(call eco_blocks,$(revision),$(level)))) \
  $(eval $(call eco_equiv_rules,$(revision),$(level),$(call eco_dir,$(revision),$(level)),))))
$(foreach revision,$(ECO_REVISIONS),$(foreach level,$(filter-out bodrum_inr,$(ECO_LEVELS_$(revision))),$(eval \
  $(call eco_abstract_rules,$(revision),$(level),$(call eco_dir,$(revision),$(level)),))))
$(foreach revision,$(ECO_REVISIONS),$(foreach level,$(ECO_RETIMED_$(revision)),$(eval \
  $(call eco_retime_rules,$(revision),$(level),$(call eco_dir,$(revision),$(level)),$(call eco_blocks,$(revision),$(level)))) \
  $(eval $(call eco_chain_rules,$(level),$(call eco_dir,$(revision),$(level))/5_final.def,$(call eco_dir,$(revision),$(level)),$(call eco_blocks,$(revision),$(level)))) \
  $(eval $(call eco_scan_rules,$(revision),$(level),$(call eco_dir,$(revision),$(level)),$(call eco_blocks,$(revision),$(level))))))

# LEVELS OF A REVISION
# A level of a revision comes from the revision's own ECO folder, from that of the nearest revision in its
# line that changes it, or from the base.
revision_source = $(firstword $(foreach revision,$(call eco_lineage,$(1)),\
  $(if $(filter $(2),$(call eco_owned,$(revision))),$(revision))))
revision_layout = $(if $(call revision_source,$(1),$(2)),$(call eco_dir,$(call revision_source,$(1),$(2)),$(2))/5_final.def,build/$(2)/7_final.def)
revision_run = $(2)$(addprefix .,$(call revision_source,$(1),$(2)))
revision_runs = $(foreach level,$(LEVELS),$(level)=$(call revision_run,$(1),$(level)))
revision_layouts = $(foreach level,$(LEVELS),$(level)=$(call revision_layout,$(1),$(level)))

# TARGETS
# eco-<revision>-<level> builds a level's whole chain, eco-<revision> every level of a revision, and eco
# both revisions. The checks and sign-off runs of a level are targets of their own.
eco_outputs = $(foreach file,5_final.odb 5_final.def 5_final.gds 5_final.v 5_final.spef chains.txt,$(call eco_dir,$(1),$(2))/$(file)) \
  $(if $(filter bodrum_inr,$(2)),,$(foreach suffix,lef ss.lib tt.lib ff.lib,$(call eco_dir,$(1),$(2))/$(2).$(suffix)))

define eco_targets
.PHONY: eco-$(1)-$(2) eco-signoff-$(1)-$(2)
eco-$(1)-$(2): $(call eco_outputs,$(1),$(2))

eco-signoff-$(1)-$(2): eco-$(1)-$(2)
	@mkdir -p build/signoff
	signoff run signoff/$(2).$(1).toml -j $(ECO_SIGNOFF_JOBS) --out build/signoff/$(2).$(1) > build/signoff/$(2).$(1).txt 2>&1; \
	  status=$$$$?; grep -E '^(PASS|FAIL|SIGNOFF)' build/signoff/$(2).$(1).txt; exit $$$$status
endef

define eco_check_targets
.PHONY: eco-equiv-$(1)-$(2) eco-scan-$(1)-$(2)
eco-equiv-$(1)-$(2): $(call eco_dir,$(1),$(2))/equiv/5_final.pass
eco-scan-$(1)-$(2): $(call eco_dir,$(1),$(2))/scan/verdict.txt
endef

$(foreach revision,$(ECO_REVISIONS),$(foreach level,$(ECO_LEVELS_$(revision)) $(ECO_RETIMED_$(revision)),\
  $(eval $(call eco_targets,$(revision),$(level)))))
$(foreach revision,$(ECO_REVISIONS),$(foreach level,$(ECO_LEVELS_$(revision)),\
  $(eval $(call eco_check_targets,$(revision),$(level)))))
$(foreach revision,$(ECO_REVISIONS),$(foreach level,$(ECO_RETIMED_$(revision)),\
  $(eval .PHONY: eco-scan-$(revision)-$(level)) \
  $(eval eco-scan-$(revision)-$(level): $(call eco_dir,$(revision),$(level))/scan/verdict.txt)))

.PHONY: eco $(foreach revision,$(ECO_REVISIONS),eco-$(revision))
$(foreach revision,$(ECO_REVISIONS),$(eval eco-$(revision): \
  $(foreach level,$(ECO_LEVELS_$(revision)) $(ECO_RETIMED_$(revision)),eco-$(revision)-$(level))))
eco: $(foreach revision,$(ECO_REVISIONS),eco-$(revision))
