# EQUIVALENCE
EQUIV_STAGE ?= 4_place
EQUIV_THREADS ?= 4
EQUIV_CPUS ?= 0-3
EQUIV_BUDGET_S ?= 600
EQUIV_SCAN_OUTPUTS := scan_out

# Function alone is compared, so one corner's libraries serve. The SRAM is a box.
equiv_library_dir := $(FLOW_HOME)/platforms/asap7/lib/NLDM
equiv_libraries := $(foreach vt,RVT LVT SLVT,$(sort $(wildcard $(equiv_library_dir)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
  $(equiv_library_dir)/fakeram_256x128.lib

equiv_boxes_inr_slice := fakeram_256x128
equiv_boxes_inr_slot_ctrl := fakeram_256x128
equiv_boxes_bodrum_inr := fakeram_256x128 inr_slice inr_slot_ctrl
equiv_constants_inr_slice := scan_en
equiv_constants_inr_slot_ctrl := scan_en
equiv_constants_bodrum_inr := scan_en test_mode

# REFERENCE
# $(1) is the level.
define equiv_reference_rules
build/equiv/$(1)/ref.sha256: content-stamp
	$$(call write_stamp,$$(call rtl_files,$(1)) $$(wildcard designs/$(1).json) tools/equiv.mk,$$(GATESYN) --version)

build/equiv/$(1)/in/ref.v: build/equiv/$(1)/ref.sha256
	@mkdir -p $$(@D)
	$$(GATESYN) ref --top $$(call rtl_top,$(1)) --threads $(EQUIV_THREADS) $$(addprefix --lib ,$(equiv_libraries)) \
	  $$(addprefix --blackbox ,$(equiv_boxes_$(1))) $$(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) \
	  --findings build/equiv/$(1)/ref.findings -o $$@ $$(call rtl_files,$(1)) > build/equiv/$(1)/ref.log 2>&1 \
	  || { tail -n 20 build/equiv/$(1)/ref.log; exit 1; }

# The hints are the stages of the synthesis that wrote 1_synth.v, so they follow it.
build/equiv/$(1)/in/stages/hints.lec: build/$(1)/1_synth.v
	rm -rf build/equiv/$(1)/in/stages
	@mkdir -p build/equiv/$(1)/in
	cp -R build/$(1)/1_synth.stages build/equiv/$(1)/in/stages
	test -f $$@
endef

# NETLIST FROM A DATABASE
# $(1) is the level, $(2) the stage whose database is written out.
define equiv_database_rules
build/equiv/$(1)/$(2).netlist.sha256: build/$(1)/$(2).odb content-stamp
	$$(call write_stamp,$$< flow/write_netlist.tcl,$$(LAYPNR) -version)

build/equiv/$(1)/$(2).v: build/equiv/$(1)/$(2).netlist.sha256
	env LEVEL=$(1) STAGE=$(2) NETLIST=$$@ $$(LAYPNR) -exit flow/write_netlist.tcl > build/equiv/$(1)/$(2).netlist.log 2>&1 \
	  || { tail -n 20 build/equiv/$(1)/$(2).netlist.log; exit 1; }
endef

# PROOF
# $(1) is the level, $(2) the stage and $(3) its netlist. The scan outputs carry the chains, which the RTL
# lacks, so they leave both sides, and scan_en is held at 0 so that every scan flop takes D.
define equiv_proof_rules
build/equiv/$(1)/in/$(2).v: $(3) tools/equiv/drop_port.py
	@mkdir -p $$(@D)
	python3 tools/equiv/drop_port.py $$< $$@ --top $$(call rtl_top,$(1)) $$(addprefix --port ,$(EQUIV_SCAN_OUTPUTS))

build/equiv/$(1)/$(2).yaml: tools/equiv/write_job.py tools/equiv.mk $$(wildcard designs/$(1).json)
	@mkdir -p $$(@D)
	python3 tools/equiv/write_job.py $$@ --design designs/$(1).json --top $$(call rtl_top,$(1)) \
	  --reference in/ref.v --netlist in/$(2).v $$(addprefix --liberty ,$(equiv_libraries)) \
	  $$(addprefix --constant ,$(equiv_constants_$(1))) --hints in/stages --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET_S) \
	  --name $(2)

build/equiv/$(1)/$(2).sha256: build/equiv/$(1)/in/ref.v build/equiv/$(1)/in/$(2).v build/equiv/$(1)/$(2).yaml \
  build/equiv/$(1)/in/stages/hints.lec content-stamp
	$$(call write_stamp,$$(filter-out content-stamp,$$^) build/equiv/$(1)/in/ref.v.boxes \
	  $$(sort $$(shell find build/equiv/$(1)/in/stages -type f)) tools/equiv/prove.sh $(equiv_libraries),$$(EQCHECK) --version)

build/equiv/$(1)/$(2).pass: build/equiv/$(1)/$(2).sha256
	@rm -f $$@
	EQCHECK=$$(EQCHECK) sh tools/equiv/prove.sh build/equiv/$(1) $(2) $(EQUIV_CPUS)
	@cp $$< $$@
endef

$(foreach level,inr_slice inr_slot_ctrl bodrum_inr, \
  $(eval $(call equiv_reference_rules,$(level))) \
  $(eval $(call equiv_database_rules,$(level),$(EQUIV_STAGE))) \
  $(eval $(call equiv_proof_rules,$(level),$(EQUIV_STAGE),build/equiv/$(level)/$(EQUIV_STAGE).v)) \
  $(eval $(call equiv_proof_rules,$(level),1_synth,build/$(level)/1_synth.v)))

.PHONY: equiv equiv-inr_slice equiv-inr_slot_ctrl equiv-bodrum_inr equiv-synth-inr_slice equiv-synth-inr_slot_ctrl equiv-synth-bodrum_inr
equiv-inr_slice: build/equiv/inr_slice/$(EQUIV_STAGE).pass
equiv-inr_slot_ctrl: build/equiv/inr_slot_ctrl/$(EQUIV_STAGE).pass
equiv-bodrum_inr: build/equiv/bodrum_inr/$(EQUIV_STAGE).pass
equiv-synth-inr_slice: build/equiv/inr_slice/1_synth.pass
equiv-synth-inr_slot_ctrl: build/equiv/inr_slot_ctrl/1_synth.pass
equiv-synth-bodrum_inr: build/equiv/bodrum_inr/1_synth.pass
equiv: $(foreach level,$(LEVELS),equiv-$(level))
