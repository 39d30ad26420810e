# PARTITION BUDGETS
# The top's share of every path class between partitions against the bounds of BUDGETS_FILE, at each corner and
# every mode that the file names. Each corner and mode takes two sessions: the flat timing of the routed netlists
# gives the clock arrivals and slacks, and the top with the partitions' routed timing views gives the top's delay.
# The routed timing views are read but not listed below, because their rule would rebuild layouts.
BUDGETS_FILE ?= constraints/partition_budgets.tsv
BUDGETS_DIR = $(BUILD)/supercluster_builder/budgets
budgets_inputs = $(foreach level,$(LEVELS),$(BUILD)/$(level)/final/$(level).v $(BUILD)/$(level)/final/$(level).spef) \
  $(BUILD)/supercluster_builder/final/supercluster_builder.odb

# $(call budgets_session,CORNER,SESSION): one session on $mode, failed=1 unless it passed
budgets_session = log=$(BUDGETS_DIR)/budgets_$(1)_$${mode}$(if $(filter flat,$(2)),_flat).log; \
  $(call layout_env,supercluster_builder) MACROS="$(layout_macros_cluster_tile) $(layout_macros_cluster_merger)" \
    SDC=constraints/supercluster_builder_$$mode.sdc CHECK_CORNER=$(1) CHECK_MODE=$$mode BUDGETS_SESSION=$(2) \
    BUDGETS_FILE=$(BUDGETS_FILE) BUDGETS_FLAT=$(BUDGETS_DIR)/flat_$(1)_$$mode.tsv \
    BUDGETS_TABLE=$(BUDGETS_DIR)/budgets_$(1).tsv $(PNR_EXE) -exit flow/check_budgets.tcl > $$log 2>&1; status=$$?; \
  grep -E '^check_budgets: .*(PASS|FAIL|unclassified|took)|^\[ERROR|^Error' $$log; \
  if [ $$status -ne 0 ] || ! grep -q "^check_budgets: $(1) $$mode $(if $(filter flat,$(2)),flat )PASS$$" $$log; then \
    echo "check_budgets: $(1) $$mode $(2) session did not pass, see $$log"; failed=1; fi

define budgets_rule
.PHONY: check-budgets-$(1)
check-budgets-$(1): $(budgets_inputs) $(BUDGETS_FILE)
	@mkdir -p $(BUDGETS_DIR) && rm -f $(BUDGETS_DIR)/budgets_$(1).tsv
	@failed=0; modes=$$$$(awk -F'\t' '!/^#/ && NF && $$$$2 != "mode" {print $$$$2}' $(BUDGETS_FILE) | sort -u); \
	if [ -z "$$$$modes" ]; then echo "check_budgets: $(1) FAIL (no class in $(BUDGETS_FILE))"; exit 1; fi; \
	for mode in $$$$modes; do \
	  rm -f $(BUDGETS_DIR)/flat_$(1)_$$$$mode.tsv; \
	  $$(call budgets_session,$(1),flat); \
	  if [ -f $(BUDGETS_DIR)/flat_$(1)_$$$$mode.tsv ]; then $$(call budgets_session,$(1),top); \
	  else echo "check_budgets: $(1) $$$$mode top session not run, the flat one wrote no figures"; failed=1; fi; \
	done; \
	echo "check_budgets: table in $(BUDGETS_DIR)/budgets_$(1).tsv"; exit $$$$failed
endef
$(foreach corner,SS FF,$(eval $(call budgets_rule,$(corner))))

.PHONY: check-budgets
check-budgets: check-budgets-SS check-budgets-FF
