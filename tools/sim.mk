# BENCH RUNS IN VERILATOR AND POPPY

SIM_DIR     := build/tb
SIM_TOP     := bodrum_inr_tb
SIM_THREADS := 2
SIM_PERIOD  := 1.111
SIM_SEED    ?= 1

SIM_RUNS := workload fullrate_dr1 partial drops_framing recurrence_dr3_sr4 backpressure_dr4_dr5 \
            slots_dr7_dr11 apb resets_dr6 numbers

SIM_CELLS   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_KIT     := -v $(SIM_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v -v $(SIM_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v
SIM_SOURCES := model/bodrum_inr_model.sv tb/bodrum_inr_tb_pkg.sv tb/fakeram_256x128.sv $(sort $(wildcard rtl/*.sv)) \
               tb/bodrum_inr_tb.sv

# A run passes when its last line is BENCH PASS and no line reports a
# failure. Verilator's own closing lines, which start with "- ", are skipped.
define sim_judge
	if [ "$$(grep -v '^- ' $(1) | tail -n 1)" = "BENCH PASS" ] && \
	   ! grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" -e "^exit [0-9]" $(1); then \
	  echo "PASS $(2)"; \
	else \
	  echo "FAIL $(2) ($(1))"; status=1; \
	fi
endef

# VERILATOR

SIM_VL_DIR := $(SIM_DIR)/verilator
SIM_VL_BIN := $(SIM_VL_DIR)/V$(SIM_TOP)

$(SIM_VL_BIN): $(SIM_SOURCES)
	@mkdir -p $(SIM_VL_DIR)
	verilator --binary --timing -j $(SIM_THREADS) --threads 1 -Wno-fatal -Wno-lint -Wno-style \
	  --x-assign unique --x-initial unique \
	  --top-module $(SIM_TOP) -Mdir $(SIM_VL_DIR) $(SIM_SOURCES) $(SIM_KIT) > $(SIM_DIR)/verilator_build.log 2>&1 \
	  || (tail -n 20 $(SIM_DIR)/verilator_build.log; exit 1)

# Each run once from zeros and once from a random start state.
.PHONY: sim
sim: $(SIM_VL_BIN)
	@status=0; start=$$(date +%s.%N); \
	for run in $(SIM_RUNS); do \
	  log=$(SIM_DIR)/$$run.log; \
	  $(SIM_VL_BIN) +verilator+quiet +test=$$run +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  $(call sim_judge,$$log,$$run); \
	done; \
	echo "zero start: $$(echo "$$(date +%s.%N) - $$start" | bc) s"; \
	for run in $(SIM_RUNS); do \
	  log=$(SIM_DIR)/$$run.random.log; \
	  $(SIM_VL_BIN) +verilator+quiet +verilator+rand+reset+2 +verilator+seed+$(SIM_SEED) \
	    +test=$$run +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  $(call sim_judge,$$log,$$run random start); \
	done; \
	grep -h "^FIGURE" $(SIM_DIR)/*.log | sort -u; \
	exit $$status

# DRAIN PATH BENCH
# tests/bench holds a bench of its own top beside the locked one. The revisions' copies of the
# sources leave tests/ out, so their runs skip it.

DRAIN_TOP     := drain_scaler_tb
DRAIN_RUNS    := stall_release one_peer_stream scaler_cases
DRAIN_BENCH   := $(wildcard tests/bench/$(DRAIN_TOP).sv)
DRAIN_SOURCES := model/bodrum_inr_model.sv tb/bodrum_inr_tb_pkg.sv tb/fakeram_256x128.sv $(sort $(wildcard rtl/*.sv)) \
                 $(DRAIN_BENCH)
DRAIN_VL_DIR  := $(SIM_DIR)/verilator_drain
DRAIN_VL_BIN  := $(DRAIN_VL_DIR)/V$(DRAIN_TOP)

$(DRAIN_VL_BIN): $(DRAIN_SOURCES)
	@mkdir -p $(DRAIN_VL_DIR)
	verilator --binary --timing -j $(SIM_THREADS) --threads 1 -Wno-fatal -Wno-lint -Wno-style \
	  --x-assign unique --x-initial unique \
	  --top-module $(DRAIN_TOP) -Mdir $(DRAIN_VL_DIR) $(DRAIN_SOURCES) $(SIM_KIT) > $(SIM_DIR)/verilator_drain_build.log 2>&1 \
	  || (tail -n 20 $(SIM_DIR)/verilator_drain_build.log; exit 1)

.PHONY: sim-drain
ifneq ($(DRAIN_BENCH),)
sim-drain: $(DRAIN_VL_BIN)
	@status=0; \
	for run in $(DRAIN_RUNS); do \
	  log=$(SIM_DIR)/drain_$$run.log; \
	  $(DRAIN_VL_BIN) +verilator+quiet +test=$$run +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  $(call sim_judge,$$log,$$run); \
	  log=$(SIM_DIR)/drain_$$run.random.log; \
	  $(DRAIN_VL_BIN) +verilator+quiet +verilator+rand+reset+2 +verilator+seed+$(SIM_SEED) \
	    +test=$$run +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  $(call sim_judge,$$log,$$run random start); \
	done; \
	grep -h "^FIGURE" $(SIM_DIR)/drain_*.log | sort -u; \
	exit $$status
else
sim-drain:
	@echo "no drain path bench in this copy"
endif

sim: sim-drain

# POPPY

SIM_POPPY_DIR := $(SIM_DIR)/poppy

.PHONY: sim-poppy
sim-poppy:
	@mkdir -p $(SIM_POPPY_DIR)
	@status=0; \
	for run in $(SIM_RUNS); do \
	  log=$(SIM_POPPY_DIR)/$$run.log; \
	  poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed $(SIM_SEED) --top $(SIM_TOP) \
	    $(SIM_SOURCES) $(SIM_KIT) +test=$$run +period_ns=$(SIM_PERIOD) > $$log 2>&1 || echo "exit $$?" >> $$log; \
	  $(call sim_judge,$$log,$$run); \
	done; \
	for run in $(if $(DRAIN_BENCH),$(DRAIN_RUNS)); do \
	  log=$(SIM_POPPY_DIR)/drain_$$run.log; \
	  poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed $(SIM_SEED) --top $(DRAIN_TOP) \
	    $(DRAIN_SOURCES) $(SIM_KIT) +test=$$run +period_ns=$(SIM_PERIOD) > $$log 2>&1 || echo "exit $$?" >> $$log; \
	  $(call sim_judge,$$log,$$run); \
	done; \
	exit $$status
