# LAYOUT FINGERPRINTS
# A level's fingerprint holds the digest of every instance of its final DEF (master, place and orientation, with
# fill, decaps, taps, spares, macros and partitions), a digest of the wires and vias of each layer from M2 to M9, and
# the settings that built it. A release's fingerprints are committed, because its routed databases are rebuilt and
# not stored. A stage that starts from a released database must depend on check-fingerprint-all (as in
# "release13-stage: check-fingerprint-all"), so that make stops ahead of it when a rebuilt level is not the released
# one.
FINGERPRINT_DIR ?= doc
FINGERPRINT_LISTING_DIR ?= $(BUILD)/fingerprint_record
FINGERPRINT_TECH_LEF ?= $(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef

# A level rebuilt by a metal-only stage also records that stage's thread count, which its make include sets as
# METAL_STAGE_THREADS_<level>. The other levels leave it empty and their files have no stage_threads line.
fingerprint_stage_threads = $(strip $(METAL_STAGE_THREADS_$(1)))

# Versions without the tools' own names, which the committed files never carry
fingerprint_router_version = $(filter-out $(notdir $(PNR_EXE)),$(PNR_VERSION))
fingerprint_synthesis_version = $(filter-out $(SYNTH_EXE),$(SYNTH_VERSION))
fingerprint_settings = threads=$(LAYOUT_THREADS) stage_threads=$(call fingerprint_stage_threads,$(1)) \
  router=$(fingerprint_router_version) synthesis=$(fingerprint_synthesis_version)

fingerprint_file = $(BUILD)/$(1)/final/$(1).fingerprint
fingerprint_listing = $(BUILD)/$(1)/fingerprint/$(1)_instances.txt.gz

define fingerprint_rules
$(BUILD)/$(1)/fingerprint/inputs.sha256: FORCE
	$$(call write_stamp,flow/fingerprint.py $(FINGERPRINT_TECH_LEF),$$(call fingerprint_settings,$(1)))

$(call fingerprint_file,$(1)): $(BUILD)/$(1)/final/$(1).def $(BUILD)/$(1)/fingerprint/inputs.sha256
	python3 flow/fingerprint.py write --level $(1) --def $$< --lef $(FINGERPRINT_TECH_LEF) \
	  --layout-threads "$(LAYOUT_THREADS)" $$(if $$(call fingerprint_stage_threads,$(1)),--stage-threads \
	  "$$(call fingerprint_stage_threads,$(1))") --router-version "$$(fingerprint_router_version)" \
	  --synthesis-version "$$(fingerprint_synthesis_version)" --out $$@ --listing $(call fingerprint_listing,$(1))

.PHONY: fingerprint-$(1) check-fingerprint-$(1) record-fingerprint-$(1)
fingerprint-$(1): $(call fingerprint_file,$(1))

# The instances are compared only when the listing recorded with the committed file is at hand.
check-fingerprint-$(1): $(call fingerprint_file,$(1))
	python3 flow/fingerprint.py compare --built $$< --committed $(FINGERPRINT_DIR)/fingerprint_$(1).txt \
	  --built-listing $(call fingerprint_listing,$(1)) --committed-listing $(FINGERPRINT_LISTING_DIR)/$(1)_instances.txt.gz

record-fingerprint-$(1): $(call fingerprint_file,$(1))
	@mkdir -p $(FINGERPRINT_DIR) $(FINGERPRINT_LISTING_DIR)
	cp $$< $(FINGERPRINT_DIR)/fingerprint_$(1).txt
	cp $(call fingerprint_listing,$(1)) $(FINGERPRINT_LISTING_DIR)/$(1)_instances.txt.gz
endef
$(foreach level,$(LEVELS),$(eval $(call fingerprint_rules,$(level))))

.PHONY: fingerprints check-fingerprint-all record-fingerprints
fingerprints: $(addprefix fingerprint-,$(LEVELS))
check-fingerprint-all: $(addprefix check-fingerprint-,$(LEVELS))

# Run once, after the release run has built every level's final layout, and commit the files that it writes into
# FINGERPRINT_DIR. The instance listings stay in the build folder.
record-fingerprints: $(addprefix record-fingerprint-,$(LEVELS))
