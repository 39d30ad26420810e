# SPARE PIN ACCESS
# Every signal pin of the spare cells and of the top's free revision tie cells must have an access point on the final
# layout, with every other net held as the metal-only stage holds it. ACCESS_DB names another layout of one level
# instead, an .odb or a .def.
ACCESS_DB ?=
ACCESS_THREADS ?= 4

access_db_of = $(or $(ACCESS_DB),$(BUILD)/$(1)/final/$(1).odb)
access_needs_of = $(if $(ACCESS_DB),,$(BUILD)/$(1)/final/$(1).def)

# $(call access_check,LEVEL,LAYOUT,DIR[,SETTINGS]): the session's log is DIR/check_access.log. The fault's settings are
# cleared unless given, because make passes its command line on to the session.
access_check = mkdir -p $(3) && $(call layout_env,$(1)) LAYOUT_DIR=$(3) ACCESS_DIR=$(3) THREADS=$(ACCESS_THREADS) \
  ACCESS_DB=$(2) ACCESS_FAULT_PIN= ACCESS_FAULT_DB= $(4) $(PNR_EXE) -exit flow/check_access.tcl > $(3)/check_access.log 2>&1

define access_rules
.PHONY: check-access-$(1)
check-access-$(1): $(call access_needs_of,$(1))
	@$$(call access_check,$(1),$$(call access_db_of,$(1)),$(BUILD)/$(1)/access); status=$$$$?; \
	  grep -E '^check_access: (without access|time|$(1) (PASS|FAIL))' $(BUILD)/$(1)/access/check_access.log; \
	  grep -q '^check_access: $(1) PASS' $(BUILD)/$(1)/access/check_access.log && [ $$$$status -eq 0 ] \
	  || { grep -q '^check_access: $(1) FAIL' $(BUILD)/$(1)/access/check_access.log \
	    || tail -n 5 $(BUILD)/$(1)/access/check_access.log; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call access_rules,$(level))))

.PHONY: check-access-all
check-access-all: $(addprefix check-access-,$(LEVELS))

# FAULT TRIAL
# A copy of one level's final layout gets a held wire over one spare's output pin. The check must fail on that pin
# alone, where it finds every pin of the layout itself.
ACCESS_FAULT_LEVEL ?= cluster_merger
ACCESS_FAULT_PIN ?= spare_0_nor2x1/Y
access_fault_dir = $(BUILD)/$(ACCESS_FAULT_LEVEL)/access/fault

.PHONY: check-access-fault
check-access-fault: $(call access_needs_of,$(ACCESS_FAULT_LEVEL))
	@rm -rf $(access_fault_dir)
	@level=$(ACCESS_FAULT_LEVEL); pin='$(ACCESS_FAULT_PIN)'; dir=$(access_fault_dir); failed=0; \
	  $(call access_check,$(ACCESS_FAULT_LEVEL),$(call access_db_of,$(ACCESS_FAULT_LEVEL)),$$dir/clean); \
	  if grep -q "^check_access: $$level PASS" $$dir/clean/check_access.log; then \
	    echo "check_access fault trial: $$level clean PASS as expected"; \
	  else \
	    grep "^check_access: $$level FAIL" $$dir/clean/check_access.log || tail -n 5 $$dir/clean/check_access.log; \
	    echo "check_access fault trial: $$level clean does not pass"; failed=1; \
	  fi; \
	  $(call access_check,$(ACCESS_FAULT_LEVEL),$(call access_db_of,$(ACCESS_FAULT_LEVEL)),$$dir/copy,ACCESS_FAULT_PIN=$$pin \
	    ACCESS_FAULT_DB=$$dir/copy/fault.odb) || { tail -n 5 $$dir/copy/check_access.log; \
	    echo "check_access fault trial: $$level FAIL (copy not made)"; exit 1; }; \
	  grep '^check_access: fault:' $$dir/copy/check_access.log; \
	  $(call access_check,$(ACCESS_FAULT_LEVEL),$$dir/copy/fault.odb,$$dir/check); status=$$?; \
	  log=$$dir/check/check_access.log; \
	  grep -E "^check_access: (without access|$$level (PASS|FAIL))" $$log; \
	  if [ $$status -ne 0 ] && grep -q "^check_access: $$level FAIL pins [0-9]*, without access 1 (1 spare pins without access)$$" $$log \
	    && [ $$(grep -c '^check_access: without access: ' $$log) -eq 1 ] && grep -qF "check_access: without access: $$pin " $$log; then \
	    echo "check_access fault trial: $$level $$pin FAIL as expected"; \
	  else \
	    echo "check_access fault trial: $$level $$pin not caught alone"; failed=1; \
	  fi; \
	  [ $$failed -eq 0 ] && echo "check_access fault trial: $$level PASS" || { echo "check_access fault trial: $$level FAIL"; exit 1; }
