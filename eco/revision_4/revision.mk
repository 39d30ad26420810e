# REVISION 4 TRIAL
# A metal-only change on release 1.2's routed top. The trial's own tree holds the changed top and links to the
# partitions, so that the project's rules run there unchanged.
REVISION_NAME := revision_4
REVISION_DIR := eco/$(REVISION_NAME)
REVISION_BUILD = $(BUILD)/eco/$(REVISION_NAME)
REVISION_SOURCE = $(REVISION_BUILD)/src
REVISION_TREE = $(REVISION_BUILD)/build
REVISION_PATCHES := $(sort $(wildcard $(REVISION_DIR)/*.patch))
REVISION_COPIED := rtl model tests tb
REVISION_CONFIG := signoff/supercluster_builder_$(REVISION_NAME).toml
REVISION_START = $(BUILD)/supercluster_builder/final/supercluster_builder
REVISION_FINAL = $(REVISION_TREE)/supercluster_builder/final/supercluster_builder
REVISION_LAYOUT = $(REVISION_TREE)/supercluster_builder/layout
REVISION_SIGNOFF_DIR = $(BUILD)/signoff/$(REVISION_NAME)

# The router's result depends on its thread count, which the stage's stamp holds.
REVISION_THREADS ?= 4

# PATCHED SOURCES
$(REVISION_BUILD)/src.sha256: FORCE
	$(call write_stamp,$(REVISION_PATCHES) $(shell git ls-files $(REVISION_COPIED) 2>/dev/null || find $(REVISION_COPIED) -type f),)

$(REVISION_SOURCE)/.patched: $(REVISION_BUILD)/src.sha256
	@rm -rf $(REVISION_SOURCE) && mkdir -p $(REVISION_SOURCE)
	@cp -r $(REVISION_COPIED) $(REVISION_SOURCE)/
	@for patch in $(REVISION_PATCHES); do patch -p1 -s -d $(REVISION_SOURCE) < $$patch || exit 1; done
	@touch $@

# MODEL AND CASES OF THE PATCHED COPY
.PHONY: revision-test revision-model-test revision-cases-check revision-check-reset-x
revision-test: revision-model-test revision-cases-check revision-check-reset-x

revision-model-test: $(REVISION_SOURCE)/.patched
	@rm -rf $(REVISION_BUILD)/release_1.0 && mkdir -p $(REVISION_BUILD)/release_1.0
	git archive $(RELEASE_1_0_COMMIT) model tests/cases | tar -x -C $(REVISION_BUILD)/release_1.0
	python3 $(REVISION_SOURCE)/model/test_model.py --release $(REVISION_BUILD)/release_1.0

revision-cases-check: $(REVISION_SOURCE)/.patched
	@rm -rf $(REVISION_BUILD)/cases && mkdir -p $(REVISION_BUILD)/cases
	python3 $(REVISION_SOURCE)/model/make_cases.py --out $(REVISION_BUILD)/cases > $(REVISION_BUILD)/cases/summary.txt
	diff -r -q $(REVISION_SOURCE)/tests/cases $(REVISION_BUILD)/cases --exclude summary.txt

revision-check-reset-x: $(REVISION_SOURCE)/.patched
	@$(MAKE) --no-print-directory BUILD=$(REVISION_TREE) RTL_DIR=$(REVISION_SOURCE)/rtl \
	  RESET_X_BENCH=$(REVISION_SOURCE)/tests/reset_x/reset_x_tb.sv check-reset-x

# The partitions are the release's: their folders are linked, never built, in the trial's tree.
$(REVISION_TREE)/.partitions:
	@mkdir -p $(REVISION_TREE)
	@for partition in cluster_tile cluster_merger; do \
	  ln -sfn $$(realpath --relative-to=$(REVISION_TREE) $(BUILD)/$$partition) $(REVISION_TREE)/$$partition; done
	@touch $@

# Files that a make call in the trial's tree must take as they stand and never remake: the partitions' views and
# the trial's own final views
revision_old_files = $(foreach p,cluster_tile cluster_merger,$(foreach f,final/$(p).def final/$(p).gds final/$(p).v \
    final/$(p).spef final/$(p).odb abstract_routed/$(p).lef abstract_routed/$(p)_insertion.txt \
    $(foreach c,SS TT FF,abstract_routed/$(p)_$(c).lib),$(REVISION_TREE)/$(p)/$(f))) \
  $(foreach f,def gds odb v spef,$(REVISION_FINAL).$(f))

revision_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) BUILD=$(REVISION_TREE) \
  RTL_DIR=$(REVISION_SOURCE)/rtl $(addprefix -o ,$(filter-out $(1),$(revision_old_files)))

# SYNTHESIS OF THE PATCHED RTL
# The equivalence proof and sign-off compare the trial's netlist with this one.
.PHONY: revision-synth
revision-synth: $(REVISION_SOURCE)/.patched $(REVISION_TREE)/.partitions
	@$(MAKE) --no-print-directory BUILD=$(REVISION_TREE) RTL_DIR=$(REVISION_SOURCE)/rtl synth-supercluster_builder

# METAL STAGE
# The trial never builds its start, and starts only from the released one: the fingerprints of the rebuilt levels
# must match the committed ones before the stage runs.
$(REVISION_LAYOUT)/metal.sha256: $(REVISION_START).odb $(REVISION_START).spef $(REVISION_SOURCE)/.patched FORCE \
  | check-fingerprint-all
	$(call write_stamp,$(REVISION_START).odb $(REVISION_START).spef $(REVISION_DIR)/metal.tcl \
	  $(REVISION_SOURCE)/rtl/top_control_registers.sv constraints/supercluster_builder_func.sdc $(ROUTE_SCRIPTS) \
	  $(layout_routed_views_supercluster_builder),$(PNR_VERSION) threads=$(REVISION_THREADS))

$(REVISION_FINAL).def: $(REVISION_LAYOUT)/metal.sha256 | $(REVISION_TREE)/.partitions
	@mkdir -p $(@D)
	$(call layout_env,supercluster_builder) LAYOUT_DIR=$(REVISION_LAYOUT) FINAL_DIR=$(@D) THREADS=$(REVISION_THREADS) \
	  START_ODB=$(REVISION_START).odb START_SPEF=$(REVISION_START).spef \
	  REVISION_RTL=$(REVISION_SOURCE)/rtl/top_control_registers.sv $(PNR_EXE) -exit $(REVISION_DIR)/metal.tcl \
	  > $(REVISION_LAYOUT)/metal.log 2>&1 || { tail -n 30 $(REVISION_LAYOUT)/metal.log; exit 1; }
	@grep -E '^revision |^corner |^detailed route violations' $(REVISION_LAYOUT)/metal.log

# The GDS is merged by the final rule of the layout, run in the trial's tree. That make call takes the DEF as old,
# so the GDS goes first, or it would count as up to date.
$(REVISION_FINAL).gds: $(REVISION_FINAL).def flow/merge_gds.py
	@rm -f $@
	@$(call revision_make,$@) $@

.PHONY: revision-trial
revision-trial: check-fingerprint-all revision-synth $(REVISION_FINAL).gds

# EQUIVALENCE
# The trial's netlist against the patched RTL, and against the RTL of the start, which it must fail: a proof that
# also passes at revision 3 would not have seen the change.
REVISION_START_EQUIV = $(REVISION_BUILD)/equiv_start_rtl
revision_start_equiv = $(call equiv_command,supercluster_builder,$(REVISION_START_EQUIV),$(REVISION_FINAL).v, \
  $(REVISION_TREE)/supercluster_builder/synth/stages,$(layout_macros_supercluster_builder), \
  $(equiv_boxes_supercluster_builder),$(EQUIV_CLOCKS),$(EQUIV_HELD_INPUTS),$(EQUIV_REMOVED_OUTPUTS),$(RTL_SOURCES))

.PHONY: revision-equiv revision-equiv-start
revision-equiv: revision-synth $(REVISION_FINAL).def
	@$(MAKE) --no-print-directory BUILD=$(REVISION_TREE) RTL_DIR=$(REVISION_SOURCE)/rtl equiv-supercluster_builder

revision-equiv-start: revision-synth $(REVISION_FINAL).def
	@mkdir -p $(REVISION_BUILD)
	@$(revision_start_equiv) > $(REVISION_START_EQUIV).log 2>&1; grep '^equivalence:' $(REVISION_START_EQUIV).log; \
	  if grep -q ': not equivalent (exit 1,' $(REVISION_START_EQUIV)/verdict.txt 2>/dev/null; then \
	    echo "revision equivalence: the trial's netlist differs from the start's RTL, as it must"; \
	  else \
	    echo "revision equivalence: FAIL, the check against the start's RTL did not find the change"; exit 1; fi

# OWN CHECKS ON THE TRIAL
.PHONY: revision-check-routed
revision-check-routed: $(REVISION_FINAL).gds
	@$(revision_make) check-routed-supercluster_builder

# SIGN-OFF OF THE TRIAL
# Its own configuration, with the top's locked limits, a frozen table that keeps the base layers against the
# release's final DEF, and its own goals. The trial is not a release, so only these checks run.
REVISION_SIGNOFF_CHECKS ?= frozen,equiv,rtl,bench,placement,routing,goals

.PHONY: revision-signoff
revision-signoff: revision-synth $(REVISION_FINAL).gds
	$(SIGNOFF) run $(REVISION_CONFIG) --only $(REVISION_SIGNOFF_CHECKS) -j $(THREADS) --out $(REVISION_SIGNOFF_DIR)
