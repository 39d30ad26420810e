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
