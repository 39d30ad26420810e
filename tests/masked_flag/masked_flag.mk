# MASKED FLAG PROOF
# The ingest, the packet decoder and the control registers, wired as in the top with every other input free: from the
# first reset on, no status clear of bit 6 meets a flagged written word, and bit 6 equals a register in which a clear
# wins over a set. So the rule that a set wins over a clear in the same cycle can't be seen (tb/README.rst, Masked flag
# mutants). k-induction at depth 4 and a bounded run of 40 cycles must both pass. The fault trial runs the bounded run on
# a copy in which packet words set the flag, and passes only when it finds a trace that breaks an assertion.
FLAG_PROOF_DIR := $(BUILD)/checks/masked_flag
FLAG_PROOF_RTL := supercluster_pkg.sv top_slot_counter.sv top_ingest.sv top_packet_decoder.sv revision_ties.sv \
  top_control_registers.sv
SBY ?= sby

# $(call flag_proof_copy,DIR): the RTL and the checker in DIR
define flag_proof_copy
	@rm -rf $(1) && mkdir -p $(1)
	@cp $(addprefix $(RTL_DIR)/,$(FLAG_PROOF_RTL)) tests/masked_flag/clear_set_check.sv tests/masked_flag/ties.sv \
	  tests/masked_flag/clear_set.sby $(1)/
endef

.PHONY: check-flag-proof check-flag-proof-fault
check-flag-proof:
	$(call flag_proof_copy,$(FLAG_PROOF_DIR)/proof)
	@cd $(FLAG_PROOF_DIR)/proof && $(SBY) -f clear_set.sby > sby.log 2>&1; status=$$?; \
	  grep -E 'DONE \(' sby.log; \
	  if [ $$status -eq 0 ] && [ $$(grep -c 'DONE (PASS, rc=0)' sby.log) -eq 2 ]; then \
	    echo "masked flag proof: PASS (induction and bounded run)"; \
	  else tail -n 20 sby.log; echo "masked flag proof: FAIL, see $(FLAG_PROOF_DIR)/proof/sby.log"; exit 1; fi

check-flag-proof-fault:
	$(call flag_proof_copy,$(FLAG_PROOF_DIR)/fault)
	@patch -s -d $(FLAG_PROOF_DIR)/fault -p1 < tests/masked_flag/packet_words.patch
	@cd $(FLAG_PROOF_DIR)/fault && $(SBY) -f clear_set.sby bmc > sby.log 2>&1; status=$$?; \
	  grep -E 'failed assertion|DONE \(' sby.log; \
	  if [ $$status -ne 0 ] && grep -q 'BMC failed' sby.log && grep -q 'DONE (FAIL' sby.log; then \
	    echo "masked flag proof fault trial: the copy with packet words setting the flag fails, as it must"; \
	  else tail -n 20 sby.log; echo "masked flag proof fault trial: FAIL, the faulty copy was not refused"; exit 1; fi
