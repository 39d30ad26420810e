# ROUTED PICTURES
# The README's pictures of the final layouts. KLayout's Python module draws each level's routed layout,
# the top with the partitions' own routed content in place of their abstracts, and OpenROAD's GUI draws
# each partition's placement density without a display. These rules need the layout settings of
# flow/layout.mk, which is included before this file.
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)

picture_srams := $(layout_macros_cluster_tile) $(layout_macros_cluster_merger)
picture_lefs = $(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(LAYOUT_VTS),$(LAYOUT_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(picture_srams),$(LAYOUT_PLATFORM)/lef/$(macro).lef)
picture_partitions_cluster_tile :=
picture_partitions_cluster_merger :=
picture_partitions_supercluster_builder := cluster_tile cluster_merger

# $(call routed_picture_needs,LEVEL)
routed_picture_needs = $(BUILD)/$(1)/final/$(1).def flow/picture_routed.py \
  $(foreach p,$(picture_partitions_$(1)),$(BUILD)/$(p)/final/$(p).def $(BUILD)/$(p)/abstract_routed/$(p).lef)

# $(call routed_picture_command,LEVEL,OPTIONS,LOG)
routed_picture_command = $(PICTURE_PYTHON) flow/picture_routed.py --def $(BUILD)/$(1)/final/$(1).def --threads $(THREADS) \
  $(addprefix --lef ,$(picture_lefs) $(foreach p,$(picture_partitions_$(1)),$(BUILD)/$(p)/abstract_routed/$(p).lef)) \
  $(addprefix --sram ,$(picture_srams)) \
  $(foreach p,$(picture_partitions_$(1)),--partition $(p)=$(BUILD)/$(p)/final/$(p).def) \
  $(2) --out $@ > $(3) 2>&1 || { tail -n 20 $(3); exit 1; }

define routed_picture_rules
doc/pictures/$(1)_routed.png: $(call routed_picture_needs,$(1))
	@mkdir -p $$(@D)
	$$(call routed_picture_command,$(1),,$(BUILD)/$(1)/layout/picture_routed.log)
endef
$(foreach level,$(LEVELS),$(eval $(call routed_picture_rules,$(level))))

# CLOSE VIEWS
# The windows are in microns of each die and were read off the spare instances' places in the final DEFs: four of
# the tile's islands in dense logic, and at the top five islands at the centre crossing, where its own logic is
# densest.
# The routing is drawn fainter than in the whole die, so that the cells and the gaps between them show.
picture_spares_cluster_tile := --window 66,94,111,139 --highlight '^spare_'
picture_spares_supercluster_builder := --window 120,195,210,255 --highlight '^spare_'
picture_spares_levels := cluster_tile supercluster_builder

define spares_picture_rules
doc/pictures/$(1)_spares.png: $(call routed_picture_needs,$(1)) flow/pictures.mk
	@mkdir -p $$(@D)
	$$(call routed_picture_command,$(1),$$(picture_spares_$(1)) --signal-opacity 0.3,$(BUILD)/$(1)/layout/picture_spares.log)
endef
$(foreach level,$(picture_spares_levels),$(eval $(call spares_picture_rules,$(level))))

define density_picture_rules
doc/pictures/$(1)_density.png: $(BUILD)/$(1)/final/$(1).def flow/picture_density.tcl
	@mkdir -p $$(@D)
	$$(call layout_env,$(1)) PICTURE_DEF=$$< PICTURE=$$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_EXE) -exit flow/picture_density.tcl > $(BUILD)/$(1)/layout/picture_density.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/layout/picture_density.log; exit 1; }
endef
$(foreach level,cluster_tile cluster_merger,$(eval $(call density_picture_rules,$(level))))

.PHONY: pictures-routed
pictures-routed: $(foreach level,$(LEVELS),doc/pictures/$(level)_routed.png) \
  $(foreach level,cluster_tile cluster_merger,doc/pictures/$(level)_density.png) \
  $(foreach level,$(picture_spares_levels),doc/pictures/$(level)_spares.png)
