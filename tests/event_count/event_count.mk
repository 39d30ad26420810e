# EVENT COUNT
# Bit 14 of the event count is first set by event 16,384, so the run covers 16,385 events at the full rate, some
# 5.3 million cycles. It is too long for the sign-off bench, whose runs must stay short, so CI and make signoff run
# it as a check of its own (under a minute).
EVENT_COUNT_DIR ?= $(CHECK_DIR)/event_count

.PHONY: check-event-count check-event-count-fault
check-event-count:
	@rm -rf $(EVENT_COUNT_DIR) && mkdir -p $(EVENT_COUNT_DIR)
	@printf '%s\n' $(CHECK_RTL_FILES) $(abspath tests/event_count/event_count_tb.sv) > $(EVENT_COUNT_DIR)/files.f
	$(call run_check,$(EVENT_COUNT_DIR),event_count_tb,EVENT-COUNT)

# A trial of the check itself on a copy of the RTL whose control readback word has bit 14 stuck at 0. It passes
# only when the check fails on that bit alone.
EVENT_COUNT_FAULT_DIR = $(CHECK_DIR)/event_count_fault

check-event-count-fault:
	@rm -rf $(EVENT_COUNT_FAULT_DIR) && mkdir -p $(EVENT_COUNT_FAULT_DIR)/rtl
	@cp -r $(RTL_DIR)/. $(EVENT_COUNT_FAULT_DIR)/rtl
	@patch -p1 -s -d $(EVENT_COUNT_FAULT_DIR) < tests/event_count/count_bit14.patch
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-event-count \
	  RTL_DIR=$(EVENT_COUNT_FAULT_DIR)/rtl EVENT_COUNT_DIR=$(EVENT_COUNT_FAULT_DIR)/run \
	  > $(EVENT_COUNT_FAULT_DIR)/check.log 2>&1; \
	  status=$$?; log=$(EVENT_COUNT_FAULT_DIR)/run/sim.log; \
	  grep '^EVENT-COUNT' $$log | head -n 20; \
	  if [ $$status -eq 0 ]; then \
	    echo "EVENT-COUNT-FAULT FAIL: the check passed with bit 14 stuck at 0"; exit 1; \
	  fi; \
	  wrong=$$(sed -n 's/^EVENT-COUNT FAIL: \([0-9]*\) wrong counts, differing bits 0x00004000$$/\1/p' $$log); \
	  if [ -z "$$wrong" ]; then \
	    tail -n 25 $(EVENT_COUNT_FAULT_DIR)/check.log; \
	    echo "EVENT-COUNT-FAULT FAIL: the check failed, but not on bit 14 alone"; exit 1; \
	  fi; \
	  echo "EVENT-COUNT-FAULT PASS: $$wrong counts read wrong in bit 14 alone with the bit stuck at 0"
