# OWN CHECKS THAT RUN POPPY OR LAYPNR
# The scripts themselves stand in scripts/ and tests/cases/; mk/signoff.mk gathers the checks.
CHECK_DIR := build/checks
CHECK_THREADS ?= 4
CHECK_CPUS ?= 0-3
CHECK_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_PARTITIONS_bodrum_inr := inr_slice inr_slot_ctrl

# SCAN SHIFT
# The chains of the stitched layout are the reference. The netlist is the routed one where it exists, else
# the one written from the placed layout. The top runs with its partitions' netlists inside.
check_netlist = $(if $(wildcard build/$(1)/7_final.v),build/$(1)/7_final.v,$(CHECK_DIR)/$(1)/4_place.v)

define check_scan_rules
.PHONY: check-scan-chains-$(1) check-scan-$(1)
check-scan-chains-$(1):
	@mkdir -p $(CHECK_DIR)/$(1)
	LEVEL=$(1) DEF=build/$(1)/4_place.def CHAINS=$(CHECK_DIR)/$(1)/chains.place.txt NETLIST=$(CHECK_DIR)/$(1)/4_place.v \
	  openroad -no_init -exit scripts/scan_chains.tcl > $(CHECK_DIR)/$(1)/chains.log 2>&1 \
	  || { grep -v '^\[INFO' $(CHECK_DIR)/$(1)/chains.log | tail -n 20; exit 1; }

check-scan-$(1): check-scan-chains-$(1) $(foreach block,$(CHECK_PARTITIONS_$(1)),check-scan-chains-$(block))
	python3 scripts/scan_bench.py bench --level $(1) --chains $(CHECK_DIR)/$(1)/chains.place.txt \
	  --netlist $$(call check_netlist,$(1)) $(foreach block,$(CHECK_PARTITIONS_$(1)),--netlist $$(call check_netlist,$(block)) \
	  --block $(block)=$(CHECK_DIR)/$(block)/chains.place.txt) --out $(CHECK_DIR)/$(1)/scan
	taskset -c $(CHECK_CPUS) poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) -nospecify --seed 1 \
	  --top scan_tb -f $(CHECK_DIR)/$(1)/scan/sources.f > $(CHECK_DIR)/$(1)/scan/sim.log 2>&1; \
	  echo "simulator exit $$$$?" >> $(CHECK_DIR)/$(1)/scan/sim.log
	python3 scripts/scan_bench.py judge --bench $(CHECK_DIR)/$(1)/scan $(CHECK_DIR)/$(1)/scan/sim.log \
	  > $(CHECK_DIR)/$(1)/scan/verdict.txt; status=$$$$?; cat $(CHECK_DIR)/$(1)/scan/verdict.txt; exit $$$$status
endef

$(foreach level,$(LEVELS),$(eval $(call check_scan_rules,$(level))))

.PHONY: check-scan
check-scan: $(foreach level,$(LEVELS),check-scan-$(level))

# UNKNOWN OUTPUTS
# Four-state RTL of the top from unknown state; the run's own lines give the verdict.
CHECK_XPROP_DIR := $(CHECK_DIR)/xprop

.PHONY: check-xprop
check-xprop:
	@mkdir -p $(CHECK_XPROP_DIR)
	taskset -c $(CHECK_CPUS) poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --seed 1 --top xprop_tb \
	  -v $(CHECK_KIT)/asap7sc7p5t_SEQ_RVT_TT_220101.v -v $(CHECK_KIT)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	  tb/fakeram_256x128.sv $(call rtl_files,bodrum_inr) tests/cases/xprop_tb.sv > $(CHECK_XPROP_DIR)/rtl.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|XPROP)|passed, ' $(CHECK_XPROP_DIR)/rtl.log; \
	  test $$status -eq 0 && test "$$(grep -c '^XPROP PASS$$' $(CHECK_XPROP_DIR)/rtl.log)" -eq 1 \
	  && ! grep -q '^FAIL' $(CHECK_XPROP_DIR)/rtl.log

# FLAT TIMING
# One session a mode and corner; each prints its own items and verdict.
.PHONY: check-flat-timing
check-flat-timing:
	@mkdir -p $(CHECK_DIR)
	@status=0; for mode in func shift; do for corner in ss ff; do \
	  MODE=$$mode CORNER=$$corner THREADS=$(CHECK_THREADS) taskset -c $(CHECK_CPUS) $(LAYPNR) -exit scripts/flat_timing.tcl \
	    > $(CHECK_DIR)/flat_timing.$$mode.$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|INFO) |passed, |^FLAT TIMING' $(CHECK_DIR)/flat_timing.$$mode.$$corner.log; \
	  grep -q '^FLAT TIMING PASS$$' $(CHECK_DIR)/flat_timing.$$mode.$$corner.log || status=1; \
	done; done; exit $$status

# REVISIONS
# The same two checks on a revision: its patched RTL from unknown state, and flat timing on the netlists of
# the sign-off runs that make up the revision. $(1) is the revision, $(2) the top's patched RTL files and
# $(3) the run folder of each level as LEVEL=RUN.
define check_revision_rules
.PHONY: check-xprop-$(1) check-flat-timing-$(1)
check-xprop-$(1): $$(ECO_SOURCE_$(1))/.patched
	@mkdir -p $(CHECK_DIR)/$(1)/xprop
	taskset -c $(CHECK_CPUS) poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --seed 1 --top xprop_tb \
	  -v $(CHECK_KIT)/asap7sc7p5t_SEQ_RVT_TT_220101.v -v $(CHECK_KIT)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	  tb/fakeram_256x128.sv $(2) $$(ECO_SOURCE_$(1))/tests/cases/xprop_tb.sv > $(CHECK_DIR)/$(1)/xprop/rtl.log 2>&1; \
	  status=$$$$?; grep -E '^(PASS|FAIL|XPROP)|passed, ' $(CHECK_DIR)/$(1)/xprop/rtl.log; \
	  test $$$$status -eq 0 && test "$$$$(grep -c '^XPROP PASS$$$$' $(CHECK_DIR)/$(1)/xprop/rtl.log)" -eq 1 \
	  && ! grep -q '^FAIL' $(CHECK_DIR)/$(1)/xprop/rtl.log

check-flat-timing-$(1):
	@mkdir -p $(CHECK_DIR)/$(1)
	@status=0; for mode in func shift; do for corner in ss ff; do \
	  MODE=$$$$mode CORNER=$$$$corner RUNS="$(3)" THREADS=$(CHECK_THREADS) taskset -c $(CHECK_CPUS) $(LAYPNR) -exit scripts/flat_timing.tcl \
	    > $(CHECK_DIR)/$(1)/flat_timing.$$$$mode.$$$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|INFO) |passed, |^FLAT TIMING' $(CHECK_DIR)/$(1)/flat_timing.$$$$mode.$$$$corner.log; \
	  grep -q '^FLAT TIMING PASS$$$$' $(CHECK_DIR)/$(1)/flat_timing.$$$$mode.$$$$corner.log || status=1; \
	done; done; exit $$$$status
endef
