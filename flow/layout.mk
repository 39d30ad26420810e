# LAYOUT SETTINGS
# Fallback for a checkout without the tools' include, whose PNR_EXE wins; it belongs in tools/tools.mk.
PNR_EXE ?= openroad
OPENROAD_EXE ?= openroad
LAYOUT_VTS ?= R L SL
LAYOUT_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_SCRIPTS := flow/common.tcl flow/settings.tcl rtl/supercluster_pkg.sv

# The router's results depend on its thread count, so a release's layouts are rebuilt only at the count that made
# them. Every stage's stamp holds the count with the router's version.
LAYOUT_THREADS ?= 6
# $(call layout_threads,LEVEL): a level's own count, LAYOUT_THREADS_<level>, where one is given
layout_threads = $(or $(LAYOUT_THREADS_$(1)),$(LAYOUT_THREADS))
layout_settings = $(PNR_VERSION) threads=$(call layout_threads,$(1))

layout_macros_cluster_tile := fakeregfile_128x64
layout_macros_cluster_merger := fakeram7_256x32
layout_macros_supercluster_builder :=
layout_floorplan_cluster_tile := flow/floorplan_tile.tcl
layout_floorplan_cluster_merger := flow/floorplan_merger.tcl
layout_floorplan_supercluster_builder := flow/floorplan_top.tcl

# The merger takes the tile's width, and the top is placed with both partitions' abstracts.
layout_needs_cluster_tile :=
layout_needs_cluster_merger := $(BUILD)/cluster_tile/layout/1_floorplan.def
layout_needs_supercluster_builder := $(foreach p,cluster_tile cluster_merger,$(BUILD)/$(p)/abstract/$(p).lef \
  $(foreach c,SS TT FF,$(BUILD)/$(p)/abstract/$(p)_$(c).lib))

# $(call layout_env,LEVEL)
layout_env = LEVEL=$(1) LAYOUT_DIR=$(BUILD)/$(1)/layout BUILD_DIR=$(BUILD) PLATFORM_DIR=$(LAYOUT_PLATFORM) \
  THREADS=$(call layout_threads,$(1)) ASAP7_VTS="$(LAYOUT_VTS)" MACROS="$(layout_macros_$(1))" NETLIST=$(BUILD)/$(1)/synth/$(1).v \
  SDC=constraints/$(1)_func.sdc TILE_DEF=$(BUILD)/cluster_tile/layout/1_floorplan.def

# $(call layout_run,LEVEL,SCRIPT,LOG)
layout_run = $(call layout_env,$(1)) $(PNR_EXE) -exit $(2) > $(3) 2>&1 || { tail -n 30 $(3); exit 1; }

# LAYOUT STAGES
define layout_rules
$(BUILD)/$(1)/layout/1_floorplan.sha256: $(BUILD)/$(1)/synth/$(1).v $(layout_needs_$(1)) FORCE
	$$(call write_stamp,$(BUILD)/$(1)/synth/$(1).v $(layout_needs_$(1)) flow/floorplan.tcl flow/pins.tcl \
	  $(layout_floorplan_$(1)) $(LAYOUT_SCRIPTS),$(LAYOUT_VTS) $(call layout_settings,$(1)))

$(BUILD)/$(1)/layout/1_floorplan.odb: $(BUILD)/$(1)/layout/1_floorplan.sha256 $(BUILD)/$(1)/synth/$(1).v $(layout_needs_$(1))
	$$(call layout_run,$(1),flow/floorplan.tcl,$$(@D)/1_floorplan.log)

$(BUILD)/$(1)/layout/1_floorplan.def: $(BUILD)/$(1)/layout/1_floorplan.odb ;

$(BUILD)/$(1)/layout/2_power_grid.sha256: $(BUILD)/$(1)/layout/1_floorplan.odb FORCE
	$$(call write_stamp,$$< flow/power_grid.tcl $(LAYOUT_SCRIPTS),$(call layout_settings,$(1)))

$(BUILD)/$(1)/layout/2_power_grid.odb: $(BUILD)/$(1)/layout/2_power_grid.sha256
	$$(call layout_run,$(1),flow/power_grid.tcl,$$(@D)/2_power_grid.log)

$(BUILD)/$(1)/layout/3_scan_swap.sha256: $(BUILD)/$(1)/layout/2_power_grid.odb FORCE
	$$(call write_stamp,$$< flow/scan_swap.tcl $(LAYOUT_SCRIPTS),$(call layout_settings,$(1)))

$(BUILD)/$(1)/layout/3_scan_swap.odb: $(BUILD)/$(1)/layout/3_scan_swap.sha256
	$$(call layout_run,$(1),flow/scan_swap.tcl,$$(@D)/3_scan_swap.log)

$(BUILD)/$(1)/layout/4_place.sha256: $(BUILD)/$(1)/layout/3_scan_swap.odb FORCE
	$$(call write_stamp,$$< constraints/$(1)_func.sdc flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/scan_wires.tcl flow/pins.tcl $(LAYOUT_SCRIPTS),$(call layout_settings,$(1)))

$(BUILD)/$(1)/layout/4_place.odb: $(BUILD)/$(1)/layout/4_place.sha256
	$$(call layout_run,$(1),flow/place.tcl,$$(@D)/4_place.log)

# the placed DEF for signoff run --early, and its picture
$(BUILD)/$(1)/placed.def: $(BUILD)/$(1)/layout/4_place.odb
	cp $(BUILD)/$(1)/layout/4_place.def $$@

$(BUILD)/$(1)/layout/4_place.png: $(BUILD)/$(1)/placed.def flow/picture.tcl
	$$(call layout_env,$(1)) PICTURE_DEF=$$< PICTURE=$$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_EXE) -exit flow/picture.tcl > $$(@D)/picture.log 2>&1 || { tail -n 20 $$(@D)/picture.log; exit 1; }

$(BUILD)/$(1)/layout/5_route_estimate.log: $(BUILD)/$(1)/layout/4_place.odb flow/route_estimate.tcl
	$$(call layout_run,$(1),flow/route_estimate.tcl,$$@.new) && mv $$@.new $$@

.PHONY: floorplan-$(1) power-grid-$(1) scan-swap-$(1) place-$(1) layout-$(1) check-floorplan-$(1) route-estimate-$(1)
route-estimate-$(1): $(BUILD)/$(1)/layout/5_route_estimate.log
floorplan-$(1): $(BUILD)/$(1)/layout/1_floorplan.odb
power-grid-$(1): $(BUILD)/$(1)/layout/2_power_grid.odb
scan-swap-$(1): $(BUILD)/$(1)/layout/3_scan_swap.odb
place-$(1): $(BUILD)/$(1)/placed.def
layout-$(1): $(BUILD)/$(1)/placed.def $(BUILD)/$(1)/layout/4_place.png

check-floorplan-$(1): $(BUILD)/$(1)/placed.def
	$$(call layout_env,$(1)) CHECK_DEF=$$(or $$(CHECK_DEF),$$<) CHECK_STAGE=placed $(OPENROAD_EXE) -exit flow/check_floorplan.tcl \
	  2>&1 | tee $(BUILD)/$(1)/layout/check_floorplan.log | grep -E '^(check|CHECK)'

# the same rules on the final layout, without its fill in the utilization
.PHONY: check-floorplan-final-$(1) check-floorplan-final-all
check-floorplan-final-all: check-floorplan-final-$(1)
check-floorplan-final-$(1): $(BUILD)/$(1)/final/$(1).def
	$$(call layout_env,$(1)) CHECK_DEF=$$(or $$(CHECK_DEF),$$<) CHECK_STAGE=final $(OPENROAD_EXE) -exit flow/check_floorplan.tcl \
	  2>&1 | tee $(BUILD)/$(1)/layout/check_floorplan_final.log | grep -E '^(check|CHECK)'
endef
$(foreach level,$(LEVELS),$(eval $(call layout_rules,$(level))))

# ABSTRACTS
# A partition's LEF and one timing view a corner, each view in a session of its own and from
# the SDC without its driving cell.
define abstract_rules
$(BUILD)/$(1)/abstract/$(1)_$(2).lib: $(BUILD)/$(1)/layout/4_place.odb flow/abstract.tcl constraints/$(1)_func.sdc
	$$(call layout_env,$(1)) CORNER=$(2) ABSTRACT_DIR=$$(@D) ABSTRACT_SDC=constraints/$(1)_func.sdc NO_DRIVING_CELL=1 \
	  $(PNR_EXE) -exit flow/abstract.tcl > $(BUILD)/$(1)/layout/abstract_$(2).log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/layout/abstract_$(2).log; exit 1; }
endef
$(foreach level,cluster_tile cluster_merger,$(foreach corner,SS TT FF,$(eval $(call abstract_rules,$(level),$(corner)))))

define abstract_targets
$(BUILD)/$(1)/abstract/$(1).lef: $(BUILD)/$(1)/abstract/$(1)_SS.lib ;

.PHONY: abstract-$(1)
abstract-$(1): $(foreach corner,SS TT FF,$(BUILD)/$(1)/abstract/$(1)_$(corner).lib)
endef
$(foreach level,cluster_tile cluster_merger,$(eval $(call abstract_targets,$(level))))

.PHONY: layout layout-all check-floorplan-all
layout: layout-$(LEVEL)
layout-all: $(addprefix layout-,$(LEVELS))
check-floorplan-all: $(addprefix check-floorplan-,$(LEVELS))

# CLOCK TREE, ROUTING AND FINISH
# These stages follow placement and are never needed by the targets above. The top's stages read
# the partitions' views of their routed layouts.
ROUTE_SCRIPTS := flow/corners.tcl $(LAYOUT_SCRIPTS)
KLAYOUT ?= klayout
layout_routed_views_cluster_tile :=
layout_routed_views_cluster_merger :=
layout_routed_views_supercluster_builder := $(foreach p,cluster_tile cluster_merger,$(BUILD)/$(p)/abstract_routed/$(p).lef \
  $(BUILD)/$(p)/abstract_routed/$(p)_insertion.txt $(BUILD)/$(p)/abstract_routed/$(p)_insertion_FF.txt \
  $(foreach c,SS TT FF,$(BUILD)/$(p)/abstract_routed/$(p)_$(c).lib))
layout_gds_blocks_cluster_tile :=
layout_gds_blocks_cluster_merger :=
layout_gds_blocks_supercluster_builder := $(foreach p,cluster_tile cluster_merger,$(BUILD)/$(p)/final/$(p).gds)

define route_rules
$(BUILD)/$(1)/layout/5_cts.sha256: $(BUILD)/$(1)/layout/4_place.odb $(layout_routed_views_$(1)) FORCE
	$$(call write_stamp,$$< $(layout_routed_views_$(1)) constraints/$(1)_func.sdc flow/cts.tcl $(ROUTE_SCRIPTS),$(call layout_settings,$(1)))

$(BUILD)/$(1)/layout/5_cts.odb: $(BUILD)/$(1)/layout/5_cts.sha256
	$$(call layout_run,$(1),flow/cts.tcl,$$(@D)/5_cts.log)

$(BUILD)/$(1)/layout/6_route.sha256: $(BUILD)/$(1)/layout/5_cts.odb FORCE
	$$(call write_stamp,$$< constraints/$(1)_func.sdc flow/route.tcl $(ROUTE_SCRIPTS),$(call layout_settings,$(1)))

$(BUILD)/$(1)/layout/6_route.odb: $(BUILD)/$(1)/layout/6_route.sha256
	$$(call layout_run,$(1),flow/route.tcl,$$(@D)/6_route.log)

$(BUILD)/$(1)/layout/7_final.sha256: $(BUILD)/$(1)/layout/6_route.odb FORCE
	$$(call write_stamp,$$< flow/finish.tcl $(ROUTE_SCRIPTS),$(call layout_settings,$(1)))

$(BUILD)/$(1)/final/$(1).def: $(BUILD)/$(1)/layout/7_final.sha256
	$$(call layout_env,$(1)) FINAL_DIR=$(BUILD)/$(1)/final $(PNR_EXE) -exit flow/finish.tcl \
	  > $(BUILD)/$(1)/layout/7_final.log 2>&1 || { tail -n 30 $(BUILD)/$(1)/layout/7_final.log; exit 1; }

$(BUILD)/$(1)/final/$(1).gds: $(BUILD)/$(1)/final/$(1).def flow/merge_gds.py $(layout_gds_blocks_$(1))
	$(KLAYOUT) -zz -rd design_def=$$< -rd platform=$(LAYOUT_PLATFORM) -rd vts="$(LAYOUT_VTS)" -rd macros="$(layout_macros_$(1))" \
	  -rd blocks="$(foreach p,$(filter-out $(1),$(if $(layout_gds_blocks_$(1)),cluster_tile cluster_merger)),$(p):$(BUILD)/$(p)/abstract_routed/$(p).lef:$(BUILD)/$(p)/final/$(p).gds)" \
	  -rd allow_empty='fake.*' -rd out=$$@ -r flow/merge_gds.py > $(BUILD)/$(1)/layout/7_gds.log 2>&1 \
	  || { rm -f $$@; tail -n 30 $(BUILD)/$(1)/layout/7_gds.log; exit 1; }

.PHONY: cts-$(1) route-$(1) final-$(1)
cts-$(1): $(BUILD)/$(1)/layout/5_cts.odb
route-$(1): $(BUILD)/$(1)/layout/6_route.odb
final-$(1): $(BUILD)/$(1)/final/$(1).gds
endef
$(foreach level,$(LEVELS),$(eval $(call route_rules,$(level))))

# ROUTED ABSTRACTS
# As the placed ones, from the final layout with extracted wires, one corner a session.
define routed_abstract_rules
$(BUILD)/$(1)/abstract_routed/$(1)_$(2).lib: $(BUILD)/$(1)/final/$(1).def flow/abstract_routed.tcl flow/corners.tcl constraints/$(1)_func.sdc
	$$(call layout_env,$(1)) CORNER=$(2) ABSTRACT_DIR=$$(@D) ABSTRACT_SDC=constraints/$(1)_func.sdc NO_DRIVING_CELL=1 \
	  FINAL_DIR=$(BUILD)/$(1)/final $(PNR_EXE) -exit flow/abstract_routed.tcl > $(BUILD)/$(1)/layout/abstract_routed_$(2).log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/layout/abstract_routed_$(2).log; exit 1; }
endef
$(foreach level,cluster_tile cluster_merger,$(foreach corner,SS TT FF,$(eval $(call routed_abstract_rules,$(level),$(corner)))))

define routed_abstract_targets
$(BUILD)/$(1)/abstract_routed/$(1).lef $(BUILD)/$(1)/abstract_routed/$(1)_insertion.txt: $(BUILD)/$(1)/abstract_routed/$(1)_SS.lib ;
$(BUILD)/$(1)/abstract_routed/$(1)_insertion_FF.txt: $(BUILD)/$(1)/abstract_routed/$(1)_FF.lib ;

.PHONY: abstract-routed-$(1)
abstract-routed-$(1): $(foreach corner,SS TT FF,$(BUILD)/$(1)/abstract_routed/$(1)_$(corner).lib)
endef
$(foreach level,cluster_tile cluster_merger,$(eval $(call routed_abstract_targets,$(level))))

.PHONY: final-all
final-all: $(addprefix final-,$(LEVELS))

# IR-DROP FEED POINTS
# The top's sources for sign-off, on its M9 straps under the assumed bump pads. The file is committed, so that
# sign-off reads the same points on every checkout: run this again after a change to the top's grid or die.
BUMP_PITCH := $(shell awk '$$2 == "bump_pitch" {print $$3}' flow/settings.tcl)
BUMP_PAD := $(shell awk '$$2 == "bump_size" {print $$3}' flow/settings.tcl)
BUMP_COLUMN := $(shell awk '$$2 == "bump_column_x" {print $$3}' flow/settings.tcl)

.PHONY: bump-sources
bump-sources: $(BUILD)/supercluster_builder/final/supercluster_builder.def
	python3 flow/bump_sources.py --def $< --pitch $(BUMP_PITCH) --pad $(BUMP_PAD) --first-column $(BUMP_COLUMN) --out signoff/supercluster_builder.bumps.toml
