# ============================================================================
# Makefile : synthesis and layout of every level
# ============================================================================

SHELL  := /bin/bash
BUILD  := build
LEVELS := regbank_slice regbank_decoder

include tools/tools.mk

.PHONY: all synth floorplan pdn scan place picture early FORCE
all: place

# ---------------------------------------------------------------- sources
# A level's RTL and constraints are those of its design description.
design_key = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))$(2)))')

# ---------------------------------------------------------------- content stamps
# A stamp holds the hash of its inputs' content and of the given words. It is
# rewritten only when that hash changes, so a stage reruns when what it reads
# changes, not when a file is merely touched.
define stamp
	@mkdir -p $(@D)/logs
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Stage scripts run from the project root with these variables.
layout_env = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SDC_FILE=$($(1)_SDC)

# ---------------------------------------------------------------- stages of a partition
# synth, floorplan, pdn, scan and place, each saving a database in build/LEVEL.
define partition_rules
$(1)_RTL := $$(call design_key,$(1),["files"])
$(1)_SDC := $$(call design_key,$(1),["flow"]["sdc"])
$(1)_FLOORPLAN := flow/setup.tcl flow/outline.tcl flow/floorplan.tcl flow/pins.tcl \
  $$(wildcard flow/$(subst regbank_,,$(1))/*.tcl)

$(BUILD)/$(1)/synth.stamp: FORCE
	$$(call stamp,$$($(1)_RTL) $$($(1)_SDC) tools/synth.tcl tools/tools.mk,$(SYNTH_VERSION))
$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/synth.stamp
	$(SYNTHESIZE) $(1) $(BUILD)/$(1) $$($(1)_SDC) $$($(1)_RTL) > $(BUILD)/$(1)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/1_synth.log; exit 1; }

$(BUILD)/$(1)/floorplan.stamp: $(BUILD)/$(1)/1_synth.v FORCE
	$$(call stamp,$$< $$($(1)_SDC) $$($(1)_FLOORPLAN) tools/tools.mk,$(LAYOUT_VERSION))
$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/floorplan.stamp
	$$(call layout_env,$(1)) $(LAYOUT) flow/floorplan.tcl > $(BUILD)/$(1)/logs/2_floorplan.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/2_floorplan.log; exit 1; }

$(BUILD)/$(1)/pdn.stamp: $(BUILD)/$(1)/2_floorplan.odb FORCE
	$$(call stamp,$$< flow/setup.tcl flow/pdn.tcl tools/tools.mk,$(LAYOUT_VERSION))
$(BUILD)/$(1)/3_pdn.odb: $(BUILD)/$(1)/pdn.stamp
	$$(call layout_env,$(1)) $(LAYOUT) flow/pdn.tcl > $(BUILD)/$(1)/logs/3_pdn.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/3_pdn.log; exit 1; }

$(BUILD)/$(1)/scan.stamp: $(BUILD)/$(1)/3_pdn.odb FORCE
	$$(call stamp,$$< flow/setup.tcl flow/scan.tcl tools/tools.mk,$(LAYOUT_VERSION))
$(BUILD)/$(1)/4_scan.odb: $(BUILD)/$(1)/scan.stamp
	$$(call layout_env,$(1)) $(LAYOUT) flow/scan.tcl > $(BUILD)/$(1)/logs/4_scan.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/4_scan.log; exit 1; }

$(BUILD)/$(1)/place.stamp: $(BUILD)/$(1)/4_scan.odb FORCE
	$$(call stamp,$$< $$($(1)_SDC) flow/setup.tcl flow/place.tcl tools/tools.mk,$(LAYOUT_VERSION))
$(BUILD)/$(1)/5_place.odb: $(BUILD)/$(1)/place.stamp
	$$(call layout_env,$(1)) $(LAYOUT) flow/place.tcl > $(BUILD)/$(1)/logs/5_place.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/5_place.log; exit 1; }
$(BUILD)/$(1)/5_place.def: $(BUILD)/$(1)/5_place.odb

runs/$(1)_place.png: $(BUILD)/$(1)/5_place.def flow/picture.tcl
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) PICTURE=$$@ QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(THREADS) -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/$(1)/logs/picture.log 2>&1

.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) scan-$(1) place-$(1) picture-$(1) early-$(1)
synth-$(1): $(BUILD)/$(1)/1_synth.v
floorplan-$(1): $(BUILD)/$(1)/2_floorplan.odb
pdn-$(1): $(BUILD)/$(1)/3_pdn.odb
scan-$(1): $(BUILD)/$(1)/4_scan.odb
place-$(1): $(BUILD)/$(1)/5_place.odb
picture-$(1): runs/$(1)_place.png
early-$(1): $(BUILD)/$(1)/5_place.def
	signoff run signoff/$(1).toml -j $(THREADS) --early $$<

synth: synth-$(1)
floorplan: floorplan-$(1)
pdn: pdn-$(1)
scan: scan-$(1)
place: place-$(1)
picture: picture-$(1)
early: early-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call partition_rules,$(level))))

# ---------------------------------------------------------------- top level
-include flow/top.mk
include flow/ci.mk
