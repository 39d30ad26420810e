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
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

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
TEST_CHECKS ?= lock,design,bench,mutants

.PHONY: test model-test cases-check
test: model-test cases-check $(addprefix bench-,$(LEVELS))

model-test:
	python3 model/test_model.py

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
