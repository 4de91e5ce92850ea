# METAL-ONLY ECO STAGES
# Templates only: mk/eco_metal.mk sets the folders and evaluates them. Each stage runs
# flow/eco/spare_<stage>.tcl from the repository root, with the start database, the ECO folder and the
# partitions' views in the environment. The stamps are the same content sums as in tools.mk.
# $(1) is the revision, $(2) the level, $(3) the ECO folder, $(4) the partition views and $(5) the folder
# of the routed top that the revision starts from.
eco_metal_env = LEVEL=$(2) ECO_REVISION=$(1) ECO_DIR=$(3) ECO_BASE=$(5) ECO_BLOCKS="$(4)" \
  THREADS=$$(ECO_THREADS) PYTHON_EXE=$$(ECO_PYTHON)
eco_metal_inputs = flow/eco/spare_common.tcl $(call eco_inputs,$(2),$(4))

define eco_metal_rules
$(3)/2_spare.sha256: $(5)/5_final.odb content-stamp
	$$(call write_stamp,$$< flow/eco/spare_patch.tcl $(call eco_metal_inputs,$(1),$(2),$(3),$(4)),$$(LAYPNR) -version)

$(3)/2_spare.odb: $(3)/2_spare.sha256
	env $(call eco_metal_env,$(1),$(2),$(3),$(4),$(5)) taskset -c $$(ECO_CPUS) $$(LAYPNR) -exit flow/eco/spare_patch.tcl \
	  > $(3)/2_spare.log 2>&1 || { tail -n 40 $(3)/2_spare.log; exit 1; }
	@grep '^spare patch:' $(3)/2_spare.log

$(3)/2_spare.def $(3)/spare_patch.nets.txt $(3)/spare_patch.new.txt $(3)/spare_patch.registers.txt: $(3)/2_spare.odb
	test -f $$@ && touch $$@

$(3)/4_route.sha256: $(3)/2_spare.def $(3)/spare_patch.nets.txt $(3)/spare_patch.new.txt content-stamp
	$$(call write_stamp,$$(filter-out content-stamp,$$^) flow/eco/spare_route.tcl flow/eco/spare_splice.py \
	  $(call eco_metal_inputs,$(1),$(2),$(3),$(4)),$$(LAYPNR) -version)

$(3)/4_route.def: $(3)/4_route.sha256
	env $(call eco_metal_env,$(1),$(2),$(3),$(4),$(5)) taskset -c $$(ECO_CPUS) $$(LAYPNR) -exit flow/eco/spare_route.tcl \
	  > $(3)/4_route.log 2>&1 || { tail -n 40 $(3)/4_route.log; exit 1; }
	@grep '^route:\|^splice:' $(3)/4_route.log

$(3)/5_final.sha256: $(3)/4_route.def content-stamp
	$$(call write_stamp,$$< flow/eco/spare_finish.tcl scripts/merge_gds.py constraints/$(2).shift.sdc \
	  $(call eco_metal_inputs,$(1),$(2),$(3),$(4)) $(call eco_block_layouts,$(4)),$$(LAYPNR) -version)

$(3)/5_final.odb: $(3)/5_final.sha256
	env $(call eco_metal_env,$(1),$(2),$(3),$(4),$(5)) taskset -c $$(ECO_CPUS) $$(LAYPNR) -exit flow/eco/spare_finish.tcl \
	  > $(3)/5_finish.log 2>&1 || { tail -n 40 $(3)/5_finish.log; exit 1; }
	@grep '^finish:\|^merge\|^new path' $(3)/5_finish.log

$(3)/5_final.def $(3)/5_final.gds $(3)/5_final.v $(3)/5_final.spef: $(3)/5_final.odb
	test -f $$@ && touch $$@
endef
