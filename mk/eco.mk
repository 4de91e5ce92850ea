# REVISION SOURCES AND BENCH
# A revision is a set of patches in eco/<revision>/, applied to a copy of the sources in
# build/eco/<revision>/src. The copy is made again only when the sum of the patches and of the
# copied sources changes. The bench, the drain path bench and the slice model then run inside the
# copy with the rules of tools/sim.mk and mk/model.mk, on the revision's runs as well as the base's.
ECO_BUILD ?= build/eco
ECO_COPY_DIRS := rtl model tb tests designs doc constraints

# $(1) is the revision. ECO_RUNS_<revision> names its own bench runs and ECO_MODEL_ARGS_<revision>
# the model names and planted faults that its slice model adds. ECO_PATCHES_<revision> lists the
# patches in the order they apply, by default those in eco/<revision>/.
define eco_revision_rules
ECO_SOURCE_$(1) ?= $$(ECO_BUILD)/$(1)/src
ECO_PATCHES_$(1) ?= $$(sort $$(wildcard eco/$(1)/*.patch))

.PHONY: eco-src-$(1) eco-sim-$(1) eco-model-$(1)

eco-src-$(1): $$(ECO_SOURCE_$(1))/.patched

$$(ECO_BUILD)/$(1)/src.sha256: content-stamp
	$$(call write_stamp,$$(sort $$(shell find $$(ECO_COPY_DIRS) -type f)) $$(ECO_PATCHES_$(1)),patch --version)

# A hunk that fails, or applies only with fuzz, fails the copy.
$$(ECO_SOURCE_$(1))/.patched: $$(ECO_BUILD)/$(1)/src.sha256
	rm -rf $$(ECO_SOURCE_$(1)) $$(ECO_SOURCE_$(1)).new
	mkdir -p $$(ECO_SOURCE_$(1)).new
	cp -R $$(ECO_COPY_DIRS) $$(ECO_SOURCE_$(1)).new/
	for patch in $$(ECO_PATCHES_$(1)); do \
	  patch -d $$(ECO_SOURCE_$(1)).new -p1 --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$$$patch || exit 1; \
	done
	mv $$(ECO_SOURCE_$(1)).new $$(ECO_SOURCE_$(1))
	touch $$@

eco-sim-$(1): $$(ECO_SOURCE_$(1))/.patched
	$$(MAKE) -C $$(ECO_SOURCE_$(1)) -f $$(CURDIR)/tools/sim.mk sim SIM_DIR=$$(CURDIR)/$$(ECO_BUILD)/$(1)/sim \
	  SIM_RUNS="$$(SIM_RUNS) $$(ECO_RUNS_$(1))"

# mk/model.mk names its own file as an input, so the run folder links it beside the patched models.
eco-model-$(1): $$(ECO_SOURCE_$(1))/.patched
	mkdir -p $$(ECO_BUILD)/$(1)/model
	ln -sfn $$(abspath $$(ECO_SOURCE_$(1)))/model $$(ECO_BUILD)/$(1)/model/model
	ln -sfn $$(CURDIR)/mk $$(ECO_BUILD)/$(1)/model/mk
	$$(MAKE) -C $$(ECO_BUILD)/$(1)/model -f $$(CURDIR)/mk/model.mk model model-mutants MODEL_DIR=runs \
	  $$(ECO_MODEL_ARGS_$(1))
endef

# DRAIN PRIORITY
ECO_RUNS_drain_priority := drain_priority
ECO_MODEL_ARGS_drain_priority := MODEL_NAMES=slice_pipeline MODEL_MUTANTS_slice_pipeline="1 2 3 4 5 6 7"

$(eval $(call eco_revision_rules,drain_priority))

# MINIMUM CONTRIBUTORS
# Built on drain_priority, so its copy takes drain_priority's patches first and then its own. The bench
# runs drain_priority's run as well, since its patched bench is in the copy.
ECO_RUNS_min_contributors := min_contributors
ECO_SOURCE_min_contributors ?= $(ECO_BUILD)/min_contributors/src
ECO_PATCHES_min_contributors = $(sort $(wildcard eco/drain_priority/*.patch)) $(sort $(wildcard eco/min_contributors/*.patch))

# $(1) is the folder of the copy, $(2) its patches in order. A hunk that fails, or applies only with fuzz,
# fails the copy.
define eco_patched_copy
	rm -rf $(1) $(1).new
	mkdir -p $(1).new
	cp -R $(ECO_COPY_DIRS) $(1).new/
	for patch in $(2); do \
	  patch -d $(1).new -p1 --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	mv $(1).new $(1)
endef

.PHONY: eco-src-min_contributors eco-sim-min_contributors eco-sim-min_contributors-unpatched

eco-src-min_contributors: $(ECO_SOURCE_min_contributors)/.patched

$(ECO_BUILD)/min_contributors/src.sha256: content-stamp
	$(call write_stamp,$(sort $(shell find $(ECO_COPY_DIRS) -type f)) $(ECO_PATCHES_min_contributors),patch --version)

$(ECO_SOURCE_min_contributors)/.patched: $(ECO_BUILD)/min_contributors/src.sha256
	$(call eco_patched_copy,$(ECO_SOURCE_min_contributors),$(ECO_PATCHES_min_contributors))
	touch $@

eco-sim-min_contributors: $(ECO_SOURCE_min_contributors)/.patched
	$(MAKE) -C $(ECO_SOURCE_min_contributors) -f $(CURDIR)/tools/sim.mk sim SIM_DIR=$(CURDIR)/$(ECO_BUILD)/min_contributors/sim \
	  SIM_RUNS="$(SIM_RUNS) $(ECO_RUNS_drain_priority) $(ECO_RUNS_min_contributors)"

# The new runs on a copy without this revision's RTL patch, where every one of them must fail from both
# starts.
ECO_UNPATCHED_min_contributors := $(ECO_BUILD)/min_contributors/unpatched

eco-sim-min_contributors-unpatched:
	$(call eco_patched_copy,$(ECO_UNPATCHED_min_contributors)/src,$(filter-out eco/min_contributors/rtl.patch,$(ECO_PATCHES_min_contributors)))
	-$(MAKE) -C $(ECO_UNPATCHED_min_contributors)/src -f $(CURDIR)/tools/sim.mk sim SIM_DIR=$(CURDIR)/$(ECO_UNPATCHED_min_contributors)/sim \
	  SIM_RUNS="$(ECO_RUNS_min_contributors)" DRAIN_BENCH= > $(ECO_UNPATCHED_min_contributors)/sim.txt 2>&1
	@grep -E '^(PASS|FAIL) ' $(ECO_UNPATCHED_min_contributors)/sim.txt
	@test "$$(grep -c '^FAIL ' $(ECO_UNPATCHED_min_contributors)/sim.txt)" -eq $(words $(ECO_RUNS_min_contributors) $(ECO_RUNS_min_contributors)) \
	  && ! grep -q '^PASS ' $(ECO_UNPATCHED_min_contributors)/sim.txt

# TIMEOUT STATUS
# Built on min_contributors, so its copy takes drain_priority's and min_contributors' patches before its
# own, and the bench runs the new runs of all three.
ECO_RUNS_timeout_status := timeout_status
ECO_SOURCE_timeout_status ?= $(ECO_BUILD)/timeout_status/src
ECO_PATCHES_timeout_status = $(ECO_PATCHES_min_contributors) $(sort $(wildcard eco/timeout_status/*.patch))

.PHONY: eco-src-timeout_status eco-sim-timeout_status eco-sim-timeout_status-unpatched

eco-src-timeout_status: $(ECO_SOURCE_timeout_status)/.patched

$(ECO_BUILD)/timeout_status/src.sha256: content-stamp
	$(call write_stamp,$(sort $(shell find $(ECO_COPY_DIRS) -type f)) $(ECO_PATCHES_timeout_status),patch --version)

$(ECO_SOURCE_timeout_status)/.patched: $(ECO_BUILD)/timeout_status/src.sha256
	$(call eco_patched_copy,$(ECO_SOURCE_timeout_status),$(ECO_PATCHES_timeout_status))
	touch $@

eco-sim-timeout_status: $(ECO_SOURCE_timeout_status)/.patched
	$(MAKE) -C $(ECO_SOURCE_timeout_status) -f $(CURDIR)/tools/sim.mk sim SIM_DIR=$(CURDIR)/$(ECO_BUILD)/timeout_status/sim \
	  SIM_RUNS="$(SIM_RUNS) $(ECO_RUNS_drain_priority) $(ECO_RUNS_min_contributors) $(ECO_RUNS_timeout_status)"

# The new runs on a copy without this revision's RTL patch, where every one of them must fail from both
# starts. The drain path bench is left out of that copy's run, since its runs pass there.
ECO_UNPATCHED_timeout_status := $(ECO_BUILD)/timeout_status/unpatched

eco-sim-timeout_status-unpatched:
	$(call eco_patched_copy,$(ECO_UNPATCHED_timeout_status)/src,$(filter-out eco/timeout_status/rtl.patch,$(ECO_PATCHES_timeout_status)))
	-$(MAKE) -C $(ECO_UNPATCHED_timeout_status)/src -f $(CURDIR)/tools/sim.mk sim SIM_DIR=$(CURDIR)/$(ECO_UNPATCHED_timeout_status)/sim \
	  SIM_RUNS="$(ECO_RUNS_timeout_status)" DRAIN_BENCH= > $(ECO_UNPATCHED_timeout_status)/sim.txt 2>&1
	@grep -E '^(PASS|FAIL) ' $(ECO_UNPATCHED_timeout_status)/sim.txt
	@test "$$(grep -c '^FAIL ' $(ECO_UNPATCHED_timeout_status)/sim.txt)" -eq $(words $(ECO_RUNS_timeout_status) $(ECO_RUNS_timeout_status)) \
	  && ! grep -q '^PASS ' $(ECO_UNPATCHED_timeout_status)/sim.txt
