# HANDOFF
# Each level's views for the chip's top-level owner, taken from the final layouts as they stand. These targets
# build no layout: a missing or stale view fails the run, and the layout targets must be run first. The fingerprint
# and the spare-cell table are written from the final DEF by their own targets, which the hand-off runs first.
HANDOFF_DIR ?= $(BUILD)/handoff
# Further views of the top, such as a metal-only change's mask list, as --copy NAME=PATH
HANDOFF_TOP_EXTRA ?=
HANDOFF_CORNERS := SS TT FF
HANDOFF_NOTE_RC := Every corner's SPEF is extracted with the kit's one extraction rule set \
  ($(notdir $(LAYOUT_PLATFORM))/rcx_patterns.rules, a single model), so SS, TT and FF carry the same wires. Sign-off \
  takes SS as the slow corner with maximum RC and FF as the fast corner with minimum RC.
HANDOFF_NOTE_SDC := The SDC files are the constraints of the modes func and shift that sign-off reads. Each sources \
  /opt/signoff/sdc.tcl, the sign-off command's helper, for at_mean_arrival, so the helper must be found at that path \
  where the SDC is read.
HANDOFF_NOTE_PARTITION := The LEF and the Liberty views come from the routed layout, one corner a session, with \
  propagated clocks, extracted wires and the functional SDC without set_driving_cell. The SPEF files are those \
  extracted for the views.
HANDOFF_NOTE_TOP := The GDS has both partitions merged. The SPEF files are extracted from the top's final database, \
  one corner a session.
HANDOFF_NOTE_BUDGETS := budgets.json holds the clock latency, port and share budgets that the specification states, \
  beside the figures of the flat run at SS and FF, with the sha256 of every file that they are read from.

handoff_final = $(BUILD)/$(1)/final/$(1)
handoff_routed = $(BUILD)/$(1)/abstract_routed/$(1)

# $(call handoff_args,LEVEL): the inputs, what each is made from, and the manifest's notes and versions
handoff_args = --level $(1) --out $(HANDOFF_DIR)/$(1) --work $(HANDOFF_DIR)/.$(1).partial \
  --def $(call handoff_final,$(1)).def --made-from $(call handoff_final,$(1)).gds=$(call handoff_final,$(1)).def \
  $(foreach view,.fingerprint _spares.tsv,--copy $(1)$(view)=$(call handoff_final,$(1))$(view) \
    --made-from $(call handoff_final,$(1))$(view)=$(call handoff_final,$(1)).def) \
  --copy $(1).gds=$(call handoff_final,$(1)).gds --copy $(1).v=$(call handoff_final,$(1)).v \
  $(foreach mode,func shift,--copy $(1)_$(mode).sdc=constraints/$(1)_$(mode).sdc) \
  $(if $(filter supercluster_builder,$(1)),$(handoff_top_args),$(call handoff_partition_args,$(1))) \
  --tool "place_and_route=$(PNR_VERSION)" --tool "synthesis=$(SYNTH_VERSION)" \
  --note "$(HANDOFF_NOTE_RC)" --note "$(HANDOFF_NOTE_SDC)"

handoff_partition_args = --copy $(1).lef=$(call handoff_routed,$(1)).lef \
  --made-from $(call handoff_routed,$(1)).lef=$(call handoff_final,$(1)).def \
  $(foreach corner,$(HANDOFF_CORNERS),--copy $(1)_$(corner).lib=$(call handoff_routed,$(1))_$(corner).lib \
    --copy $(1)_$(corner).spef=$(call handoff_routed,$(1))_$(corner).spef \
    --made-from $(call handoff_routed,$(1))_$(corner).lib=$(call handoff_final,$(1)).def \
    --made-from $(call handoff_routed,$(1))_$(corner).spef=$(call handoff_final,$(1)).def) \
  --note "$(HANDOFF_NOTE_PARTITION)"

handoff_top_args = $(foreach corner,$(HANDOFF_CORNERS), \
    --written supercluster_builder_$(corner).spef=$(call handoff_final,supercluster_builder).odb \
    $(foreach p,cluster_tile cluster_merger,--needs $(call handoff_routed,$(p))_$(corner).lib)) \
  $(foreach p,cluster_tile cluster_merger, \
    --made-from $(call handoff_final,supercluster_builder).gds=$(call handoff_final,$(p)).gds) \
  --committed-pin-order $(PIN_ORDER_COMMITTED) --note "$(HANDOFF_NOTE_TOP)" $(handoff_budget_args) $(HANDOFF_TOP_EXTRA)

# The budget tables are written again from the figures of check-budgets and check-flat-timing as they stand,
# which must have been run on the final layouts.
handoff_budget_tables = $(BUDGET_TABLES_DIR)/budgets.json
handoff_budget_args = --copy budgets.json=$(handoff_budget_tables) \
  $(foreach corner,$(BUDGET_TABLES_CORNERS), \
    --made-from $(handoff_budget_tables)=$(BUDGETS_DIR)/budgets_$(corner).tsv \
    --made-from $(handoff_budget_tables)=$(FLAT_TIMING_DIR)/flat_timing_$(corner).rpt) \
  --note "$(HANDOFF_NOTE_BUDGETS)"

# The top's SPEF files are extracted into the folder being assembled, one corner a session.
define handoff_top_spef
	@for corner in $(HANDOFF_CORNERS); do \
	  log=$(BUILD)/supercluster_builder/layout/handoff_spef_$$corner.log; \
	  $(call layout_env,supercluster_builder) FINAL_DIR=$(BUILD)/supercluster_builder/final CORNER=$$corner \
	    SPEF_OUT=$(HANDOFF_DIR)/.supercluster_builder.partial/supercluster_builder_$$corner.spef \
	    $(PNR_EXE) -exit flow/handoff_spef.tcl > $$log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q "^handoff_spef: supercluster_builder $$corner written" $$log; then \
	    tail -n 20 $$log; echo "handoff: supercluster_builder: no SPEF at $$corner, see $$log"; exit 1; fi; \
	done
endef

define handoff_rules
.PHONY: handoff-$(1)
handoff-$(1): fingerprint-$(1) spare-table-$(1) $(if $(filter supercluster_builder,$(1)),budget-tables)
	@python3 flow/handoff.py --check $$(call handoff_args,$(1))
	$(if $(filter supercluster_builder,$(1)),$$(handoff_top_spef))
	@python3 flow/handoff.py $$(call handoff_args,$(1))
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

.PHONY: handoff
HANDOFF_TARGETS ?= $(addprefix handoff-,$(LEVELS))
handoff: $(HANDOFF_TARGETS)

# PIN ORDER
# The top's table from its final DEF as it stands. pin-order writes the copy that sign-off compares with the
# committed one, and pin-order-commit rewrites the committed one after a deliberate change of the pins.
PIN_ORDER_DEF = $(call handoff_final,supercluster_builder).def
PIN_ORDER_COMMITTED := doc/pin_order_supercluster_builder.tsv

.PHONY: pin-order pin-order-commit
pin-order:
	python3 flow/pin_order.py --def $(PIN_ORDER_DEF) --out $(BUILD)/handoff_pin_order/supercluster_builder.tsv \
	  --target pin-order-commit

pin-order-commit:
	python3 flow/pin_order.py --def $(PIN_ORDER_DEF) --out $(PIN_ORDER_COMMITTED) --target pin-order-commit
