# ECO STAGES
# Templates only: mk/eco_flow.mk sets the folders, sources and cores and evaluates them for each revision
# and level. The stamps are the same content sums as in tools.mk.
# $(1) is the revision, $(2) the level, $(3) the ECO folder and $(4) the revision's partition views.

# SYNTHESIS
# tools/synth.tcl writes into build/<level> below its working folder, so it runs in a folder of the
# revision's own, with the constraints linked in, and the base's build stays as it is.
define eco_synth_rules
$(3)/1_synth.sha256: $$(ECO_SOURCE_$(1))/.patched content-stamp
	$$(call write_stamp,$$(call eco_files,$(1),$(2)) $$(wildcard designs/$(2).$(1).json) tools/synth.tcl \
	  constraints/$(2).func.sdc,$$(GATESYN) --version)

$(3)/1_synth.v: $(3)/1_synth.sha256
	rm -rf $(3)/synth
	mkdir -p $(3)/synth
	ln -s $$(CURDIR)/constraints $(3)/synth/constraints
	cd $(3)/synth && taskset -c $$(ECO_CPUS) $$(GATESYN) --run-record ../1_synth.run.json $$(CURDIR)/tools/synth.tcl $(2) \
	  $$(call eco_top,$(1),$(2)) $$(ECO_THREADS) $$(abspath $$(call eco_files,$(1),$(2))) > ../1_synth.log 2>&1 \
	  || { tail -n 40 $(3)/1_synth.log; exit 1; }
	cp $(3)/synth/build/$(2)/1_synth.v $(3)/synth/build/$(2)/1_synth.counts $(3)/
	@grep '^SYNTH ' $(3)/1_synth.log
endef

# LAYOUT STAGES
# Each stage runs flow/eco/<stage>.tcl from the repository root. The base database, the ECO folder and the
# partitions' views reach the scripts through the environment.
# ECO_ACCESS_ERROR is laypnr's message for a pin that the detailed router cannot reach, after which the
# routing stage clears the named nets' wires and routes again.
ECO_ACCESS_ERROR ?= DRT-1231
eco_env = LEVEL=$(2) ECO_REVISION=$(1) ECO_DIR=$(3) ECO_BASE=$$(ECO_BASE)/$(2) ECO_BLOCKS="$(4)" \
  THREADS=$$(ECO_THREADS) PYTHON_EXE=$$(ECO_PYTHON) ECO_ACCESS_ERROR=$$(ECO_ACCESS_ERROR)

define eco_layout_rules
$(3)/2_patch.sha256: $(3)/1_synth.v $$(ECO_BASE)/$(2)/7_final.odb content-stamp
	$$(call write_stamp,$$(filter-out content-stamp,$$^) flow/eco/2_patch.tcl flow/eco/patch_plan.py \
	  flow/eco/dump_netlist.tcl $$(call eco_inputs,$(2),$(4)),$$(LAYPNR) -version)

$(3)/2_patch.odb: $(3)/2_patch.sha256
	env $(eco_env) taskset -c $$(ECO_CPUS) $$(LAYPNR) -exit flow/eco/2_patch.tcl > $(3)/2_patch.log 2>&1 \
	  || { tail -n 40 $(3)/2_patch.log; exit 1; }
	@grep '^patch:' $(3)/2_patch.log

$(3)/3_place.sha256: $(3)/2_patch.odb content-stamp
	$$(call write_stamp,$$< flow/eco/3_place.tcl $$(call eco_inputs,$(2),$(4)),$$(LAYPNR) -version)

$(3)/3_place.odb: $(3)/3_place.sha256
	env $(eco_env) taskset -c $$(ECO_CPUS) $$(LAYPNR) -exit flow/eco/3_place.tcl > $(3)/3_place.log 2>&1 \
	  || { tail -n 40 $(3)/3_place.log; exit 1; }
	@grep '^place:' $(3)/3_place.log

$(3)/4_route.sha256: $(3)/3_place.odb content-stamp
	$$(call write_stamp,$$< flow/eco/4_route.tcl $$(call eco_inputs,$(2),$(4)),$$(LAYPNR) -version)

$(3)/4_route.odb: $(3)/4_route.sha256
	env $(eco_env) taskset -c $$(ECO_CPUS) $$(LAYPNR) -exit flow/eco/4_route.tcl > $(3)/4_route.log 2>&1 \
	  || { tail -n 40 $(3)/4_route.log; exit 1; }
	@grep '^route:' $(3)/4_route.log

$(3)/5_final.sha256: $(3)/4_route.odb content-stamp
	$$(call write_stamp,$$< flow/eco/5_finish.tcl scripts/merge_gds.py constraints/$(2).shift.sdc \
	  $$(call eco_inputs,$(2),$(4)) $$(call eco_block_layouts,$(4)),$$(LAYPNR) -version)

$(3)/5_final.odb: $(3)/5_final.sha256
	env $(eco_env) taskset -c $$(ECO_CPUS) $$(LAYPNR) -exit flow/eco/5_finish.tcl > $(3)/5_finish.log 2>&1 \
	  || { tail -n 40 $(3)/5_finish.log; exit 1; }
	@grep '^finish:\|^merge\|^final' $(3)/5_finish.log

$(3)/5_final.def $(3)/5_final.gds $(3)/5_final.v $(3)/5_final.spef: $(3)/5_final.odb
	test -f $$@ && touch $$@
endef

# UNCHANGED LEVEL
# A level whose cells the revision leaves as they are is timed again on the revised partitions' views and
# written out as the revision's database, with its GDS merged again from theirs.
define eco_retime_rules
$(3)/5_final.sha256: $$(ECO_BASE)/$(2)/7_final.odb $$(ECO_BASE)/$(2)/7_final.spef content-stamp
	$$(call write_stamp,$$(filter-out content-stamp,$$^) flow/eco/5_retime.tcl scripts/merge_gds.py \
	  $$(call eco_inputs,$(2),$(4)) $$(call eco_block_layouts,$(4)),$$(LAYPNR) -version)

$(3)/5_final.odb: $(3)/5_final.sha256
	env $(eco_env) taskset -c $$(ECO_CPUS) $$(LAYPNR) -exit flow/eco/5_retime.tcl > $(3)/5_retime.log 2>&1 \
	  || { tail -n 40 $(3)/5_retime.log; exit 1; }
	@grep '^retime\|^merge\|^finish' $(3)/5_retime.log

$(3)/5_final.def $(3)/5_final.gds $(3)/5_final.v $(3)/5_final.spef: $(3)/5_final.odb
	test -f $$@ && touch $$@
endef

# PARTITION VIEWS
# The LEF and one Liberty view a corner, each corner in a session of its own.
define eco_abstract_rules
$(3)/6_abstract.sha256: $(3)/5_final.odb $(3)/5_final.spef content-stamp
	$$(call write_stamp,$$(filter-out content-stamp,$$^) flow/eco/6_abstract.tcl $$(call eco_inputs,$(2),$(4)),$$(LAYPNR) -version)

$(3)/$(2).lef: $(3)/6_abstract.sha256
	env $(eco_env) taskset -c $$(ECO_CPUS) $$(LAYPNR) -exit flow/eco/6_abstract.tcl > $(3)/6_abstract.log 2>&1 \
	  || { tail -n 40 $(3)/6_abstract.log; exit 1; }

$(3)/$(2).ss.lib $(3)/$(2).tt.lib $(3)/$(2).ff.lib: $(3)/$(2).lef
	test -f $$@ && touch $$@
endef

# EQUIVALENCE
# The finished netlist against the revision's RTL, in the same way as equiv.mk: the reference without the
# scan outputs, a copy of the netlist with them turned into wires, and the hints of the revision's own
# synthesis. $(5), where given, is a file of instances that the copy renames to their RTL registers' names:
# a spare flop that took a new register's place is otherwise left without a partner, and the search fails.
define eco_equiv_rules
$(3)/equiv/ref.sha256: $$(ECO_SOURCE_$(1))/.patched content-stamp
	$$(call write_stamp,$$(call eco_files,$(1),$(2)) tools/equiv.mk tools/eco.mk,$$(GATESYN) --version)

$(3)/equiv/in/ref.v: $(3)/equiv/ref.sha256
	@mkdir -p $$(@D)
	taskset -c $$(ECO_CPUS) $$(GATESYN) ref --top $$(call eco_top,$(1),$(2)) --threads $$(EQUIV_THREADS) $$(addprefix --lib ,$$(equiv_libraries)) \
	  $$(addprefix --blackbox ,$$(equiv_boxes_$(2))) $$(addprefix --remove-port ,$$(EQUIV_SCAN_OUTPUTS)) \
	  --findings $(3)/equiv/ref.findings -o $$@ $$(call eco_files,$(1),$(2)) > $(3)/equiv/ref.log 2>&1 \
	  || { tail -n 20 $(3)/equiv/ref.log; exit 1; }

$(3)/equiv/in/stages/hints.lec: $(3)/1_synth.v
	rm -rf $(3)/equiv/in/stages
	@mkdir -p $(3)/equiv/in
	cp -R $(3)/synth/build/$(2)/1_synth.stages $(3)/equiv/in/stages
	test -f $$@

$(3)/equiv/in/5_final.v: $(3)/5_final.v tools/equiv/drop_port.py $(5)
	@mkdir -p $$(@D)
	python3 tools/equiv/drop_port.py $$< $$@ --top $$(call eco_top,$(1),$(2)) $$(addprefix --port ,$$(EQUIV_SCAN_OUTPUTS)) \
	  $(addprefix --map ,$(5))

$(3)/equiv/5_final.yaml: tools/equiv/write_job.py tools/eco.mk $$(call eco_design,$(1),$(2))
	@mkdir -p $$(@D)
	python3 tools/equiv/write_job.py $$@ --design $$(call eco_design,$(1),$(2)) --top $$(call eco_top,$(1),$(2)) \
	  --reference in/ref.v --netlist in/5_final.v $$(addprefix --liberty ,$$(equiv_libraries)) \
	  $$(addprefix --constant ,$$(equiv_constants_$(2))) --hints in/stages --threads $$(EQUIV_THREADS) \
	  --budget $$(EQUIV_BUDGET_S) --name 5_final

$(3)/equiv/5_final.sha256: $(3)/equiv/in/ref.v $(3)/equiv/in/5_final.v $(3)/equiv/5_final.yaml \
  $(3)/equiv/in/stages/hints.lec content-stamp
	$$(call write_stamp,$$(filter-out content-stamp,$$^) $(3)/equiv/in/ref.v.boxes tools/equiv/prove.sh,$$(EQCHECK) --version)

$(3)/equiv/5_final.pass: $(3)/equiv/5_final.sha256
	@rm -f $$@
	EQCHECK=$$(EQCHECK) sh tools/equiv/prove.sh $(3)/equiv 5_final $$(ECO_CPUS)
	@cp $$< $$@
endef

# SCAN SHIFT
# Shift through every chain of the finished netlist, as check-scan does for the base. A partition inside
# the top brings its netlist and chains from the folder that its views come from.
define eco_scan_rules
$(3)/scan/verdict.txt: $(3)/chains.txt $(3)/5_final.v $$(call eco_block_scan,$(4),$(3)) scripts/scan_bench.py
	python3 scripts/scan_bench.py bench --level $(2) --chains $(3)/chains.txt --netlist $(3)/5_final.v \
	  $$(foreach entry,$(4),--netlist $$(call eco_block_netlist,$$(entry)) \
	  --block $$(firstword $$(subst =, ,$$(entry)))=$$(call eco_block_chains,$$(entry),$(3))) --out $(3)/scan
	taskset -c $$(ECO_CPUS) poppy sim --threads $$(ECO_THREADS) --build-threads $$(ECO_THREADS) -nospecify --seed 1 \
	  --top scan_tb -f $(3)/scan/sources.f > $(3)/scan/sim.log 2>&1; echo "simulator exit $$$$?" >> $(3)/scan/sim.log
	python3 scripts/scan_bench.py judge --bench $(3)/scan $(3)/scan/sim.log > $$@.tmp; status=$$$$?; \
	  cat $$@.tmp; test $$$$status -eq 0 && mv $$@.tmp $$@
endef
