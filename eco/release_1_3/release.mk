# RELEASE 1.3
# The masked flag and revision 4, made on the metal layers of release 1.2's routed top alone. The release's own tree
# holds the changed top and links to release 1.2's partitions, so that the project's rules run there unchanged.
RELEASE13_DIR := eco/release_1_3
RELEASE13_BUILD ?= $(BUILD)/eco/release_1_3
RELEASE13_SOURCE = $(RELEASE13_BUILD)/src
RELEASE13_TREE = $(RELEASE13_BUILD)/build
RELEASE13_PATCHES := $(sort $(wildcard $(RELEASE13_DIR)/*.patch))
RELEASE13_COPIED := rtl model tests tb
RELEASE13_CONFIG := signoff/supercluster_builder_release_1_3.toml
RELEASE13_START = $(BUILD)/supercluster_builder/final/supercluster_builder
RELEASE13_START_LAYOUT = $(BUILD)/supercluster_builder/layout
RELEASE13_FINAL = $(RELEASE13_TREE)/supercluster_builder/final/supercluster_builder
RELEASE13_LAYOUT = $(RELEASE13_TREE)/supercluster_builder/layout
RELEASE13_STAGE = $(RELEASE13_LAYOUT)/metal

# The router's result depends on its thread count, so the stage runs at a pinned one, which the release's
# fingerprint records and its gate compares.
RELEASE13_THREADS ?= 4

# The change's registers start in no state of their own, so equivalence starts both designs from a reset. rst_n
# reaches every register of the top within four cycles (two synchronizing flops, the fan-out register and the
# partitions' own), so it is held for four.
RELEASE13_EQUIV_RESET := EQUIV_RESET=rst_n=0 EQUIV_RESET_CYCLES=4

# PATCHED SOURCES
$(RELEASE13_BUILD)/src.sha256: FORCE
	$(call write_stamp,$(RELEASE13_PATCHES) $(shell git ls-files $(RELEASE13_COPIED) 2>/dev/null || find $(RELEASE13_COPIED) -type f),)

$(RELEASE13_SOURCE)/.patched: $(RELEASE13_BUILD)/src.sha256
	@rm -rf $(RELEASE13_SOURCE) && mkdir -p $(RELEASE13_SOURCE)
	@cp -r $(RELEASE13_COPIED) $(RELEASE13_SOURCE)/
	@for patch in $(RELEASE13_PATCHES); do patch -p1 -s -d $(RELEASE13_SOURCE) < $$patch || exit 1; done
	@touch $@

# MODEL, CASES AND RESET OF THE PATCHED COPY
.PHONY: release13-test release13-model-test release13-cases-check
release13-test: release13-model-test release13-cases-check

release13-model-test: $(RELEASE13_SOURCE)/.patched
	@rm -rf $(RELEASE13_BUILD)/release_1.0 && mkdir -p $(RELEASE13_BUILD)/release_1.0
	git archive $(RELEASE_1_0_COMMIT) model tests/cases | tar -x -C $(RELEASE13_BUILD)/release_1.0
	python3 $(RELEASE13_SOURCE)/model/test_model.py --release $(RELEASE13_BUILD)/release_1.0

release13-cases-check: $(RELEASE13_SOURCE)/.patched
	@rm -rf $(RELEASE13_BUILD)/cases && mkdir -p $(RELEASE13_BUILD)/cases
	python3 $(RELEASE13_SOURCE)/model/make_cases.py --out $(RELEASE13_BUILD)/cases > $(RELEASE13_BUILD)/cases/summary.txt
	diff -r -q $(RELEASE13_SOURCE)/tests/cases $(RELEASE13_BUILD)/cases --exclude summary.txt

# The partitions are release 1.2's: their folders are linked, never built, in the release's tree.
$(RELEASE13_TREE)/.partitions:
	@mkdir -p $(RELEASE13_TREE)
	@for partition in cluster_tile cluster_merger; do \
	  ln -sfn $$(realpath --relative-to=$(RELEASE13_TREE) $(BUILD)/$$partition) $(RELEASE13_TREE)/$$partition; done
	@touch $@

# A make call in the release's tree has its own release folder below the tree, also where RELEASE13_BUILD came on the
# command line (as in the thread trial), so that its rules never name the tree's own final files.
RELEASE13_NESTED = RELEASE13_BUILD=$(RELEASE13_TREE)/eco/release_1_3

# Files that a make call in the release's tree must take as they stand and never remake: the partitions' views and
# the release's own final views
release13_old_files = $(foreach p,cluster_tile cluster_merger,$(foreach f,final/$(p).def final/$(p).gds final/$(p).v \
    final/$(p).spef final/$(p).odb abstract_routed/$(p).lef abstract_routed/$(p)_insertion.txt \
    abstract_routed/$(p)_insertion_FF.txt $(foreach c,SS TT FF,abstract_routed/$(p)_$(c).lib abstract_routed/$(p)_$(c).spef),$(RELEASE13_TREE)/$(p)/$(f))) \
  $(foreach f,def gds odb v spef,$(RELEASE13_FINAL).$(f))

# $(call release13_make,FILES TO REMAKE): make in the release's tree with its patched RTL, the revision it reads, the
# spares it took into use and its pinned stage thread count
release13_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) BUILD=$(RELEASE13_TREE) $(RELEASE13_NESTED) \
  RTL_DIR=$(RELEASE13_SOURCE)/rtl RESET_X_BENCH=$(RELEASE13_SOURCE)/tests/reset_x/reset_x_tb.sv REVISION_EXPECTED=4 \
  SPARES_USED=$(abspath $(RELEASE13_STAGE))/spares_used.txt METAL_STAGE_THREADS_supercluster_builder=$(RELEASE13_THREADS) \
  FINGERPRINT_DIR=doc/release_1_3 FINGERPRINT_LISTING_DIR=$(RELEASE13_BUILD)/fingerprint_record $(RELEASE13_EQUIV_RESET) \
  DRC_MARKERS=$(BUILD)/signoff/supercluster_builder_release_1_3/drc/violations.txt \
  $(addprefix -o ,$(filter-out $(1),$(release13_old_files)))

# BENCH OF THE PATCHED COPY
# The top's bench on the patched RTL and cases, through the sign-off command, as the README's test runs it.
.PHONY: release13-bench
release13-bench: release13-synth
	$(SIGNOFF) run $(RELEASE13_CONFIG) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/bench_release_1_3

# SYNTHESIS OF THE PATCHED RTL
# Sign-off's rtl check and the equivalence proof read this netlist.
.PHONY: release13-synth
release13-synth: $(RELEASE13_SOURCE)/.patched $(RELEASE13_TREE)/.partitions
	@$(MAKE) --no-print-directory BUILD=$(RELEASE13_TREE) $(RELEASE13_NESTED) RTL_DIR=$(RELEASE13_SOURCE)/rtl synth-supercluster_builder

# METAL STAGE
# It starts only from the released top: every rebuilt level's fingerprint, wires included, must match the committed
# one before the stage runs. Four sessions: the netlist change on the start's database, the changed nets routed with
# every other net held, the new wiring spliced into the changed DEF and the start's wires checked, and the final
# views with the slack after.
RELEASE13_SCRIPTS := $(addprefix $(RELEASE13_DIR)/,release.mk metal.tcl netlist.tcl revision.tcl held_route.tcl splice_def.py \
  metal_final.tcl)

$(RELEASE13_STAGE)/inputs.sha256: $(RELEASE13_START).odb $(RELEASE13_START).spef $(RELEASE13_START).def \
  $(RELEASE13_SOURCE)/.patched FORCE | check-fingerprint-all
	$(call write_stamp,$(RELEASE13_START).odb $(RELEASE13_START).spef $(RELEASE13_START).def $(RELEASE13_SCRIPTS) \
	  $(RELEASE13_SOURCE)/rtl/top_control_registers.sv constraints/supercluster_builder_func.sdc \
	  $(layout_routed_views_supercluster_builder),$(PNR_VERSION) threads=$(RELEASE13_THREADS))

release13_env = $(call layout_env,supercluster_builder) LAYOUT_DIR=$(RELEASE13_STAGE) STAGE_DIR=$(RELEASE13_STAGE) \
  FINAL_DIR=$(dir $(RELEASE13_FINAL)) THREADS=$(RELEASE13_THREADS) \
  REVISION_RTL=$(RELEASE13_SOURCE)/rtl/top_control_registers.sv

# $(call release13_session,SCRIPT,LOG,SETTINGS)
release13_session = $(release13_env) $(3) $(PNR_EXE) -exit $(1) > $(RELEASE13_STAGE)/$(2) 2>&1 \
  || { tail -n 30 $(RELEASE13_STAGE)/$(2); exit 1; }

# The checks of a routed layout read two reports of the flow: the router's violations, which for the release are
# those of the base's route and of the stage's own, and the placement log's stitch summary, which is the base's,
# since the chains keep their order.
$(RELEASE13_FINAL).def: $(RELEASE13_STAGE)/inputs.sha256 | $(RELEASE13_TREE)/.partitions
	@mkdir -p $(@D) $(RELEASE13_STAGE)
	$(call release13_session,$(RELEASE13_DIR)/metal.tcl,metal.log,START_ODB=$(RELEASE13_START).odb START_SPEF=$(RELEASE13_START).spef)
	@grep -E '^revision |^release 1.3 changed' $(RELEASE13_STAGE)/metal.log
	$(call release13_session,$(RELEASE13_DIR)/held_route.tcl,held_route.log,HELD_DEF_IN=$(RELEASE13_STAGE)/metal_patched.def \
	  CHANGED_NETS=$(RELEASE13_STAGE)/changed_nets.txt HELD_DEF_OUT=$(RELEASE13_STAGE)/held_routed.def)
	python3 $(RELEASE13_DIR)/splice_def.py --patched $(RELEASE13_STAGE)/metal_patched.def \
	  --routed $(RELEASE13_STAGE)/held_routed.def --changed $(RELEASE13_STAGE)/changed_nets.txt \
	  --start $(RELEASE13_START).def --lef $(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef --layers M2-M7 \
	  --out $(RELEASE13_STAGE)/spliced.def --report $(RELEASE13_STAGE)/changed_nets.rpt
	$(call release13_session,$(RELEASE13_DIR)/metal_final.tcl,metal_final.log,SPLICED_DEF=$(RELEASE13_STAGE)/spliced.def)
	@grep -E '^corner |^revision after' $(RELEASE13_STAGE)/metal_final.log
	@cat $(RELEASE13_START_LAYOUT)/6_route_drc.rpt $(RELEASE13_STAGE)/held_route_drc.rpt > $(RELEASE13_LAYOUT)/6_route_drc.rpt
	@cp $(RELEASE13_START_LAYOUT)/4_place.log $(RELEASE13_LAYOUT)/4_place.log
	@rm -f $(RELEASE13_FINAL).fingerprint

# The GDS is merged by the final rule of the layout, run in the release's tree. That make call takes the DEF as old,
# so the GDS goes first, or it would count as up to date.
$(RELEASE13_FINAL).gds: $(RELEASE13_FINAL).def flow/merge_gds.py
	@rm -f $@
	@$(call release13_make,$@) $@

.PHONY: release13-stage
release13-stage: check-fingerprint-all release13-synth $(RELEASE13_FINAL).gds

# EQUIVALENCE
# The final netlist against the patched RTL, and against the RTL of release 1.2, which it must fail: a proof that
# also passes without the change would not have seen it.
RELEASE13_START_EQUIV = $(RELEASE13_BUILD)/equiv_release_1_2
release13_start_equiv = $(call equiv_command,supercluster_builder,$(RELEASE13_START_EQUIV),$(RELEASE13_FINAL).v, \
  $(RELEASE13_TREE)/supercluster_builder/synth/stages,$(layout_macros_supercluster_builder), \
  $(equiv_boxes_supercluster_builder),$(EQUIV_CLOCKS),$(EQUIV_HELD_INPUTS),$(EQUIV_REMOVED_OUTPUTS),$(RTL_SOURCES))

.PHONY: release13-equiv release13-equiv-start
release13-equiv: release13-synth $(RELEASE13_FINAL).def
	@$(MAKE) --no-print-directory BUILD=$(RELEASE13_TREE) $(RELEASE13_NESTED) RTL_DIR=$(RELEASE13_SOURCE)/rtl $(RELEASE13_EQUIV_RESET) \
	  equiv-supercluster_builder

release13-equiv-start: EQUIV_RESET = rst_n=0
release13-equiv-start: EQUIV_RESET_CYCLES = 4
release13-equiv-start: release13-synth $(RELEASE13_FINAL).def
	@mkdir -p $(RELEASE13_BUILD)
	@$(release13_start_equiv) > $(RELEASE13_START_EQUIV).log 2>&1; grep '^equivalence:' $(RELEASE13_START_EQUIV).log; \
	  if grep -q ': not equivalent (exit 1,' $(RELEASE13_START_EQUIV)/verdict.txt 2>/dev/null; then \
	    echo "release 1.3 equivalence: the final netlist differs from release 1.2's RTL, as it must"; \
	  else \
	    echo "release 1.3 equivalence: FAIL, the check against release 1.2's RTL did not find the change"; exit 1; fi

# OWN CHECKS ON RELEASE 1.3
# The top's own checks of release 1.2, run in the release's tree on its final layout and patched RTL. The pin order
# is compared with the committed one, and the spare check leaves out the spares taken into use.
RELEASE13_CHECKS := check-floorplan-final-supercluster_builder check-reset-x check-exchange-latency \
  check-scan-shift-supercluster_builder check-routed-supercluster_builder check-shares-supercluster_builder \
  check-flat-timing check-budgets check-clock-slew-supercluster_builder equiv-supercluster_builder check-event-count \
  check-spares-supercluster_builder pin-order

.PHONY: release13-checks $(addprefix release13-,$(RELEASE13_CHECKS))
release13-checks: $(addprefix release13-,$(RELEASE13_CHECKS))

$(addprefix release13-,$(RELEASE13_CHECKS)): release13-%: $(RELEASE13_FINAL).gds
	@$(release13_make) $*

# SIGN-OFF OF RELEASE 1.3
# Its own configuration, with the top's locked limits, a frozen table that keeps the base layers, the clock tree and
# the held layers against release 1.2's final DEF, and its own goals.
RELEASE13_SIGNOFF_DIR = $(BUILD)/signoff/supercluster_builder_release_1_3

.PHONY: release13-signoff release13-drc-markers
release13-signoff: release13-synth $(RELEASE13_FINAL).gds
	$(SIGNOFF) run $(RELEASE13_CONFIG) -j $(THREADS) $(SIGNOFF_RECORD)

release13-drc-markers:
	@$(release13_make) check-top-drc-markers

# FINGERPRINT OF RELEASE 1.3
# The top's fingerprint, wires and the stage's thread count included, is committed in doc/release_1_3 as the start
# of a later metal-only change. The partitions' stay those of release 1.2.
.PHONY: release13-fingerprint release13-record-fingerprint release13-threads-trial
release13-fingerprint: $(RELEASE13_FINAL).gds
	@$(release13_make) check-fingerprint-supercluster_builder

release13-record-fingerprint: $(RELEASE13_FINAL).gds
	@$(release13_make) record-fingerprint-supercluster_builder

# The stage run again in a tree of its own at another thread count must be refused by the gate.
RELEASE13_TRIAL_THREADS ?= 6
RELEASE13_TRIAL_BUILD = $(BUILD)/eco/release_1_3_threads_$(RELEASE13_TRIAL_THREADS)

release13-threads-trial: check-fingerprint-all
	@rm -rf $(RELEASE13_TRIAL_BUILD)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) RELEASE13_BUILD=$(RELEASE13_TRIAL_BUILD) \
	  RELEASE13_THREADS=$(RELEASE13_TRIAL_THREADS) release13-fingerprint > $(RELEASE13_TRIAL_BUILD).log 2>&1; \
	  status=$$?; grep -E '^fingerprint: |stage_threads' $(RELEASE13_TRIAL_BUILD).log; \
	  if [ $$status -ne 0 ] && grep -q 'stage_threads .*committed $(RELEASE13_THREADS), built $(RELEASE13_TRIAL_THREADS)' \
	    $(RELEASE13_TRIAL_BUILD).log; then \
	    echo "release 1.3 thread trial: the stage at $(RELEASE13_TRIAL_THREADS) threads is refused, as it must be"; \
	  else \
	    tail -n 20 $(RELEASE13_TRIAL_BUILD).log; \
	    echo "release 1.3 thread trial: FAIL, the gate did not refuse the stage at $(RELEASE13_TRIAL_THREADS) threads"; exit 1; fi

# MASK LIST AND SPARE TABLES
# The GDS layers whose shapes differ from release 1.2's top, and the spares that the change took into use with
# their new function and place. The spares left are the spare check's table in the release's tree.
RELEASE13_MASK_LIST = $(RELEASE13_BUILD)/mask_list.txt
RELEASE13_SPARES_USED = $(RELEASE13_FINAL)_spares_used.tsv

# The change may touch only the signal layers that the stage routes and their vias: M1 keeps the cells' pins and
# rails, and M8 and M9 the supply.
RELEASE13_MASK_LAYERS := V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7

$(RELEASE13_MASK_LIST): $(RELEASE13_START).gds $(RELEASE13_FINAL).gds flow/mask_list.py
	$(MASK_LIST_PYTHON) flow/mask_list.py --threads $(THREADS) --layer-properties $(MASK_LIST_LAYERS) \
	  $(RELEASE13_START).gds $(RELEASE13_FINAL).gds > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@cat $@.new
	@outside=$$(awk '/^[0-9]+\/[0-9]+ / && index(" $(RELEASE13_MASK_LAYERS) ", " " $$2 " ") == 0 {print $$2}' $@.new); \
	  if [ -n "$$outside" ]; then echo "release 1.3 mask list: FAIL, layers changed outside V1 to M7: $$outside"; \
	    rm -f $@.new; exit 1; fi
	@mv $@.new $@

$(RELEASE13_SPARES_USED): $(RELEASE13_FINAL).def
	@{ printf 'instance\tmaster\tfunction\tx_um\ty_um\n'; \
	  awk '{printf "%s\t%s\t%s\t%s\t%s\n", $$1, $$2, $$3, $$4, $$5}' $(RELEASE13_STAGE)/spares_used.txt; } > $@

.PHONY: release13-mask-list release13-spare-tables
release13-mask-list: $(RELEASE13_MASK_LIST)

release13-spare-tables: $(RELEASE13_SPARES_USED)
	@$(release13_make) spare-table-supercluster_builder

# WHOLE RUN
# make signoff runs these after release 1.2's levels and checks: the stage, the sign-off command on the release's
# configuration, both equivalence runs, the patched copy's tests, the own checks in the release's tree, its
# fingerprint, the thread trial, the mask list and the spare tables, and then the marker check on its drc.
RELEASE13_SIGNOFF_STEPS := release13-signoff release13-equiv release13-equiv-start release13-test release13-checks \
  release13-fingerprint release13-threads-trial release13-mask-list release13-spare-tables

# HAND-OFF OF RELEASE 1.3
# The top's views as release 1.2's, with the mask list and the table of spares taken into use.
.PHONY: release13-handoff
release13-handoff: $(RELEASE13_MASK_LIST) $(RELEASE13_SPARES_USED)
	@$(release13_make) HANDOFF_DIR=$(abspath $(BUILD))/handoff/release_1_3 \
	  HANDOFF_TOP_EXTRA="--copy mask_list.txt=$(abspath $(RELEASE13_MASK_LIST)) \
	    --copy supercluster_builder_spares_used.tsv=$(abspath $(RELEASE13_SPARES_USED))" handoff-supercluster_builder

handoff: release13-handoff

# CLOSE VIEW
# The south strip around the readback and ingest registers, where the change took most of its spares (yellow)
# among the spares left (magenta). The window is in microns of the die, read off the used spares' places.
RELEASE13_PICTURE := doc/pictures/supercluster_builder_release_1_3_spares.png

$(RELEASE13_PICTURE): $(RELEASE13_FINAL).def $(RELEASE13_SPARES_USED) flow/picture_routed.py
	@mkdir -p $(@D)
	$(PICTURE_PYTHON) flow/picture_routed.py --def $(RELEASE13_FINAL).def --threads $(THREADS) \
	  $(addprefix --lef ,$(picture_lefs) $(foreach p,cluster_tile cluster_merger,$(BUILD)/$(p)/abstract_routed/$(p).lef)) \
	  $(addprefix --sram ,$(picture_srams)) \
	  $(foreach p,cluster_tile cluster_merger,--partition $(p)=$(BUILD)/$(p)/final/$(p).def) \
	  --window 40,40,115,75 --highlight-top-only --highlight '^spare_' \
	  --highlight "^($$(awk 'NR > 1 {print $$1}' $(RELEASE13_SPARES_USED) | paste -s -d '|'))$$" \
	  --signal-opacity 0.3 --out $@ > $(RELEASE13_LAYOUT)/picture_spares.log 2>&1 \
	  || { tail -n 20 $(RELEASE13_LAYOUT)/picture_spares.log; exit 1; }
