# SPARE CELLS
# The spare islands and, at the top, the revision's tie cells are checked on the final layout. SPARES_ODB names
# another database of one level instead, such as its placed one or a copy with a fault.
SPARES_ODB ?=
REVISION_EXPECTED ?= 5
SPARE_SHARE_MIN ?=
SPARE_DISTANCE_LIMIT ?=
# The spares that a metal-only change took into use, one a line, which the island rules leave out
SPARES_USED ?=

spares_odb_of = $(or $(SPARES_ODB),$(BUILD)/$(1)/final/$(1).odb)
spares_needs_of = $(if $(SPARES_ODB),,$(BUILD)/$(1)/final/$(1).gds)

# $(call spares_check,LEVEL,DATABASE,LOG[,TABLE]): the check reads no timing, so one thread serves
spares_check = $(call layout_env,$(1)) THREADS=1 SPARES_ODB=$(2) SPARES_TABLE=$(4) REVISION_EXPECTED=$(REVISION_EXPECTED) \
  SPARE_SHARE_MIN=$(SPARE_SHARE_MIN) SPARE_DISTANCE_LIMIT=$(SPARE_DISTANCE_LIMIT) SPARES_USED=$(SPARES_USED) $(PNR_EXE) -exit flow/check_spares.tcl > $(3) 2>&1

define spares_rules
.PHONY: check-spares-$(1) spare-table-$(1) check-spares-fault-$(1)
check-spares-$(1): $(call spares_needs_of,$(1))
	@mkdir -p $(BUILD)/$(1)/layout
	@$$(call spares_check,$(1),$$(call spares_odb_of,$(1)),$(BUILD)/$(1)/layout/check_spares.log); status=$$$$?; \
	  grep '^check_spares:' $(BUILD)/$(1)/layout/check_spares.log; \
	  grep -q '^check_spares: $(1) PASS' $(BUILD)/$(1)/layout/check_spares.log && [ $$$$status -eq 0 ] \
	  || { grep -q '^check_spares: $(1) FAIL' $(BUILD)/$(1)/layout/check_spares.log \
	    || tail -n 5 $(BUILD)/$(1)/layout/check_spares.log; exit 1; }

# The table is written whatever the check finds, and the check's verdict stays in its log.
spare-table-$(1): $(call spares_needs_of,$(1))
	@mkdir -p $(BUILD)/$(1)/final $(BUILD)/$(1)/layout
	@rm -f $(BUILD)/$(1)/final/$(1)_spares.tsv
	@$$(call spares_check,$(1),$$(call spares_odb_of,$(1)),$(BUILD)/$(1)/layout/spare_table.log,$(BUILD)/$(1)/final/$(1)_spares.tsv); \
	  grep -E '^check_spares: (table|$(1) (PASS|FAIL))' $(BUILD)/$(1)/layout/spare_table.log; \
	  [ -s $(BUILD)/$(1)/final/$(1)_spares.tsv ] || { tail -n 5 $(BUILD)/$(1)/layout/spare_table.log; exit 1; }

# FAULT TRIALS
# The check must pass on the database and fail on each copy with a fault, for the fault's own reason.
check-spares-fault-$(1): $(call spares_needs_of,$(1))
	@rm -rf $(BUILD)/$(1)/spares_faults && mkdir -p $(BUILD)/$(1)/spares_faults $(BUILD)/$(1)/layout
	@faults=$(BUILD)/$(1)/spares_faults; failed=0; \
	  $$(call spares_check,$(1),$$(call spares_odb_of,$(1)),$$$$faults/clean.log); \
	  if grep -q '^check_spares: $(1) PASS' $$$$faults/clean.log; then \
	    echo "check_spares fault trial: $(1) clean PASS as expected"; \
	  else \
	    grep '^check_spares: $(1) FAIL' $$$$faults/clean.log || tail -n 5 $$$$faults/clean.log; \
	    echo "check_spares fault trial: $(1) clean does not pass"; failed=1; \
	  fi; \
	  for trial in $(spare_faults_$(1)); do \
	    fault=$$$${trial%%:*}; reason=$$$$(echo $$$${trial#*:} | tr _ ' '); \
	    $$(call layout_env,$(1)) THREADS=1 SPARES_ODB=$$(call spares_odb_of,$(1)) SPARES_FAULT=$$$$fault \
	      SPARES_FAULT_ODB=$$$$faults/$$$$fault.odb $(PNR_EXE) -exit tests/spares/fault.tcl > $$$$faults/$$$$fault.make.log 2>&1 \
	      || { tail -n 5 $$$$faults/$$$$fault.make.log; echo "check_spares fault trial: $(1) $$$$fault copy not made"; failed=1; continue; }; \
	    grep '^fault:' $$$$faults/$$$$fault.make.log; \
	    $$(call spares_check,$(1),$$$$faults/$$$$fault.odb,$$$$faults/$$$$fault.log); status=$$$$?; \
	    verdict=$$$$(grep '^check_spares: $(1) \(PASS\|FAIL\)' $$$$faults/$$$$fault.log); \
	    echo "$$$$verdict"; \
	    if [ $$$$status -ne 0 ] && echo "$$$$verdict" | grep -q "FAIL (.*$$$$reason"; then \
	      echo "check_spares fault trial: $(1) $$$$fault FAIL as expected ($$$$reason)"; \
	    else \
	      echo "check_spares fault trial: $(1) $$$$fault not caught as $$$$reason"; failed=1; \
	    fi; \
	  done; \
	  [ $$$$failed -eq 0 ] && echo "check_spares fault trial: $(1) PASS" || { echo "check_spares fault trial: $(1) FAIL"; exit 1; }
endef

# Each fault with the words that the check's verdict must hold for it, underscores for spaces
spare_faults_common := floating_input:spare_inputs_off_the_tie_net missing_island:squares_with_logic_cells_without_an_island
spare_faults_cluster_tile := $(spare_faults_common)
spare_faults_cluster_merger := $(spare_faults_common)
spare_faults_supercluster_builder := $(spare_faults_common) revision_bit:read_from_the_ties

$(foreach level,$(LEVELS),$(eval $(call spares_rules,$(level))))

SPARES_FAULT_LEVELS ?= cluster_merger

.PHONY: check-spares-all spare-table-all check-spares-fault
check-spares-all: $(addprefix check-spares-,$(LEVELS))
spare-table-all: $(addprefix spare-table-,$(LEVELS))
check-spares-fault: $(addprefix check-spares-fault-,$(SPARES_FAULT_LEVELS))
