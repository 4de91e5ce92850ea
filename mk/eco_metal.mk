# METAL-ONLY ECO
# timeout_status is made on min_contributors' routed top in metal alone: the patch connects spare cells,
# the routing stage routes only the nets it changed on M1 to M4 with every other wire held, and finishing
# writes the views without fill or placement. Synthesis of the patched RTL, the chains, the scan shift and
# equivalence come from the templates of tools/eco.mk and mk/eco_flow.mk.
ECO_METAL_LEVEL := bodrum_inr

metal_dir := $(call eco_dir,timeout_status,$(ECO_METAL_LEVEL))
metal_start := $(call eco_dir,min_contributors,$(ECO_METAL_LEVEL))
metal_blocks := $(call eco_blocks,min_contributors,$(ECO_METAL_LEVEL))
# The spares that the patch used, which the targets check takes as used rather than free
ECO_SPARES_USED_timeout_status := $(metal_dir)/spare_patch.spares.txt

# SYNTHESIS
# The patched RTL is synthesized as for the other revisions. Its netlist is the reference of sign-off's
# equivalence and of the own check, and layout never reads it.
$(eval $(call eco_synth_rules,timeout_status,$(ECO_METAL_LEVEL),$(metal_dir),$(metal_blocks)))

# LAYOUT STAGES
# The spare patch, the routing of the changed nets alone and the finishing, from tools/eco_metal.mk
$(eval $(call eco_metal_rules,timeout_status,$(ECO_METAL_LEVEL),$(metal_dir),$(metal_blocks),$(metal_start)))

# COMPARISON
# The finished DEF against the start: components, pins, special nets and every wire on M5 to M7 and V4 to
# V6 must be the same, and only the patch's nets may differ below.
$(metal_dir)/compare.txt: $(metal_start)/5_final.def $(metal_dir)/5_final.def $(metal_dir)/spare_patch.nets.txt flow/eco/spare_compare.py
	python3 flow/eco/spare_compare.py --start $(metal_start)/5_final.def --final $(metal_dir)/5_final.def \
	  --nets $(metal_dir)/spare_patch.nets.txt --lengths $$(cat $(metal_dir)/spare_patch.nets.txt) > $@.tmp; \
	  status=$$?; grep -v '^  changed:' $@.tmp; test $$status -eq 0 && mv $@.tmp $@

# CHAINS, SCAN AND EQUIVALENCE
$(foreach block,$(ECO_PARTITIONS_$(ECO_METAL_LEVEL)),$(eval $(call eco_chain_rules,$(block),$(ECO_BASE)/$(block)/7_final.def,\
  $(metal_dir)/base/$(block),)))
$(eval $(call eco_chain_rules,$(ECO_METAL_LEVEL),$(metal_dir)/5_final.def,$(metal_dir),$(metal_blocks)))
$(eval $(call eco_scan_rules,timeout_status,$(ECO_METAL_LEVEL),$(metal_dir),$(metal_blocks)))
$(eval $(call eco_equiv_rules,timeout_status,$(ECO_METAL_LEVEL),$(metal_dir),,$(metal_dir)/equiv/map.txt))

# The spare flop keeps its own name in the layout, so the checker's copy of the netlist gives it the name
# of the register that synthesis made for timeout_seen.
$(metal_dir)/equiv/map.txt: $(metal_dir)/spare_patch.registers.txt $(metal_dir)/1_synth.v flow/eco/spare_map.py
	@mkdir -p $(@D)
	python3 flow/eco/spare_map.py --registers $< --netlist $(metal_dir)/1_synth.v --out $@

# TARGETS
$(eval $(call eco_targets,timeout_status,$(ECO_METAL_LEVEL)))
$(eval $(call eco_check_targets,timeout_status,$(ECO_METAL_LEVEL)))
# The patched synthesis is the sign-off reference (files.synth), which no layout stage reads.
eco-timeout_status-$(ECO_METAL_LEVEL): $(metal_dir)/compare.txt $(metal_dir)/1_synth.v

.PHONY: eco-timeout_status
eco-timeout_status: eco-timeout_status-$(ECO_METAL_LEVEL)
