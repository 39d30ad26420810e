# EXCHANGE LATENCY
# The link probes run over the workload case, which gives the throughput figures, and over one cluster on the centre
# corner, which reaches all four tiles. A run fails without its PASS line, and the workload run also without any
# of its figures.
EXCHANGE_LATENCY_DIR ?= $(CHECK_DIR)/exchange_latency
EXCHANGE_LATENCY_STIMULUS = $(abspath tests/cases/workload.stim)
EXCHANGE_LATENCY_FIGURES := label_latency_cycles event_interval_cycles latency_cycles

.PHONY: check-exchange-latency check-exchange-latency-fault
check-exchange-latency:
	@rm -rf $(EXCHANGE_LATENCY_DIR) && mkdir -p $(EXCHANGE_LATENCY_DIR)/workload $(EXCHANGE_LATENCY_DIR)/corner
	@printf '%s\n' $(CHECK_RTL_FILES) $(abspath tests/exchange_latency/link_probe.sv \
	  tests/exchange_latency/exchange_latency_tb.sv) > $(EXCHANGE_LATENCY_DIR)/workload/files.f
	@cp $(EXCHANGE_LATENCY_DIR)/workload/files.f $(EXCHANGE_LATENCY_DIR)/corner/files.f
	$(call run_check,$(EXCHANGE_LATENCY_DIR)/workload,exchange_latency_tb,EXCHANGE-LATENCY,+stimulus=$(EXCHANGE_LATENCY_STIMULUS))
	@for figure in $(EXCHANGE_LATENCY_FIGURES); do \
	  grep -q "^EXCHANGE-LATENCY FIGURE $$figure [0-9]" $(EXCHANGE_LATENCY_DIR)/workload/sim.log \
	  || { echo "EXCHANGE-LATENCY: no $$figure figure, see $(EXCHANGE_LATENCY_DIR)/workload/sim.log"; exit 1; }; \
	done
	$(call run_check,$(EXCHANGE_LATENCY_DIR)/corner,exchange_latency_tb,EXCHANGE-LATENCY)

# A trial of the check itself on a copy of the RTL whose eta link from tile 0 to tile 1 has three more registers.
# One more register would still meet the limit, since the labels arrive 2 cycles after the last write. It passes
# only when the check fails on the label latency.
EXCHANGE_LATENCY_FAULT_DIR = $(CHECK_DIR)/exchange_latency_fault

check-exchange-latency-fault:
	@rm -rf $(EXCHANGE_LATENCY_FAULT_DIR) && mkdir -p $(EXCHANGE_LATENCY_FAULT_DIR)/rtl
	@cp -r $(RTL_DIR)/. $(EXCHANGE_LATENCY_FAULT_DIR)/rtl
	@patch -p1 -s -d $(EXCHANGE_LATENCY_FAULT_DIR) < tests/exchange_latency/delayed_link.patch
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-exchange-latency \
	  RTL_DIR=$(EXCHANGE_LATENCY_FAULT_DIR)/rtl EXCHANGE_LATENCY_DIR=$(EXCHANGE_LATENCY_FAULT_DIR)/run \
	  > $(EXCHANGE_LATENCY_FAULT_DIR)/check.log 2>&1; \
	  status=$$?; log=$(EXCHANGE_LATENCY_FAULT_DIR)/run/workload/sim.log; \
	  grep -E '^EXCHANGE-LATENCY( FIGURE label_latency_cycles | FAIL|: label latency )' $$log; \
	  over=$$(sed -n 's/^EXCHANGE-LATENCY: label latency \([0-9]*\) cycles, limit \([0-9]*\)$$/\1 \2/p' $$log); \
	  if [ $$status -eq 0 ]; then \
	    echo "EXCHANGE-LATENCY-FAULT FAIL: the check passed on the delayed link"; exit 1; \
	  elif ! grep -q '^EXCHANGE-LATENCY FAIL' $$log || [ -z "$$over" ] || [ $${over% *} -le $${over#* } ]; then \
	    tail -n 25 $(EXCHANGE_LATENCY_FAULT_DIR)/check.log; \
	    echo "EXCHANGE-LATENCY-FAULT FAIL: the check failed, but not on the label latency"; exit 1; \
	  fi; \
	  echo "EXCHANGE-LATENCY-FAULT PASS: label latency $${over% *} cycles on the delayed link, limit $${over#* }"
