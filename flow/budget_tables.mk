# BUDGET TABLES
# The stated clock latency, port and share budgets beside the flat run's figures, as JSON for the hand-off and as
# tables for the integration notes. Plain file reads: check-flat-timing and check-budgets must have written their
# figures, and a missing, empty or unreadable input fails the run.
BUDGET_TABLES_DIR = $(BUILD)/budget_tables
BUDGET_TABLES_CORNERS := SS FF
CLOCK_BUDGETS_FILE ?= constraints/clock_budgets.tsv

budget_tables_args = --clock-budgets $(CLOCK_BUDGETS_FILE) --partition-budgets $(BUDGETS_FILE) \
  $(foreach p,cluster_tile cluster_merger,--ports $(p)=$(RTL_DIR)/$(p).sv \
    $(foreach mode,func shift,--sdc $(p):$(mode)=$(call constraints_of,$(p),$(mode)))) \
  $(foreach corner,$(BUDGET_TABLES_CORNERS),--shares $(corner)=$(BUDGETS_DIR)/budgets_$(corner).tsv \
    --flat-timing $(corner)=$(FLAT_TIMING_DIR)/flat_timing_$(corner).rpt) \
  $(foreach p,cluster_tile cluster_merger,--own-insertion $(p)=$(BUILD)/$(p)/abstract_routed/$(p)_insertion.txt)

.PHONY: budget-tables
budget-tables:
	@mkdir -p $(BUDGET_TABLES_DIR) && rm -f $(BUDGET_TABLES_DIR)/budgets.json $(BUDGET_TABLES_DIR)/budgets.rst
	@python3 flow/budget_tables.py $(budget_tables_args) --json $(BUDGET_TABLES_DIR)/budgets.json \
	  --rst $(BUDGET_TABLES_DIR)/budgets.rst
	@echo "budget_tables: $(BUDGET_TABLES_DIR)/budgets.json and budgets.rst"
