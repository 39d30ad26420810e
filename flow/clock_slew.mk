# CLOCK-PATH SLEW
# Slew at every pin of each final layout's clock network against the SDC's clock-path limit, at every corner and
# mode. The sign-off command reads clock slew at the typical corner alone. One corner and one mode a session, so
# that each mode's SDC is read into a clean timer. CLOCK_SLEW_SDC_<level>_<mode> can name another SDC.
CLOCK_SLEW_CORNERS := SS TT FF
$(foreach level,$(LEVELS),$(foreach mode,func shift,$(eval CLOCK_SLEW_SDC_$(level)_$(mode) ?= constraints/$(level)_$(mode).sdc)))

# $(call clock_slew_session,LEVEL,CORNER,MODE): one session, its result lines, and failed=1 unless it passed
clock_slew_session = log=$(BUILD)/$(1)/layout/clock_slew_$(2)_$(3).log; \
  $(call layout_env,$(1)) SDC=$(CLOCK_SLEW_SDC_$(1)_$(3)) FINAL_DIR=$(BUILD)/$(1)/final CHECK_CORNER=$(2) CHECK_MODE=$(3) \
    CLOCK_SLEW_REPORT=$(BUILD)/$(1)/layout/clock_slew_$(2).rpt $(PNR_EXE) -exit flow/check_clock_slew.tcl > $$log 2>&1; \
  status=$$?; grep -E '^clock_slew: |^\[ERROR|^Error' $$log; \
  if [ $$status -ne 0 ] || ! grep -q '^clock_slew: $(1) $(2) $(3) PASS$$' $$log; then \
    echo "clock_slew: $(1) $(2) $(3) did not pass, see $$log"; failed=1; fi;

define clock_slew_corner_rule
.PHONY: check-clock-slew-$(1)-$(2)
check-clock-slew-$(1)-$(2): $(BUILD)/$(1)/final/$(1).odb $(BUILD)/$(1)/final/$(1).spef
	@mkdir -p $(BUILD)/$(1)/layout && rm -f $(BUILD)/$(1)/layout/clock_slew_$(2).rpt
	@failed=0; $$(call clock_slew_session,$(1),$(2),func) $$(call clock_slew_session,$(1),$(2),shift) \
	  echo "clock_slew: figures in $(BUILD)/$(1)/layout/clock_slew_$(2).rpt"; exit $$$$failed

endef

define clock_slew_rules
.PHONY: check-clock-slew-$(1)
check-clock-slew-$(1): $(foreach corner,$(CLOCK_SLEW_CORNERS),check-clock-slew-$(1)-$(corner))

$(foreach corner,$(CLOCK_SLEW_CORNERS),$(call clock_slew_corner_rule,$(1),$(corner)))
endef
$(foreach level,$(LEVELS),$(eval $(call clock_slew_rules,$(level))))

.PHONY: check-clock-slew-all
check-clock-slew-all: $(addprefix check-clock-slew-,$(LEVELS))
