# FLAT TIMING
# Both levels timed as one design from the routed netlists, with each partition instance's extracted
# wires, against the specification's clocking limits. One corner a session, as sign-off times it, and
# one mode a session, because a port budget that has a reference pin can't be taken back once read.

# clocking limits, in ps
FLAT_INSERTION_LIMIT ?= 650
FLAT_PARTITION_SKEW_LIMIT ?= 60
FLAT_PORT_SKEW_LIMIT ?= 120
# mean clock arrival of the top's own registers and of each partition instance, in ps
FLAT_MEAN_TARGET_SS ?= 450
FLAT_MEAN_TARGET_FF ?= 300
FLAT_MEAN_SPREAD ?= 25
FLAT_TIMING_DIR = $(BUILD)/supercluster_builder/flat_timing
flat_timing_inputs = $(foreach level,$(LEVELS),$(BUILD)/$(level)/final/$(level).v $(BUILD)/$(level)/final/$(level).spef)

define flat_timing_rule
.PHONY: check-flat-timing-$(1)
check-flat-timing-$(1): $(flat_timing_inputs)
	@mkdir -p $(FLAT_TIMING_DIR) && rm -f $(FLAT_TIMING_DIR)/flat_timing_$(1).rpt
	@failed=0; for mode in func shift; do \
	  log=$(FLAT_TIMING_DIR)/flat_timing_$(1)_$$$$mode.log; \
	  $$(call layout_env,supercluster_builder) MACROS="$(layout_macros_cluster_tile) $(layout_macros_cluster_merger)" \
	    SDC=constraints/supercluster_builder_$$$$mode.sdc CHECK_CORNER=$(1) CHECK_MODE=$$$$mode \
	    FLAT_REPORT=$(FLAT_TIMING_DIR)/flat_timing_$(1).rpt FLAT_INSERTION_LIMIT=$(FLAT_INSERTION_LIMIT) \
	    FLAT_PARTITION_SKEW_LIMIT=$(FLAT_PARTITION_SKEW_LIMIT) FLAT_PORT_SKEW_LIMIT=$(FLAT_PORT_SKEW_LIMIT) \
	    FLAT_MEAN_TARGET_$(1)=$(FLAT_MEAN_TARGET_$(1)) FLAT_MEAN_SPREAD=$(FLAT_MEAN_SPREAD) \
	    $(PNR_EXE) -exit flow/flat_timing.tcl > $$$$log 2>&1; status=$$$$?; \
	  grep -E '^flat_timing: .*(PASS|FAIL)|^\[ERROR|^Error' $$$$log; \
	  if ! grep -q "^flat_timing: $(1) $$$$mode PASS$$$$" $$$$log || [ $$$$status -ne 0 ]; then \
	    echo "flat_timing: $(1) $$$$mode did not pass, see $$$$log"; failed=1; fi; \
	done; \
	echo "flat_timing: figures in $(FLAT_TIMING_DIR)/flat_timing_$(1).rpt"; exit $$$$failed
endef
$(foreach corner,SS FF,$(eval $(call flat_timing_rule,$(corner))))

.PHONY: check-flat-timing
check-flat-timing: check-flat-timing-SS check-flat-timing-FF

# A trial of the check itself: the write clock pin of one tower-store SRAM in u_tile_1 gets a 100 ps wire, which only
# a check that counts the SRAM write clocks sees. It passes when the SS func run fails on that tile's skew.
FLAT_TRIAL_PIN := u_tile_1/u_store.g_bank[2].u_ram.u_ram/wclk
FLAT_TRIAL_DELAY := 100
FLAT_TRIAL_DIR = $(FLAT_TIMING_DIR)/trial

.PHONY: check-flat-timing-fault
check-flat-timing-fault: $(flat_timing_inputs)
	@rm -rf $(FLAT_TRIAL_DIR) && mkdir -p $(FLAT_TRIAL_DIR)
	@log=$(FLAT_TRIAL_DIR)/flat_timing_SS_func.log; \
	  $(call layout_env,supercluster_builder) MACROS="$(layout_macros_cluster_tile) $(layout_macros_cluster_merger)" \
	    SDC=constraints/supercluster_builder_func.sdc CHECK_CORNER=SS CHECK_MODE=func \
	    FLAT_REPORT=$(FLAT_TRIAL_DIR)/flat_timing_SS.rpt FLAT_INSERTION_LIMIT=$(FLAT_INSERTION_LIMIT) \
	    FLAT_PARTITION_SKEW_LIMIT=$(FLAT_PARTITION_SKEW_LIMIT) FLAT_PORT_SKEW_LIMIT=$(FLAT_PORT_SKEW_LIMIT) \
	    FLAT_MEAN_TARGET_SS=$(FLAT_MEAN_TARGET_SS) FLAT_MEAN_SPREAD=$(FLAT_MEAN_SPREAD) \
	    FLAT_TRIAL_PIN='$(FLAT_TRIAL_PIN)' FLAT_TRIAL_DELAY=$(FLAT_TRIAL_DELAY) \
	    $(PNR_EXE) -exit flow/flat_timing.tcl > $$log 2>&1; status=$$?; \
	  grep -E '^flat_timing: SS func (trial|FAIL)' $$log; \
	  if ! grep -q '^flat_timing: SS func trial:' $$log; then \
	    echo "flat_timing trial: FAIL (the delay was not set, see $$log)"; exit 1; fi; \
	  if [ $$status -ne 0 ] && grep -q '^flat_timing: SS func FAIL skew_u_tile_1 ' $$log; then \
	    echo "flat_timing trial: PASS (the check fails on u_tile_1's skew, as it must)"; \
	  else \
	    echo "flat_timing trial: FAIL (the check does not fail on u_tile_1's skew, see $$log)"; exit 1; fi
