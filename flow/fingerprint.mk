# LAYOUT FINGERPRINTS
# A level's fingerprint holds the digest of every instance of its final DEF (master, place and orientation, with
# fill, decaps, taps, spares, macros and partitions), a digest of the wires and vias of each layer from M2 to M9, and
# the settings that built it. A release's fingerprints are committed, because its routed databases are rebuilt and
# not stored. A stage that starts from a released database must depend on check-fingerprint-all (as in
# "trial14-stage: check-fingerprint-all"), so that make stops ahead of it when a rebuilt level is not the released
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
fingerprint_settings = threads=$(call layout_threads,$(1)) stage_threads=$(call fingerprint_stage_threads,$(1)) \
  router=$(fingerprint_router_version) synthesis=$(fingerprint_synthesis_version)

fingerprint_file = $(BUILD)/$(1)/final/$(1).fingerprint
fingerprint_listing = $(BUILD)/$(1)/fingerprint/$(1)_instances.txt.gz

define fingerprint_rules
$(BUILD)/$(1)/fingerprint/inputs.sha256: FORCE
	$$(call write_stamp,flow/fingerprint.py $(FINGERPRINT_TECH_LEF),$$(call fingerprint_settings,$(1)))

$(call fingerprint_file,$(1)): $(BUILD)/$(1)/final/$(1).def $(BUILD)/$(1)/fingerprint/inputs.sha256
	python3 flow/fingerprint.py write --level $(1) --def $$< --lef $(FINGERPRINT_TECH_LEF) \
	  --layout-threads "$(call layout_threads,$(1))" $$(if $$(call fingerprint_stage_threads,$(1)),--stage-threads \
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

# The top is laid out on the partitions' released layouts, so it starts only when each rebuilt partition equals its
# committed fingerprint.
$(BUILD)/supercluster_builder/layout/1_floorplan.sha256: check-fingerprint-cluster_tile check-fingerprint-cluster_merger

.PHONY: fingerprints check-fingerprint-all record-fingerprints
fingerprints: $(addprefix fingerprint-,$(LEVELS))
check-fingerprint-all: $(addprefix check-fingerprint-,$(LEVELS))

# Run once, after the release run has built every level's final layout, and commit the files that it writes into
# FINGERPRINT_DIR. The instance listings stay in the build folder.
record-fingerprints: $(addprefix record-fingerprint-,$(LEVELS))

# THREAD TRIAL
# The top laid out again at another thread count, in a tree of its own, must be refused by the gate on its thread
# count. The tree links the partitions' folders and copies the top's netlist. A stage's stamp names its inputs by
# path, so every partition result and the netlist are given to make as old files, which it must not remake there.
TOP_TRIAL_THREADS ?= 4
TOP_TRIAL_BUILD = $(BUILD)/threads_trial_$(TOP_TRIAL_THREADS)
top_trial_old = $(TOP_TRIAL_BUILD)/supercluster_builder/synth/supercluster_builder.v \
  $(foreach p,cluster_tile cluster_merger,check-fingerprint-$(p) \
    $(subst $(BUILD)/,$(TOP_TRIAL_BUILD)/,$(layout_needs_supercluster_builder) $(layout_routed_views_supercluster_builder) \
    $(layout_gds_blocks_supercluster_builder)))

.PHONY: top-threads-trial
top-threads-trial: check-fingerprint-cluster_tile check-fingerprint-cluster_merger \
  $(BUILD)/supercluster_builder/synth/supercluster_builder.v
	@rm -rf $(TOP_TRIAL_BUILD) && mkdir -p $(TOP_TRIAL_BUILD)/supercluster_builder
	@for level in cluster_tile cluster_merger; do ln -s $(abspath $(BUILD))/$$level $(TOP_TRIAL_BUILD)/$$level; done
	@cp -r $(BUILD)/supercluster_builder/synth $(TOP_TRIAL_BUILD)/supercluster_builder/
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) BUILD=$(TOP_TRIAL_BUILD) \
	  LAYOUT_THREADS_supercluster_builder=$(TOP_TRIAL_THREADS) FINGERPRINT_LISTING_DIR=$(abspath $(FINGERPRINT_LISTING_DIR)) \
	  $(addprefix -o ,$(sort $(top_trial_old))) check-fingerprint-supercluster_builder > $(TOP_TRIAL_BUILD).log 2>&1; \
	  status=$$?; grep -E '^fingerprint: |layout_threads' $(TOP_TRIAL_BUILD).log; \
	  if grep -E '^LEVEL=cluster_|inputs changed' $(TOP_TRIAL_BUILD).log | grep -q -v 'supercluster_builder/'; then \
	    echo "thread trial: FAIL, a partition was built again in the trial's tree"; exit 1; fi; \
	  if [ $$status -ne 0 ] && grep -q 'layout_threads .*committed $(LAYOUT_THREADS), built $(TOP_TRIAL_THREADS)$$' \
	    $(TOP_TRIAL_BUILD).log; then \
	    echo "thread trial: the top at $(TOP_TRIAL_THREADS) layout threads is refused, as it must be"; \
	  else \
	    tail -n 20 $(TOP_TRIAL_BUILD).log; \
	    echo "thread trial: FAIL, the gate did not refuse the top at $(TOP_TRIAL_THREADS) layout threads"; exit 1; fi
