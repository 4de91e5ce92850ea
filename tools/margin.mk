# MARGIN RUN
# The top's global route with two tracks cut from every gcell of its own area (flow/margin.tcl). The
# database is an input: margin-bodrum_inr reads the clock tree database unless MARGIN_DB names another,
# and margin-eco-<revision> reads the revision's top database with the partition views it was built on.
# The report and the congestion report go to MARGIN_DIR. No stamp is kept: the run is a check and is
# made again on every call.
MARGIN_CPUS ?= 8-11
MARGIN_THREADS ?= 4
# laypnr's global route may add closer tracks on upper layers to an overfull die; -keep_to_tracks forbids it,
# so that the capacity stays what the cut leaves.
MARGIN_ROUTE_ARGS ?= -keep_to_tracks

define margin_run
	@mkdir -p $(2)
	env LEVEL=bodrum_inr THREADS=$(MARGIN_THREADS) MARGIN_DB=$(1) MARGIN_DIR=$(2) MARGIN_BLOCKS="$(3)" MARGIN_ROUTE_ARGS="$(MARGIN_ROUTE_ARGS)" \
	  taskset -c $(MARGIN_CPUS) $(LAYPNR) -exit flow/margin.tcl > $(2).log 2>&1; status=$$?; \
	  grep '^margin' $(2).log | grep -v '^margin:   '; test $$status -eq 0
endef

.PHONY: margin-bodrum_inr
margin-bodrum_inr: MARGIN_DB ?= build/bodrum_inr/5_cts.odb
margin-bodrum_inr:
	$(call margin_run,$(MARGIN_DB),build/bodrum_inr/margin,)

margin-eco-%:
	$(call margin_run,$(or $(MARGIN_DB),$(call eco_dir,$*,bodrum_inr)/5_final.odb),$(call eco_dir,$*,bodrum_inr)/margin,$(call eco_blocks,$*,bodrum_inr))
