LEVELS := cluster_tile cluster_merger supercluster_builder
LEVEL ?= supercluster_builder
THREADS ?= 4
RTL_DIR ?= rtl
BUILD ?= build
export THREADS

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

RTL_SOURCES = $(RTL_DIR)/supercluster_pkg.sv $(filter-out %/supercluster_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
MACRO_MODELS := $(sort $(wildcard tb/macros/*.sv))
CELL_MODELS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v)

.PHONY: all synth synth-all rtl-lint FORCE
all: synth-all

# CONTENT STAMPS
# A stage is redone when the content of its inputs changes: the checkout is laid anew for every run, so dates say
# nothing. $(call write_stamp,FILES,SETTINGS) rewrites the stamp only when the hash of the files and settings differs.
define write_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$@: inputs changed"; fi
endef

FORCE:

# SYNTHESIS
define synth_rules
$(BUILD)/$(1)/synth/inputs.sha256: FORCE
	$$(call write_stamp,$$(RTL_SOURCES) constraints/$(1)_func.sdc $(SYNTH_SCRIPT) tools/tools.mk,$$(call synth_settings,$(1)))

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/inputs.sha256
	@rm -f $$@ $$(@D)/cells.rpt
	$$(call synth_command,$(1),$$(@D)) > $$(@D)/synth.log 2>&1 || { tail -n 20 $$(@D)/synth.log; exit 1; }
	@cat $$(@D)/cells.rpt

.PHONY: synth-$(1)
synth-$(1): $(BUILD)/$(1)/synth/$(1).v
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

synth: synth-$(LEVEL)
synth-all: $(addprefix synth-,$(LEVELS))

# RTL LINT
# Every level is read by Verilator, as the sign-off bench is, and by synthesis. Warnings are listed, errors stop.
define lint_rules
.PHONY: rtl-lint-$(1)
rtl-lint-$(1):
	@mkdir -p $(BUILD)/lint
	@verilator --lint-only -Wall -Wno-fatal --timescale 1ps/1ps --top-module $(1) $$(RTL_SOURCES) $(MACRO_MODELS) \
	  $(CELL_MODELS) > $(BUILD)/lint/$(1).log 2>&1; status=$$$$?; \
	  grep -E '^%(Error|Warning)' $(BUILD)/lint/$(1).log | grep -v asap7sc7p5t_; \
	  [ $$$$status -eq 0 ] || { echo "$(1): Verilator stops, see $(BUILD)/lint/$(1).log"; exit 1; }
	@$$(call synth_lint_command,$(1),$(CELL_MODELS) $(MACRO_MODELS),$$(RTL_SOURCES))
endef
$(foreach level,$(LEVELS),$(eval $(call lint_rules,$(level))))

rtl-lint: $(addprefix rtl-lint-,$(LEVELS))

# LAYOUT
# The layout stages come with their own fragment. It finds its inputs by these names and can stamp its stages with
# write_stamp.
netlist_of = $(BUILD)/$(1)/synth/$(1).v
constraints_of = constraints/$(1)_$(2).sdc

-include flow/layout.mk

# TESTS
# The README's test command. The bench and mutants run at every level through the sign-off command; the model checks
# itself and the committed cases must equal what it generates.
SIGNOFF ?= signoff
TEST_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: test model-test cases-check
test: model-test cases-check $(addprefix bench-,$(LEVELS))

# Release 1.0's model and cases, unpatched at the commit of release 1.1, for the model's comparison with them
RELEASE_1_0_COMMIT := bde1174
model-test:
	@rm -rf $(BUILD)/release_1.0 && mkdir -p $(BUILD)/release_1.0
	git archive $(RELEASE_1_0_COMMIT) model tests/cases | tar -x -C $(BUILD)/release_1.0
	python3 model/test_model.py --release $(BUILD)/release_1.0

cases-check:
	@rm -rf $(BUILD)/cases && mkdir -p $(BUILD)/cases
	python3 model/make_cases.py --out $(BUILD)/cases > $(BUILD)/cases/summary.txt
	diff -r -q tests/cases $(BUILD)/cases --exclude summary.txt

define bench_rules
.PHONY: bench-$(1)
bench-$(1):
	$(SIGNOFF) run signoff/$(1).toml --only $(TEST_CHECKS) -j $(THREADS) --out $(BUILD)/signoff/bench_$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call bench_rules,$(level))))

# EARLY SIGN-OFF
# Constraints and taps of each level's placed design, before the clock tree and routing.
define early_rules
.PHONY: early-$(1)
early-$(1): $(BUILD)/$(1)/placed.def
	$(SIGNOFF) run signoff/$(1).toml --early $(BUILD)/$(1)/placed.def -j $(THREADS) --out $(BUILD)/signoff/early_$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call early_rules,$(level))))

.PHONY: early-all
early-all: $(addprefix early-,$(LEVELS))

# PICTURES
# The small pictures that the README shows, made from the placed DEFs.
define picture_rules
doc/pictures/$(1)_placed.png: $(BUILD)/$(1)/placed.def flow/picture.tcl
	@mkdir -p $$(@D)
	$$(call layout_env,$(1)) PICTURE_DEF=$$< PICTURE=$$@ PICTURE_WIDTH=480 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_EXE) -exit flow/picture.tcl > $(BUILD)/$(1)/layout/picture_small.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/layout/picture_small.log; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call picture_rules,$(level))))

.PHONY: pictures
pictures: $(foreach level,$(LEVELS),doc/pictures/$(level)_placed.png)

include flow/pictures.mk

# OWN CHECKS
# Simulations that the sign-off command does not run: the outputs after a short reset from an unknown start,
# a shift through every scan chain of each placed level, and the latency of the boundary exchange. Each bench
# prints one PASS or FAIL line, and a run that ends without its PASS line fails.
CHECK_DIR := $(BUILD)/checks
CHECK_SEED ?= 1
CHECK_RTL_FILES = $(abspath $(RTL_SOURCES) $(MACRO_MODELS) $(CELL_MODELS))
RESET_X_BENCH ?= tests/reset_x/reset_x_tb.sv

# $(call run_check,DIR,TOP,TAG,PLUSARGS): simulate DIR/files.f into DIR/sim.log
define run_check
	@$(call check_sim_command,$(1)/files.f,$(2),$(CHECK_SEED)) $(4) > $(1)/sim.log 2>&1; status=$$?; \
	  grep '^$(3)' $(1)/sim.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^$(3) PASS' $(1)/sim.log; then \
	    tail -n 25 $(1)/sim.log; echo "$(3) did not pass, see $(1)/sim.log"; exit 1; \
	  fi
endef

.PHONY: check-reset-x check-scan-shift-all
check-reset-x:
	@rm -rf $(CHECK_DIR)/reset_x && mkdir -p $(CHECK_DIR)/reset_x
	@printf '%s\n' $(CHECK_RTL_FILES) $(abspath $(RESET_X_BENCH)) > $(CHECK_DIR)/reset_x/files.f
	$(call run_check,$(CHECK_DIR)/reset_x,reset_x_tb,RESET-X)

include tests/exchange_latency/exchange_latency.mk
include tests/event_count/event_count.mk
include tests/masked_flag/masked_flag.mk

# SCAN SHIFT
# The kit models only its RVT cells. The LVT and SLVT cells have the same functions, so each model file is
# copied once for each of them with the names changed and without the primitives, which the RVT files define.
# The copies are made again in every run, so that a missing kit fails the check.
KIT_CELL_MODELS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)) \
  $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v)
SCAN_CELL_DIR := $(CHECK_DIR)/cells
# A netlist to shift in place of the one written from the database, for a trial of the check itself
SCAN_SHIFT_NETLIST ?=
scan_partitions_supercluster_builder := cluster_tile cluster_merger

$(SCAN_CELL_DIR)/cells.f: FORCE
	@[ -n "$(strip $(KIT_CELL_MODELS))" ] || { echo "no cell models in $(FLOW_HOME)/platforms/asap7"; exit 1; }
	@rm -rf $(@D) && mkdir -p $(@D)
	@for model in $(KIT_CELL_MODELS); do \
	  echo $$model >> $@.new; \
	  for vt in $(filter-out R,$(LAYOUT_VTS)); do \
	    copy=$(abspath $(@D))/$$(basename $$model .v)_$$vt.v; \
	    awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' $$model \
	      | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" > $$copy; \
	    echo $$copy >> $@.new; \
	  done; \
	done
	@mv $@.new $@

# The netlist and the chain table come from the final database, with the hold delay cells in the chains. At the
# top each partition is a model with one flop a chain, so the chains through the partitions are shifted along with
# the top's own.
# $(call scan_shift_sim,LEVEL,DIR,NETLIST): the bench on NETLIST, with its file list and log in DIR
scan_shift_sim = mkdir -p $(2) && { cat $(SCAN_CELL_DIR)/cells.f; \
  printf '%s\n' $(abspath $(foreach m,$(layout_macros_$(1)),tb/macros/$(m).sv) \
    $(if $(scan_partitions_$(1)),$(RTL_DIR)/supercluster_pkg.sv $(BUILD)/$(1)/scan/partition_models.sv) \
    $(3) $(BUILD)/$(1)/scan/scan_ports.sv tests/scan_shift/scan_shift_tb.sv); } > $(2)/files.f \
  && $(call check_sim_command,$(2)/files.f,scan_shift_tb,$(CHECK_SEED)) \
    +chains=$(abspath $(BUILD)/$(1)/scan/chains.tsv) > $(2)/sim.log 2>&1

define scan_shift_rules
$(BUILD)/$(1)/scan/$(1).v: $(BUILD)/$(1)/final/$(1).gds tests/scan_shift/chains.tcl
	@mkdir -p $$(@D)
	@$$(call layout_env,$(1)) THREADS=$(THREADS) SCAN_DIR=$$(@D) SCAN_ODB=$(BUILD)/$(1)/final/$(1).odb $(PNR_EXE) -exit \
	  tests/scan_shift/chains.tcl > $$(@D)/chains.log 2>&1 \
	  || { rm -f $$@; tail -n 25 $$(@D)/chains.log; exit 1; }
	@grep '^scan trace' $$(@D)/chains.log

.PHONY: check-scan-shift-$(1)
check-scan-shift-$(1): $(BUILD)/$(1)/scan/$(1).v $(if $(scan_partitions_$(1)),$(BUILD)/$(1)/scan/partition_models.sv) \
  $(SCAN_CELL_DIR)/cells.f
	@$$(call scan_shift_sim,$(1),$(BUILD)/$(1)/scan,$$(or $$(SCAN_SHIFT_NETLIST),$(BUILD)/$(1)/scan/$(1).v)); \
	  status=$$$$?; \
	  grep '^SCAN-SHIFT' $(BUILD)/$(1)/scan/sim.log; \
	  if [ $$$$status -ne 0 ] || ! grep -q '^SCAN-SHIFT PASS' $(BUILD)/$(1)/scan/sim.log; then \
	    tail -n 25 $(BUILD)/$(1)/scan/sim.log; echo "SCAN-SHIFT did not pass, see $(BUILD)/$(1)/scan/sim.log"; exit 1; \
	  fi
endef
$(foreach level,$(LEVELS),$(eval $(call scan_shift_rules,$(level))))

# Scan models of the partitions, generated from their RTL port lists: each scan_in bit reaches the same bit of
# scan_out through one flop on clk while scan_en is high, and every other output is left unassigned.
$(BUILD)/supercluster_builder/scan/partition_models.sv: \
  $(foreach p,$(scan_partitions_supercluster_builder),$(RTL_DIR)/$(p).sv)
	@mkdir -p $(@D)
	@for file in $^; do \
	  sed -n '/^module/,/^);/p' $$file; \
	  printf '%s\n' '' '  always_ff @(posedge clk)' '    if (scan_en)' '      scan_out <= scan_in;' 'endmodule' ''; \
	done > $@

check-scan-shift-all: $(addprefix check-scan-shift-,$(LEVELS))

# FAULT TRIAL
# A copy of the top's shift netlist with the drivers of two return wires exchanged, those of a chain through
# u_tile_1 and of one through u_tile_2. The bench must pass on the netlist and fail on the copy, at those two
# outputs alone.
SCAN_FAULT_PORTS ?= scan_out[67] scan_out[125]
SCAN_FAULT_DIR = $(BUILD)/supercluster_builder/scan_fault
SCAN_FAULT_NETLIST = $(SCAN_FAULT_DIR)/supercluster_builder_swapped.v
scan_top_netlist = $(BUILD)/supercluster_builder/scan/supercluster_builder.v

$(SCAN_FAULT_NETLIST): $(scan_top_netlist) tests/scan_shift/swap_outputs.py
	@mkdir -p $(@D)
	@python3 tests/scan_shift/swap_outputs.py --netlist $< --out $@ $(foreach port,$(SCAN_FAULT_PORTS),'$(port)')

.PHONY: check-scan-shift-fault
check-scan-shift-fault: $(SCAN_FAULT_NETLIST) $(BUILD)/supercluster_builder/scan/partition_models.sv \
  $(SCAN_CELL_DIR)/cells.f
	@rm -rf $(SCAN_FAULT_DIR)/clean $(SCAN_FAULT_DIR)/swapped
	@dir=$(SCAN_FAULT_DIR); failed=0; \
	  $(call scan_shift_sim,supercluster_builder,$(SCAN_FAULT_DIR)/clean,$(scan_top_netlist)); status=$$?; \
	  grep '^SCAN-SHIFT' $$dir/clean/sim.log; \
	  if [ $$status -eq 0 ] && grep -q '^SCAN-SHIFT PASS' $$dir/clean/sim.log; then \
	    echo "scan shift fault trial: clean netlist PASS as expected"; \
	  else \
	    echo "scan shift fault trial: clean netlist does not pass, see $$dir/clean/sim.log"; failed=1; \
	  fi; \
	  $(call scan_shift_sim,supercluster_builder,$(SCAN_FAULT_DIR)/swapped,$(SCAN_FAULT_NETLIST)); status=$$?; \
	  grep '^SCAN-SHIFT' $$dir/swapped/sim.log; \
	  wrong=$$(sed -n 's/^SCAN-SHIFT: wrong bits at //p' $$dir/swapped/sim.log | tr ' ' '\n' | sed 's/:.*//' | sort); \
	  expected=$$(printf '%s\n' $(foreach port,$(SCAN_FAULT_PORTS),'$(port)') | sort); \
	  if [ $$status -ne 0 ] && grep -q '^SCAN-SHIFT FAIL' $$dir/swapped/sim.log && [ "$$wrong" = "$$expected" ]; then \
	    echo "scan shift fault trial: $(SCAN_FAULT_PORTS) swapped FAIL as expected, at those outputs alone"; \
	  else \
	    echo "scan shift fault trial: $(SCAN_FAULT_PORTS) swapped not caught alone, see $$dir/swapped"; failed=1; \
	  fi; \
	  [ $$failed -eq 0 ] && echo "scan shift fault trial: PASS" || { echo "scan shift fault trial: FAIL"; exit 1; }

# EQUIVALENCE
# Each level's final netlist against its RTL, with the SRAMs and, at the top, the partitions compared at their pins.
# Scan is held off. A partition's RTL ties all of scan_out to zero, so the port is taken off both sides. The top's
# ties only the outputs of its own chains: those bits are held at zero in the netlist copy, and the outputs that
# return from the partitions are compared.
EQUIV_CLOCKS := clk
EQUIV_HELD_INPUTS := scan_en=0
EQUIV_REMOVED_OUTPUTS := scan_out
equiv_removed_outputs_cluster_tile := $(EQUIV_REMOVED_OUTPUTS)
equiv_removed_outputs_cluster_merger := $(EQUIV_REMOVED_OUTPUTS)
equiv_constant_outputs_supercluster_builder := scan_out[7:0]=0
# A level whose registers the reference can't pair from power-up alone starts both designs from rst_n held low
EQUIV_RESET ?=
EQUIV_RESET_CYCLES ?=
equiv_boxes_supercluster_builder := cluster_tile cluster_merger

# $(call equiv_netlist,LEVEL,WORK_DIR,NETLIST): the stages of synthesis guide the search, and nothing in them is
# taken on trust.
equiv_netlist = $(call equiv_command,$(1),$(2),$(3),$(BUILD)/$(1)/synth/stages, \
  $(layout_macros_$(1)),$(equiv_boxes_$(1)),$(EQUIV_CLOCKS),$(EQUIV_HELD_INPUTS),$(equiv_removed_outputs_$(1)), \
  $(RTL_SOURCES),$(equiv_constant_outputs_$(1)))
equiv_level = $(call equiv_netlist,$(1),$(BUILD)/$(1)/equiv,$(BUILD)/$(1)/final/$(1).v)

define equiv_rules
.PHONY: equiv-$(1)
equiv-$(1):
	@$$(call equiv_level,$(1))
endef
$(foreach level,$(LEVELS),$(eval $(call equiv_rules,$(level))))

.PHONY: equiv-all
equiv-all: $(addprefix equiv-,$(LEVELS))

# The top's check on the shift check's copy with two return wires exchanged: it passes only when the checker
# finds the copy different from the RTL, and only at those outputs.
.PHONY: equiv-scan-fault
equiv-scan-fault: $(SCAN_FAULT_NETLIST)
	@$(call equiv_netlist,supercluster_builder,$(SCAN_FAULT_DIR)/equiv,$(SCAN_FAULT_NETLIST)) \
	  > $(SCAN_FAULT_DIR)/equiv.log 2>&1; status=$$?; \
	  grep '^equivalence:' $(SCAN_FAULT_DIR)/equiv.log; \
	  points=$$(sed -n 's/^equivalence: differing points: //p' $(SCAN_FAULT_DIR)/equiv.log | sed 's/ and more$$//'); \
	  others=$$(echo "$$points" | tr ' ' '\n' | grep -vxF $(foreach port,$(SCAN_FAULT_PORTS),-e '$(port)')); \
	  if [ $$status -ne 0 ] && grep -q ': not equivalent (exit 1,' $(SCAN_FAULT_DIR)/equiv/verdict.txt 2>/dev/null \
	    && [ -n "$$points" ] && [ -z "$$others" ]; then \
	    echo "equivalence fault trial: $(SCAN_FAULT_PORTS) swapped FAIL as expected, differing at $$points"; \
	  else \
	    echo "equivalence fault trial: $(SCAN_FAULT_PORTS) swapped not found alone, see $(SCAN_FAULT_DIR)/equiv.log"; \
	    exit 1; \
	  fi

# ROUTED CHECKS
# What CI must not let through on a routed layout: an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or cell, an unconnected supply, an unrouted net, a router violation, or negative slack that
# signoff/pending does not list.
define routed_rules
.PHONY: check-routed-$(1) $(foreach corner,SS FF,check-routed-$(1)-$(corner))
check-routed-$(1): $(foreach corner,SS FF,check-routed-$(1)-$(corner))

$(foreach corner,SS FF,$(call routed_corner_rule,$(1),$(corner)))
endef

define routed_corner_rule
check-routed-$(1)-$(2): $(BUILD)/$(1)/final/$(1).gds
	@$$(call layout_env,$(1)) FINAL_DIR=$(BUILD)/$(1)/final CHECK_CORNER=$(2) $(PNR_EXE) -exit flow/check_routed.tcl \
	  > $(BUILD)/$(1)/layout/check_routed_$(2).log 2>&1; status=$$$$?; \
	  grep '^check_routed:' $(BUILD)/$(1)/layout/check_routed_$(2).log; \
	  if grep -E 'STA-[0-9]+\].*not found' $(BUILD)/$(1)/layout/check_routed_$(2).log; then \
	    echo "check_routed: $(1) $(2) FAIL (a constraint matches nothing)"; exit 1; fi; \
	  grep -q '^check_routed: $(1) $(2) PASS' $(BUILD)/$(1)/layout/check_routed_$(2).log && [ $$$$status -eq 0 ] \
	  || { tail -n 5 $(BUILD)/$(1)/layout/check_routed_$(2).log; exit 1; }

endef

$(foreach level,$(LEVELS),$(eval $(call routed_rules,$(level))))

.PHONY: check-routed-all
check-routed-all: $(addprefix check-routed-,$(LEVELS))

# CELL SHARES
# Hold buffers under 7% of the cell area and SLVT cells at most 35% of the cells, on the final layout.
define shares_rules
.PHONY: check-shares-$(1)
check-shares-$(1): $(BUILD)/$(1)/final/$(1).gds
	@$$(call layout_env,$(1)) FINAL_DIR=$(BUILD)/$(1)/final $(PNR_EXE) -exit flow/check_shares.tcl \
	  > $(BUILD)/$(1)/layout/check_shares.log 2>&1; status=$$$$?; \
	  grep '^check_shares:' $(BUILD)/$(1)/layout/check_shares.log; \
	  grep -q '^check_shares: $(1) PASS' $(BUILD)/$(1)/layout/check_shares.log && [ $$$$status -eq 0 ] \
	  || { tail -n 5 $(BUILD)/$(1)/layout/check_shares.log; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call shares_rules,$(level))))

.PHONY: check-shares-all
check-shares-all: $(addprefix check-shares-,$(LEVELS))

# FLAT TIMING, PATH-CLASS SHARES AND CLOCK-PATH SLEW
include flow/flat_timing.mk
include flow/budgets.mk
include flow/clock_slew.mk
include flow/spares.mk
include flow/access.mk

# HANDOFF, BUDGET TABLES AND PIN ORDER
include flow/budget_tables.mk
include flow/fingerprint.mk
include flow/handoff.mk
include flow/mask_list.mk

# METAL-ONLY TRIAL
# A metal-only change on release 1.4's rebuilt top, kept as a record and run apart from make signoff: the stage, its
# sign-off configuration, both equivalence runs, the clock spacing fault trial, the own checks in its tree, the spare
# table, and the marker check after its sign-off.
include eco/trial_1_4/trial.mk

.PHONY: trial14-all
trial14-all:
	@status=0; $(MAKE) -k $(TRIAL14_SIGNOFF_STEPS) || status=1; \
	  $(MAKE) trial14-drc-markers || status=1; exit $$status

# SIGN-OFF
# Every level rebuilt to its GDS from the committed files, the sign-off command's whole run at each level (the
# partitions first, since the top's run reads their verdicts), then the project's own checks, every one of them run
# even after one fails, so that each result is on record. SIGNOFF_RECORD=--record writes the figures to
# runs/signoff.csv.
SIGNOFF_RECORD ?=
OWN_CHECKS := check-floorplan-all check-floorplan-final-all check-reset-x check-exchange-latency \
  check-scan-shift-all check-scan-shift-fault check-routed-all check-shares-all check-flat-timing \
  check-flat-timing-fault check-budgets check-clock-slew-all equiv-all equiv-scan-fault check-top-drc-markers \
  check-event-count check-event-count-fault check-flag-proof check-flag-proof-fault check-spares-all \
  check-spares-fault check-access-all check-access-fault check-fingerprint-all top-threads-trial

define signoff_rules
.PHONY: signoff-$(1)
signoff-$(1): final-$(1)
	$(SIGNOFF) run signoff/$(1).toml -j $(THREADS) $(SIGNOFF_RECORD)
endef
$(foreach level,$(LEVELS),$(eval $(call signoff_rules,$(level))))

# The top's run holds the committed pin order to the one built from its final DEF.
signoff-supercluster_builder: signoff-cluster_tile signoff-cluster_merger top-pin-order

.PHONY: top-pin-order
top-pin-order: final-supercluster_builder
	$(MAKE) pin-order

.PHONY: signoff
signoff: signoff-supercluster_builder
	$(MAKE) -k $(OWN_CHECKS)

# At the top the deck reads inside the tiles' SRAM stand-ins, which have no layout (signoff/pending). For that one
# rule, every marker of the top's whole run must lie over an SRAM.
DRC_STAND_IN_RULE := M4.W.3
DRC_MARKERS ?= $(BUILD)/signoff/supercluster_builder/drc/violations.txt

.PHONY: check-top-drc-markers
check-top-drc-markers:
	python3 flow/check_drc_markers.py --markers $(DRC_MARKERS) \
	  --rule $(DRC_STAND_IN_RULE) --top-def $(BUILD)/supercluster_builder/final/supercluster_builder.def \
	  $(foreach p,cluster_tile cluster_merger,--partition $(p):$(BUILD)/$(p)/final/$(p).def) \
	  $(foreach m,$(layout_macros_cluster_tile) $(layout_macros_cluster_merger),--macro-lef $(LAYOUT_PLATFORM)/lef/$(m).lef)
