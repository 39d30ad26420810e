# TRIAL ON RELEASE 1.4
# A metal-only change on release 1.4's routed top, kept as a record: status bit 7 and revision 6, from spares of every
# kind. The trial's own tree holds the changed top and links to release 1.4's partitions, so that the project's rules
# run there unchanged. The sessions and scripts of the stage are the generic ones in eco/metal_only.
TRIAL14_DIR := eco/trial_1_4
METAL_ONLY_DIR := eco/metal_only
TRIAL14_BUILD ?= $(BUILD)/eco/trial_1_4
TRIAL14_SOURCE = $(TRIAL14_BUILD)/src
TRIAL14_TREE = $(TRIAL14_BUILD)/build
TRIAL14_CONFIG := signoff/supercluster_builder_trial_1_4.toml
TRIAL14_CHANGE ?= $(TRIAL14_DIR)/change.tcl
TRIAL14_START = $(BUILD)/supercluster_builder/final/supercluster_builder
TRIAL14_START_LAYOUT = $(BUILD)/supercluster_builder/layout
TRIAL14_FINAL = $(TRIAL14_TREE)/supercluster_builder/final/supercluster_builder
TRIAL14_LAYOUT = $(TRIAL14_TREE)/supercluster_builder/layout
TRIAL14_STAGE = $(TRIAL14_LAYOUT)/metal

# The router's result depends on its thread count, so the stage runs at a pinned one, which the tree's fingerprint
# records as stage_threads.
TRIAL14_THREADS ?= 4

# The bit's register and the word's parity register start in no state of their own, so equivalence starts both
# designs from rst_n held low for four cycles, the depth at which the reset reaches every register of the top.
TRIAL14_EQUIV_RESET := EQUIV_RESET=rst_n=0 EQUIV_RESET_CYCLES=4

# PATCHED SOURCES
# The RTL patch makes the change. The model patch sets bit 7 and revision 6 in the model, so that the cases that it
# generates in the copy give the bench the trial's expected words; the mask case's own targets read bits 6 to 0.
TRIAL14_PATCHES := $(TRIAL14_DIR)/rtl.patch $(TRIAL14_DIR)/model.patch
TRIAL14_COPIED := rtl model tests tb

$(TRIAL14_BUILD)/src.sha256: FORCE
	$(call write_stamp,$(TRIAL14_PATCHES) $(shell git ls-files $(TRIAL14_COPIED) 2>/dev/null || find $(TRIAL14_COPIED) -type f),)

$(TRIAL14_SOURCE)/.patched: $(TRIAL14_BUILD)/src.sha256
	@rm -rf $(TRIAL14_SOURCE) && mkdir -p $(TRIAL14_SOURCE)
	@cp -r $(TRIAL14_COPIED) $(TRIAL14_SOURCE)/
	@for patch in $(TRIAL14_PATCHES); do patch -p1 -s -d $(TRIAL14_SOURCE) < $$patch || exit 1; done
	@rm -rf $(TRIAL14_SOURCE)/tests/cases && mkdir -p $(TRIAL14_SOURCE)/tests/cases
	python3 $(TRIAL14_SOURCE)/model/make_cases.py --out $(TRIAL14_SOURCE)/tests/cases > $(TRIAL14_BUILD)/cases_summary.txt
	@touch $@

# The partitions are release 1.4's: their folders are linked, never built, in the trial's tree.
$(TRIAL14_TREE)/.partitions:
	@mkdir -p $(TRIAL14_TREE)
	@for partition in cluster_tile cluster_merger; do \
	  ln -sfn $$(realpath --relative-to=$(TRIAL14_TREE) $(BUILD)/$$partition) $(TRIAL14_TREE)/$$partition; done
	@touch $@

# A make call in the tree has its own trial folder below the tree, so that its rules never name the tree's own final
# files, and takes the partitions' views and the trial's final views as they stand.
TRIAL14_NESTED = TRIAL14_BUILD=$(TRIAL14_TREE)/eco/trial_1_4

trial14_old_files = $(foreach p,cluster_tile cluster_merger,$(foreach f,final/$(p).def final/$(p).gds final/$(p).v \
    final/$(p).spef final/$(p).odb abstract_routed/$(p).lef abstract_routed/$(p)_insertion.txt \
    abstract_routed/$(p)_insertion_FF.txt $(foreach c,SS TT FF,abstract_routed/$(p)_$(c).lib abstract_routed/$(p)_$(c).spef),$(TRIAL14_TREE)/$(p)/$(f))) \
  $(foreach f,def gds odb v spef,$(TRIAL14_FINAL).$(f))

# $(call trial14_make,FILES TO REMAKE): make in the tree with the patched RTL, revision 6, the spares taken into use
# and the pinned stage thread count
trial14_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) BUILD=$(TRIAL14_TREE) $(TRIAL14_NESTED) \
  RTL_DIR=$(TRIAL14_SOURCE)/rtl REVISION_EXPECTED=6 SPARES_USED=$(abspath $(TRIAL14_STAGE))/spares_used.txt \
  METAL_STAGE_THREADS_supercluster_builder=$(TRIAL14_THREADS) FINGERPRINT_LISTING_DIR=$(TRIAL14_BUILD)/fingerprint_record \
  $(TRIAL14_EQUIV_RESET) $(addprefix -o ,$(filter-out $(1),$(trial14_old_files)))

# SYNTHESIS OF THE PATCHED RTL
# Sign-off's rtl check and the equivalence proof read this netlist.
.PHONY: trial14-synth
trial14-synth: $(TRIAL14_SOURCE)/.patched $(TRIAL14_TREE)/.partitions
	@$(MAKE) --no-print-directory BUILD=$(TRIAL14_TREE) $(TRIAL14_NESTED) RTL_DIR=$(TRIAL14_SOURCE)/rtl synth-supercluster_builder

# METAL STAGE
# It starts only from the released top: every rebuilt level's fingerprint, wires included, must match the committed
# one. Five sessions: the netlist change on the start's database, the changed nets routed with every other net held
# and the clock rule kept around held clock wires, the new wiring spliced into the changed DEF, the final views with
# the slack after, and the count of new wires inside the clock rule's spacing, which must be zero.
TRIAL14_SCRIPTS := $(TRIAL14_DIR)/trial.mk $(TRIAL14_CHANGE) $(addprefix $(METAL_ONLY_DIR)/,metal.tcl netlist.tcl \
  revision.tcl clock_rule.tcl held_route.tcl splice_def.py metal_final.tcl clock_spacing.tcl) flow/hold_nets.tcl

$(TRIAL14_STAGE)/inputs.sha256: $(TRIAL14_START).odb $(TRIAL14_START).spef $(TRIAL14_START).def \
  $(TRIAL14_SOURCE)/.patched FORCE | check-fingerprint-all
	$(call write_stamp,$(TRIAL14_START).odb $(TRIAL14_START).spef $(TRIAL14_START).def $(TRIAL14_SCRIPTS) \
	  $(TRIAL14_SOURCE)/rtl/top_control_registers.sv constraints/supercluster_builder_func.sdc \
	  $(layout_routed_views_supercluster_builder),$(PNR_VERSION) threads=$(TRIAL14_THREADS))

trial14_env = $(call layout_env,supercluster_builder) LAYOUT_DIR=$(TRIAL14_STAGE) STAGE_DIR=$(TRIAL14_STAGE) \
  FINAL_DIR=$(dir $(TRIAL14_FINAL)) THREADS=$(TRIAL14_THREADS) STAGE_NAME="trial 1.4" \
  REVISION_RTL=$(TRIAL14_SOURCE)/rtl/top_control_registers.sv CHANGE_SCRIPT=$(TRIAL14_CHANGE) CHANGE_FLOPS=2

# $(call trial14_session,SCRIPT,LOG,SETTINGS)
trial14_session = $(trial14_env) $(3) $(PNR_EXE) -exit $(1) > $(TRIAL14_STAGE)/$(2) 2>&1 \
  || { tail -n 30 $(TRIAL14_STAGE)/$(2); exit 1; }

# $(call trial14_spacing,LAYOUT SETTING,REPORT,LOG): the count of changed nets' shapes inside the clock rule's spacing
trial14_spacing = $(trial14_env) $(1) CHANGED_NETS=$(TRIAL14_STAGE)/changed_nets.txt SPACING_REPORT=$(2) \
  $(PNR_EXE) -exit $(METAL_ONLY_DIR)/clock_spacing.tcl > $(3) 2>&1

# The checks of a routed layout read the router's violations, which for the trial are those of the base's route and
# the held route's faults without the clock rule's obstructions, and the placement log's stitch summary, which is the
# base's, since the chains keep their order.
$(TRIAL14_FINAL).def: $(TRIAL14_STAGE)/inputs.sha256 | $(TRIAL14_TREE)/.partitions
	@mkdir -p $(@D) $(TRIAL14_STAGE)
	@rm -f $@
	$(call trial14_session,$(METAL_ONLY_DIR)/metal.tcl,metal.log,START_ODB=$(TRIAL14_START).odb START_SPEF=$(TRIAL14_START).spef)
	@grep -E '^revision |^trial 1.4 changed' $(TRIAL14_STAGE)/metal.log
	$(call trial14_session,$(METAL_ONLY_DIR)/held_route.tcl,held_route.log,HELD_DEF_IN=$(TRIAL14_STAGE)/metal_patched.def \
	  CHANGED_NETS=$(TRIAL14_STAGE)/changed_nets.txt HELD_DEF_OUT=$(TRIAL14_STAGE)/held_routed.def)
	@grep -E '^held nets|^clock rule|^detailed route violations|^held route: [0-9]' $(TRIAL14_STAGE)/held_route.log
	python3 $(METAL_ONLY_DIR)/splice_def.py --patched $(TRIAL14_STAGE)/metal_patched.def \
	  --routed $(TRIAL14_STAGE)/held_routed.def --changed $(TRIAL14_STAGE)/changed_nets.txt \
	  --start $(TRIAL14_START).def --lef $(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef --layers M2-M7 \
	  --out $(TRIAL14_STAGE)/spliced.def --report $(TRIAL14_STAGE)/changed_nets.rpt
	$(call trial14_session,$(METAL_ONLY_DIR)/metal_final.tcl,metal_final.log,SPLICED_DEF=$(TRIAL14_STAGE)/spliced.def)
	@grep -E '^corner |^revision after' $(TRIAL14_STAGE)/metal_final.log
	@$(call trial14_spacing,SPACING_ODB=$(TRIAL14_FINAL).odb,$(TRIAL14_STAGE)/clock_spacing.tsv,$(TRIAL14_STAGE)/clock_spacing.log); \
	  status=$$?; grep '^clock spacing' $(TRIAL14_STAGE)/clock_spacing.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^clock spacing: count 0$$' $(TRIAL14_STAGE)/clock_spacing.log; then \
	    tail -n 5 $(TRIAL14_STAGE)/clock_spacing.log; \
	    echo "trial 1.4 stage: FAIL, new wires inside the clock rule's spacing (see $(TRIAL14_STAGE)/clock_spacing.tsv)"; \
	    rm -f $(TRIAL14_FINAL).odb $(TRIAL14_FINAL).def $(TRIAL14_FINAL).v $(TRIAL14_FINAL).spef; exit 1; fi
	@cat $(TRIAL14_START_LAYOUT)/6_route_drc.rpt $(TRIAL14_STAGE)/held_route_faults.rpt > $(TRIAL14_LAYOUT)/6_route_drc.rpt
	@cp $(TRIAL14_START_LAYOUT)/4_place.log $(TRIAL14_LAYOUT)/4_place.log
	@rm -f $(TRIAL14_FINAL).fingerprint

# The GDS is merged by the final rule of the layout, run in the tree. That make call takes the DEF as old, so the
# GDS goes first, or it would count as up to date.
$(TRIAL14_FINAL).gds: $(TRIAL14_FINAL).def flow/merge_gds.py
	@rm -f $@
	@$(call trial14_make,$@) $@

.PHONY: trial14-stage
trial14-stage: check-fingerprint-all trial14-synth $(TRIAL14_FINAL).gds

# CLOCK SPACING FAULT TRIAL
# A copy of the final DEF in which one changed net gains a wire at the deck's spacing beside a clock wire, inside the
# rule's. The trial passes only when the count finds it.
TRIAL14_FAULT = $(TRIAL14_BUILD)/spacing_fault
TRIAL14_FAULT_LAYER ?= M4

.PHONY: trial14-spacing-fault
trial14-spacing-fault: $(TRIAL14_FINAL).def
	@rm -rf $(TRIAL14_FAULT) && mkdir -p $(TRIAL14_FAULT)
	python3 $(METAL_ONLY_DIR)/spacing_fault.py --def $(TRIAL14_FINAL).def --changed $(TRIAL14_STAGE)/changed_nets.txt \
	  --lef $(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef --layer $(TRIAL14_FAULT_LAYER) --out $(TRIAL14_FAULT)/fault.def
	@$(call trial14_spacing,SPACING_DEF=$(TRIAL14_FAULT)/fault.def,$(TRIAL14_FAULT)/clock_spacing.tsv,$(TRIAL14_FAULT)/clock_spacing.log); \
	  status=$$?; grep '^clock spacing' $(TRIAL14_FAULT)/clock_spacing.log; \
	  count=$$(sed -n 's/^clock spacing: count \([0-9]*\)$$/\1/p' $(TRIAL14_FAULT)/clock_spacing.log); \
	  if [ $$status -eq 0 ] && [ -n "$$count" ] && [ "$$count" -gt 0 ]; then \
	    echo "trial 1.4 spacing fault: the count finds $$count shape(s) inside the clock rule's spacing on the copy, as it must"; \
	  else \
	    tail -n 5 $(TRIAL14_FAULT)/clock_spacing.log; \
	    echo "trial 1.4 spacing fault: FAIL, the count did not find the wire laid inside the clock rule's spacing"; exit 1; fi

# EQUIVALENCE
# The final netlist against the patched RTL, and against main's RTL, which it must fail: a proof that also passes
# without the change would not have seen it.
TRIAL14_MAIN_EQUIV = $(TRIAL14_BUILD)/equiv_main
trial14_main_equiv = $(call equiv_command,supercluster_builder,$(TRIAL14_MAIN_EQUIV),$(TRIAL14_FINAL).v, \
  $(TRIAL14_TREE)/supercluster_builder/synth/stages,$(layout_macros_supercluster_builder), \
  $(equiv_boxes_supercluster_builder),$(EQUIV_CLOCKS),$(EQUIV_HELD_INPUTS),$(equiv_removed_outputs_supercluster_builder), \
  $(RTL_SOURCES),$(equiv_constant_outputs_supercluster_builder))

.PHONY: trial14-equiv trial14-equiv-main
trial14-equiv: trial14-synth $(TRIAL14_FINAL).def
	@$(MAKE) --no-print-directory BUILD=$(TRIAL14_TREE) $(TRIAL14_NESTED) RTL_DIR=$(TRIAL14_SOURCE)/rtl $(TRIAL14_EQUIV_RESET) \
	  equiv-supercluster_builder

trial14-equiv-main: EQUIV_RESET = rst_n=0
trial14-equiv-main: EQUIV_RESET_CYCLES = 4
trial14-equiv-main: trial14-synth $(TRIAL14_FINAL).def
	@mkdir -p $(TRIAL14_BUILD)
	@$(trial14_main_equiv) > $(TRIAL14_MAIN_EQUIV).log 2>&1; grep '^equivalence:' $(TRIAL14_MAIN_EQUIV).log; \
	  if grep -q ': not equivalent (exit 1,' $(TRIAL14_MAIN_EQUIV)/verdict.txt 2>/dev/null; then \
	    echo "trial 1.4 equivalence: the final netlist differs from main's RTL, as it must"; \
	  else \
	    echo "trial 1.4 equivalence: FAIL, the check against main's RTL did not find the change"; exit 1; fi

# OWN CHECKS ON THE TRIAL
# Run in the tree on its final layout and patched RTL: the spares, which leave out those taken into use and read
# revision 6, the routed layout, the scan shift through the top's chains, the fingerprint with the stage's thread
# count, and the spares' pin access.
TRIAL14_CHECKS := check-spares-supercluster_builder check-routed-supercluster_builder \
  check-scan-shift-supercluster_builder

.PHONY: trial14-checks trial14-fingerprint $(addprefix trial14-,$(TRIAL14_CHECKS))
trial14-checks: $(addprefix trial14-,$(TRIAL14_CHECKS)) trial14-fingerprint trial14-access

$(addprefix trial14-,$(TRIAL14_CHECKS)): trial14-%: $(TRIAL14_FINAL).gds
	@$(trial14_make) $*

trial14-fingerprint: $(TRIAL14_FINAL).gds
	@$(trial14_make) fingerprint-supercluster_builder
	@grep -E 'stage_threads' $(TRIAL14_FINAL).fingerprint

# ACCESS OF THE SPARES
# The pin access check on the trial's final layout, with every other net held: the pins of the spares taken into use
# are read with their new nets, and those of the spares left with their tie nets. The held route has already routed
# every changed pin.
TRIAL14_ACCESS = $(TRIAL14_BUILD)/access

.PHONY: trial14-access
trial14-access: $(TRIAL14_FINAL).gds
	@rm -rf $(TRIAL14_ACCESS)
	@$(call access_check,supercluster_builder,$(TRIAL14_FINAL).odb,$(TRIAL14_ACCESS)); status=$$?; \
	  grep -E '^check_access: (without access|supercluster_builder (PASS|FAIL))' $(TRIAL14_ACCESS)/check_access.log; \
	  grep -q '^check_access: supercluster_builder PASS' $(TRIAL14_ACCESS)/check_access.log && [ $$status -eq 0 ] \
	  || { tail -n 5 $(TRIAL14_ACCESS)/check_access.log; echo "trial 1.4 access: FAIL"; exit 1; }

# SIGN-OFF OF THE TRIAL
# Its own configuration, with the top's locked limits, a frozen table that keeps the base layers, the clock tree and
# the held layers against release 1.4's final DEF, and its own goals. The pin order is built from the trial's DEF first.
TRIAL14_SIGNOFF_DIR = $(BUILD)/signoff/trial14

.PHONY: trial14-signoff
trial14-signoff: trial14-synth $(TRIAL14_FINAL).gds
	@$(trial14_make) pin-order
	$(SIGNOFF) run $(TRIAL14_CONFIG) -j $(THREADS) --out $(TRIAL14_SIGNOFF_DIR) $(SIGNOFF_RECORD)

# SPARE TABLES
# The spares taken into use with their function, island and place, which must equal the committed table, and the
# spares left, which is the spare check's table in the tree.
TRIAL14_SPARES_USED = $(TRIAL14_FINAL)_spares_used.tsv

$(TRIAL14_SPARES_USED): $(TRIAL14_FINAL).def
	@{ printf 'instance\tmaster\tfunction\tkind\tisland\tx_um\ty_um\tfrom_point_um\tfrom_registers_um\n'; \
	  tr ' ' '\t' < $(TRIAL14_STAGE)/spares_used.txt; } > $@

.PHONY: trial14-spare-tables
trial14-spare-tables: $(TRIAL14_SPARES_USED)
	@diff $(TRIAL14_DIR)/spares_used.tsv $< \
	  || { echo "trial 1.4 spare tables: FAIL, the stage took other spares than $(TRIAL14_DIR)/spares_used.tsv"; exit 1; }
	@echo "trial 1.4 spare tables: $$(($$(wc -l < $<) - 1)) spares taken, as $(TRIAL14_DIR)/spares_used.tsv lists"
	@$(trial14_make) spare-table-supercluster_builder

# DRC MARKERS
# The marker check of the top, on the markers of the trial's own sign-off run: every marker of the stand-in rule must
# lie over an SRAM.
.PHONY: trial14-drc-markers
trial14-drc-markers:
	@$(trial14_make) DRC_MARKERS=$(abspath $(TRIAL14_SIGNOFF_DIR))/drc/violations.txt check-top-drc-markers

# WHOLE RUN
# make signoff runs these after release 1.4's levels and checks, and trial14-drc-markers after them in a make call of
# its own, since it reads the markers of trial14-signoff.
TRIAL14_SIGNOFF_STEPS := trial14-stage trial14-signoff trial14-equiv trial14-equiv-main trial14-spacing-fault \
  trial14-checks trial14-spare-tables
