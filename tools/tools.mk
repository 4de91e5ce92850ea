# TOOLS
GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck

# RTL LISTS
# designs/<level>.json gives "top" and "files" where it exists; these lists stand in until then.
RTL_TOP_inr_slice := inr_slice
RTL_TOP_inr_slot_ctrl := inr_slot_ctrl
RTL_TOP_bodrum_inr := bodrum_inr
RTL_PARTITION_FILES := rtl/inr_clock_gate.sv
RTL_FILES_inr_slice := $(RTL_PARTITION_FILES) rtl/inr_slice.sv rtl/inr_slice_input_queue.sv rtl/inr_bank_arbiter.sv rtl/inr_credit_pacer.sv \
  rtl/inr_sram_256x128.sv rtl/inr_fp32_add.sv rtl/inr_drain_queue.sv rtl/inr_scale_factor.sv rtl/inr_bf16_scale.sv \
  rtl/inr_result_fifo.sv
RTL_FILES_inr_slot_ctrl := $(RTL_PARTITION_FILES) rtl/inr_slot_ctrl.sv rtl/inr_slot_match.sv rtl/inr_slot_open.sv \
  rtl/inr_slot_table.sv rtl/inr_slot_entry.sv rtl/inr_slot_timer.sv rtl/inr_drain_seq.sv
RTL_FILES_bodrum_inr := rtl/bodrum_inr.sv rtl/inr_ingress.sv rtl/inr_cmd_pipe.sv rtl/inr_req_queue.sv rtl/inr_egress.sv \
  rtl/inr_event_queue.sv rtl/inr_apb_slave.sv rtl/inr_apb_regs.sv rtl/inr_reset_sync.sv rtl/inr_reset_pipe.sv \
  rtl/inr_sync.sv $(RTL_FILES_inr_slice) $(RTL_FILES_inr_slot_ctrl)

json_field = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1]))[sys.argv[2]]; print(" ".join(value) if isinstance(value, list) else value)' $(1) $(2))
rtl_top = $(if $(wildcard designs/$(1).json),$(call json_field,designs/$(1).json,top),$(RTL_TOP_$(1)))
rtl_files = $(if $(wildcard designs/$(1).json),$(call json_field,designs/$(1).json,files),$(sort $(RTL_FILES_$(1))))

# CONTENT STAMPS
# A stage reruns when the sha256 of its inputs' contents changes, never on dates alone. The stamp is
# rewritten only when the sum differs, so make's date check on it follows the contents. A missing
# input fails the sum and so the stage.
define write_stamp
	@mkdir -p $(@D)
	@files=$$(sha256sum $(1)) || exit 1; \
	  tool=$$($(2) 2>&1 | head -n 1); \
	  sum=$$(printf '%s\n%s\n' "$$tool" "$$files" | sha256sum | cut -d ' ' -f 1); \
	  if [ "$$(cat $@ 2>/dev/null)" != "$$sum" ]; then echo "$$sum" > $@; echo "inputs of $@ changed"; fi
endef

.PHONY: content-stamp
content-stamp:

# STAGES
# $(1) is the level, $(2) the hardened partitions that it instantiates.
define level_rules
$(1)_config := $$(wildcard flow/common.tcl flow/config/outline.tcl flow/config/$(1).tcl)
$(1)_constraints := constraints/$(1).func.sdc constraints/$(1).shift.sdc
$(1)_abstracts := $(foreach block,$(2),build/$(block)/$(block).lef build/$(block)/$(block).ss.lib build/$(block)/$(block).ff.lib)

build/$(1)/1_synth.sha256: content-stamp
	$$(call write_stamp,$$(call rtl_files,$(1)) $$(wildcard designs/$(1).json) tools/synth.tcl constraints/$(1).func.sdc,$(GATESYN) --version)

build/$(1)/1_synth.v: build/$(1)/1_synth.sha256
	$(GATESYN) --run-record build/$(1)/1_synth.run.json tools/synth.tcl $(1) $$(call rtl_top,$(1)) $(THREADS) $$(call rtl_files,$(1)) \
	  > build/$(1)/1_synth.log 2>&1 || { tail -n 40 build/$(1)/1_synth.log; exit 1; }
	@grep '^SYNTH ' build/$(1)/1_synth.log

build/$(1)/2_floorplan.sha256: build/$(1)/1_synth.v $$($(1)_abstracts) content-stamp
	$$(call write_stamp,$$< $$($(1)_abstracts) flow/2_floorplan.tcl flow/scan_swap.tcl $$($(1)_config) $$($(1)_constraints),$(LAYPNR) -version)

build/$(1)/2_floorplan.odb: build/$(1)/2_floorplan.sha256
	env LEVEL=$(1) THREADS=$(THREADS) $(LAYPNR) -exit flow/2_floorplan.tcl > build/$(1)/2_floorplan.log 2>&1 \
	  || { tail -n 40 build/$(1)/2_floorplan.log; exit 1; }

build/$(1)/3_pdn.sha256: build/$(1)/2_floorplan.odb content-stamp
	$$(call write_stamp,$$< flow/3_pdn.tcl $$($(1)_config),$(LAYPNR) -version)

build/$(1)/3_pdn.odb: build/$(1)/3_pdn.sha256
	env LEVEL=$(1) THREADS=$(THREADS) $(LAYPNR) -exit flow/3_pdn.tcl > build/$(1)/3_pdn.log 2>&1 \
	  || { tail -n 40 build/$(1)/3_pdn.log; exit 1; }

build/$(1)/4_place.sha256: build/$(1)/3_pdn.odb $$($(1)_abstracts) content-stamp
	$$(call write_stamp,$$< $$($(1)_abstracts) flow/4_place.tcl flow/spares.tcl flow/scan_stitch.tcl $$($(1)_config) $$($(1)_constraints),$(LAYPNR) -version)

build/$(1)/4_place.odb: build/$(1)/4_place.sha256
	env LEVEL=$(1) THREADS=$(THREADS) $(LAYPNR) -exit flow/4_place.tcl > build/$(1)/4_place.log 2>&1 \
	  || { tail -n 40 build/$(1)/4_place.log; exit 1; }

build/$(1)/4_place.def: build/$(1)/4_place.odb
	test -f $$@ && touch $$@

build/$(1)/4_abstract.sha256: build/$(1)/4_place.odb content-stamp
	$$(call write_stamp,$$< flow/4_abstract.tcl $$($(1)_config) $$($(1)_constraints),$(LAYPNR) -version)

build/$(1)/$(1).lef: build/$(1)/4_abstract.sha256
	env LEVEL=$(1) THREADS=$(THREADS) $(LAYPNR) -exit flow/4_abstract.tcl > build/$(1)/4_abstract.log 2>&1 \
	  || { tail -n 40 build/$(1)/4_abstract.log; exit 1; }

build/$(1)/$(1).ss.lib build/$(1)/$(1).ff.lib: build/$(1)/$(1).lef
	test -f $$@ && touch $$@

.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) place-$(1) abstract-$(1)
synth-$(1): build/$(1)/1_synth.v
floorplan-$(1): build/$(1)/2_floorplan.odb
pdn-$(1): build/$(1)/3_pdn.odb
place-$(1): build/$(1)/4_place.odb build/$(1)/4_place.def
abstract-$(1): build/$(1)/$(1).lef build/$(1)/$(1).ss.lib build/$(1)/$(1).ff.lib
endef

$(eval $(call level_rules,inr_slice,))
$(eval $(call level_rules,inr_slot_ctrl,))
$(eval $(call level_rules,bodrum_inr,inr_slice inr_slot_ctrl))

.PHONY: synth place
synth: $(foreach level,$(LEVELS),synth-$(level))
place: $(foreach level,$(LEVELS),place-$(level))

.DELETE_ON_ERROR:
