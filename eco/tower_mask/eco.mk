# ECO: MASKED TOWERS
# Release 1.1 on release 1.0's routed top. The patches make a copy of the sources with the change, the copy is
# synthesized for the equivalence proof, and the ECO stage edits release 1.0's final database. The ECO's own
# build folder holds the changed top and links to release 1.0's partitions, so that the project's own checks run
# there unchanged.
ECO_NAME := tower_mask
ECO_DIR := eco/$(ECO_NAME)
ECO_BUILD = $(BUILD)/eco/$(ECO_NAME)
ECO_SOURCE = $(ECO_BUILD)/src
ECO_TREE = $(ECO_BUILD)/build
ECO_PATCHES := $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_COPIED := rtl model tests tb
ECO_CONFIG := signoff/supercluster_builder_$(ECO_NAME).toml
ECO_START = $(BUILD)/supercluster_builder/final/supercluster_builder
ECO_FINAL = $(ECO_TREE)/supercluster_builder/final/supercluster_builder
ECO_SIGNOFF_DIR = $(ECO_TREE)/signoff/supercluster_builder

# PATCHED SOURCES
$(ECO_BUILD)/src.sha256: FORCE
	$(call write_stamp,$(ECO_PATCHES) $(shell git ls-files $(ECO_COPIED) 2>/dev/null || find $(ECO_COPIED) -type f),)

$(ECO_SOURCE)/.patched: $(ECO_BUILD)/src.sha256
	@rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	@cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SOURCE) < $$patch || exit 1; done
	@touch $@

# The partitions are release 1.0's: their folders are linked, never built, in the ECO's tree.
$(ECO_TREE)/.partitions:
	@mkdir -p $(ECO_TREE)
	@for partition in cluster_tile cluster_merger; do \
	  ln -sfn $$(realpath --relative-to=$(ECO_TREE) $(BUILD)/$$partition) $(ECO_TREE)/$$partition; done
	@touch $@

# Files that a make call in the ECO's tree must take as they stand and never remake: the partitions' views and
# the ECO's own final views. The scan check and the floorplan rules read the ECO's final database and DEF in place
# of the placed ones, and the scan check compares its trace with the ECO stage's report of the chains.
eco_old_files = $(foreach p,cluster_tile cluster_merger,$(foreach f,final/$(p).def final/$(p).gds final/$(p).v \
    final/$(p).spef final/$(p).odb abstract_routed/$(p).lef abstract_routed/$(p)_insertion.txt \
    $(foreach c,SS TT FF,abstract_routed/$(p)_$(c).lib),$(ECO_TREE)/$(p)/$(f))) \
  $(foreach f,def gds odb v spef,$(ECO_FINAL).$(f)) \
  $(ECO_TREE)/supercluster_builder/layout/4_place.odb $(ECO_TREE)/supercluster_builder/placed.def

eco_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) BUILD=$(ECO_TREE) \
  RTL_DIR=$(ECO_SOURCE)/rtl $(addprefix -o ,$(filter-out $(1),$(eco_old_files)))

# TESTS OF THE PATCHED COPY
# The patched model checks itself, against release 1.0's model and cases too, and the patched cases must equal what
# it generates. The bench, mutants and coverage run on the patched copy through the ECO's configuration.
.PHONY: eco-test eco-model-test eco-cases-check bench-eco
eco-test: eco-model-test eco-cases-check bench-eco

eco-model-test: $(ECO_SOURCE)/.patched
	python3 $(ECO_SOURCE)/model/test_model.py --release .

eco-cases-check: $(ECO_SOURCE)/.patched
	@rm -rf $(ECO_BUILD)/cases && mkdir -p $(ECO_BUILD)/cases
	python3 $(ECO_SOURCE)/model/make_cases.py --out $(ECO_BUILD)/cases > $(ECO_BUILD)/cases/summary.txt
	diff -r -q $(ECO_SOURCE)/tests/cases $(ECO_BUILD)/cases --exclude summary.txt

bench-eco: $(ECO_SOURCE)/.patched
	$(SIGNOFF) run $(ECO_CONFIG) --only $(TEST_CHECKS) -j $(THREADS) --out $(BUILD)/signoff/bench_eco

# SYNTHESIS OF THE PATCHED RTL
# The equivalence proof and sign-off compare the ECO's netlist with this one.
.PHONY: eco-synth
eco-synth: $(ECO_SOURCE)/.patched $(ECO_TREE)/.partitions
	@$(MAKE) --no-print-directory BUILD=$(ECO_TREE) RTL_DIR=$(ECO_SOURCE)/rtl synth-supercluster_builder

# ECO STAGE
$(ECO_TREE)/supercluster_builder/layout/eco.sha256: $(ECO_START).gds FORCE
	$(call write_stamp,$(ECO_START).odb $(ECO_START).spef $(ECO_DIR)/eco.tcl constraints/supercluster_builder_func.sdc \
	  $(ROUTE_SCRIPTS) $(layout_routed_views_supercluster_builder),$(PNR_VERSION))

$(ECO_FINAL).def: $(ECO_TREE)/supercluster_builder/layout/eco.sha256 | $(ECO_TREE)/.partitions
	@mkdir -p $(@D)
	$(call layout_env,supercluster_builder) LAYOUT_DIR=$(ECO_TREE)/supercluster_builder/layout FINAL_DIR=$(@D) \
	  ECO_START=$(ECO_START).odb ECO_START_SPEF=$(ECO_START).spef $(PNR_EXE) -exit $(ECO_DIR)/eco.tcl \
	  > $(ECO_TREE)/supercluster_builder/layout/eco.log 2>&1 || { tail -n 30 $(ECO_TREE)/supercluster_builder/layout/eco.log; exit 1; }
	@grep -E '^eco |^detailed route violations' $(ECO_TREE)/supercluster_builder/layout/eco.log
	@ln -sfn ../final/supercluster_builder.odb $(ECO_TREE)/supercluster_builder/layout/4_place.odb
	@ln -sfn eco.log $(ECO_TREE)/supercluster_builder/layout/4_place.log
	@ln -sfn final/supercluster_builder.def $(ECO_TREE)/supercluster_builder/placed.def

# The inner make takes the DEF as old, so the GDS goes first, or it would count as up to date.
$(ECO_FINAL).gds: $(ECO_FINAL).def flow/merge_gds.py
	@rm -f $@
	@$(call eco_make,$@) $@

.PHONY: eco
eco: eco-synth $(ECO_FINAL).gds

# OWN CHECKS ON THE ECO
# Every check of release 1.0's top, run in the ECO's tree on the patched sources and the changed layout
ECO_EXCHANGE_STIMULUS = $(abspath $(ECO_SOURCE)/tests/cases/workload.stim)
ECO_OWN_CHECKS := check-floorplan-supercluster_builder check-reset-x check-exchange-latency \
  check-scan-shift-supercluster_builder check-routed-supercluster_builder check-shares-supercluster_builder \
  check-flat-timing check-budgets check-clock-slew-supercluster_builder equiv-supercluster_builder \
  check-event-count check-top-drc-markers

.PHONY: eco-checks $(addprefix eco-,$(ECO_OWN_CHECKS)) eco-pin-order
$(addprefix eco-,$(ECO_OWN_CHECKS)): eco
	@$(eco_make) $(patsubst eco-%,%,$@) CHECK_DEF=$(ECO_FINAL).def EXCHANGE_LATENCY_STIMULUS=$(ECO_EXCHANGE_STIMULUS) \
	  RESET_X_BENCH=$(ECO_SOURCE)/tests/reset_x/reset_x_tb.sv

eco-pin-order: eco
	@$(eco_make) pin-order

eco-checks:
	$(MAKE) -k $(addprefix eco-,$(ECO_OWN_CHECKS))

# SIGN-OFF OF THE ECO
# Its own configuration, with the top's locked limits, a frozen table against release 1.0's final DEF and its
# own goals. The partitions' runs stand, and the levels check reads them.
.PHONY: signoff-eco
signoff-eco: eco eco-pin-order
	$(SIGNOFF) run $(ECO_CONFIG) -j $(THREADS) $(SIGNOFF_RECORD) --out $(ECO_SIGNOFF_DIR)

# HAND-OFF OF RELEASE 1.1
# The ECO's top with release 1.0's partitions, all in one folder
ECO_HANDOFF_NOTE := The top is that of release 1.1: release 1.0's routed top with the masked-tower ECO \
  (eco/tower_mask). The partitions are those of release 1.0.

.PHONY: handoff-eco
handoff-eco: eco
	@$(eco_make) handoff-supercluster_builder HANDOFF_DIR=$(abspath $(BUILD))/handoff \
	  "HANDOFF_NOTE_TOP=$(HANDOFF_NOTE_TOP) $(ECO_HANDOFF_NOTE)"
