# ============================================================================
# Makefile : synthesis and layout of every level
# ============================================================================

SHELL  := /bin/bash
BUILD  := build
LEVELS := regbank_slice regbank_decoder

include tools/tools.mk

# ---------------------------------------------------------------- grades
# One layout serves both grades. It is built at the 1.2 GHz grade, and every
# constraints file reads the core_clk period in ps from CORE_CLK_PERIOD.
export CORE_CLK_PERIOD := 833.3
GRADE_PERIODS := 833.3 937.5

.PHONY: all synth floorplan pdn scan place picture early FORCE
.PHONY: stitch feedthrough cts global-route route eco finish gds routed-views final-picture
all: gds routed-views

# ---------------------------------------------------------------- sources
# A level's RTL and constraints are those of its design description.
design_key = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))$(2)))')

# ---------------------------------------------------------------- content stamps
# A stamp holds the hash of its inputs' content, of the given words and of the
# grade's period. It is
# rewritten only when that hash changes, so a stage reruns when what it reads
# changes, not when a file is merely touched.
define stamp
	@mkdir -p $(@D)/logs
	@{ echo '$(2) $(CORE_CLK_PERIOD)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Stage scripts run from the project root with these variables. The layout
# tool's own commands that a stage needs are procedures of the hooks file.
layout_env = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SDC_FILE=$($(1)_SDC) LAYOUT_HOOKS=$(CURDIR)/tools/layout_hooks.tcl

# KLayout's Python module streams the GDS.
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
CORNERS_OF_VIEWS := slow typical fast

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

$(BUILD)/$(1)/floorplan.stamp: $(BUILD)/$(1)/1_synth.v $$($(1)_PINS_FROM) FORCE
	$$(call stamp,$$< $$($(1)_SDC) $$($(1)_FLOORPLAN) $$($(1)_PINS_FROM) tools/tools.mk,$(LAYOUT_VERSION))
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
	$$(call stamp,$$< $$($(1)_SDC) flow/setup.tcl flow/place.tcl flow/spares.tcl tools/tools.mk,$(LAYOUT_VERSION))
$(BUILD)/$(1)/5_place.odb: $(BUILD)/$(1)/place.stamp
	$$(call layout_env,$(1)) $(LAYOUT) flow/place.tcl > $(BUILD)/$(1)/logs/5_place.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/5_place.log; exit 1; }
$(BUILD)/$(1)/5_place.def: $(BUILD)/$(1)/5_place.odb

# ---------------------------------------------------------------- stages after placement
# stitch, feedthrough, cts, global_route, route, eco and finish, each saving
# a database in build/LEVEL, then the GDS and the views.
$(1)_CORNERS := flow/corners.tcl flow/outline.tcl

$(BUILD)/$(1)/stitch.stamp: $(BUILD)/$(1)/5_place.odb FORCE
	$$(call stamp,$$< $$($(1)_SDC) flow/setup.tcl flow/outline.tcl flow/stitch.tcl scripts/spare_cells.tcl tools/tools.mk,$(LAYOUT_VERSION))
$(BUILD)/$(1)/6_stitch.odb: $(BUILD)/$(1)/stitch.stamp
	$$(call layout_env,$(1)) $(LAYOUT) flow/stitch.tcl > $(BUILD)/$(1)/logs/6_stitch.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/6_stitch.log; exit 1; }
$(BUILD)/$(1)/scan_chains.txt: $(BUILD)/$(1)/6_stitch.odb

$(BUILD)/$(1)/feedthrough.stamp: $(BUILD)/$(1)/6_stitch.odb FORCE
	$$(call stamp,$$< $$($(1)_SDC) flow/setup.tcl flow/outline.tcl flow/feedthrough.tcl tools/tools.mk,$(LAYOUT_VERSION))
$(BUILD)/$(1)/7_feedthrough.odb: $(BUILD)/$(1)/feedthrough.stamp
	$$(call layout_env,$(1)) $(LAYOUT) flow/feedthrough.tcl > $(BUILD)/$(1)/logs/7_feedthrough.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/7_feedthrough.log; exit 1; }

$(BUILD)/$(1)/cts.stamp: $(BUILD)/$(1)/7_feedthrough.odb FORCE
	$$(call stamp,$$< $$($(1)_SDC) $$($(1)_CORNERS) flow/cts.tcl scripts/spare_cells.tcl tools/tools.mk,$(LAYOUT_VERSION))
$(BUILD)/$(1)/8_cts.odb: $(BUILD)/$(1)/cts.stamp
	$$(call layout_env,$(1)) $(LAYOUT) flow/cts.tcl > $(BUILD)/$(1)/logs/8_cts.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/8_cts.log; exit 1; }

$(BUILD)/$(1)/global_route.stamp: $(BUILD)/$(1)/8_cts.odb FORCE
	$$(call stamp,$$< $$($(1)_SDC) $$($(1)_CORNERS) flow/global_route.tcl tools/tools.mk,$(LAYOUT_VERSION))
$(BUILD)/$(1)/9_global_route.odb: $(BUILD)/$(1)/global_route.stamp
	$$(call layout_env,$(1)) $(LAYOUT) flow/global_route.tcl > $(BUILD)/$(1)/logs/9_global_route.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/9_global_route.log; exit 1; }

$(BUILD)/$(1)/route.stamp: $(BUILD)/$(1)/9_global_route.odb FORCE
	$$(call stamp,$$< $$($(1)_SDC) $$($(1)_CORNERS) flow/route.tcl tools/tools.mk,$(LAYOUT_VERSION))
$(BUILD)/$(1)/10_route.odb: $(BUILD)/$(1)/route.stamp
	$$(call layout_env,$(1)) $(LAYOUT) flow/route.tcl > $(BUILD)/$(1)/logs/10_route.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/10_route.log; exit 1; }

$(BUILD)/$(1)/eco.stamp: $(BUILD)/$(1)/10_route.odb FORCE
	$$(call stamp,$$< $$($(1)_SDC) $$($(1)_CORNERS) flow/eco.tcl scripts/spare_cells.tcl tools/tools.mk,$(LAYOUT_VERSION))
$(BUILD)/$(1)/11_eco.odb: $(BUILD)/$(1)/eco.stamp
	$$(call layout_env,$(1)) $(LAYOUT) flow/eco.tcl > $(BUILD)/$(1)/logs/11_eco.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/11_eco.log; exit 1; }

$(BUILD)/$(1)/finish.stamp: $(BUILD)/$(1)/11_eco.odb FORCE
	$$(call stamp,$$< $$($(1)_SDC) $$($(1)_CORNERS) flow/finish.tcl tools/tools.mk,$(LAYOUT_VERSION))
$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/finish.stamp
	$$(call layout_env,$(1)) $(LAYOUT) flow/finish.tcl > $(BUILD)/$(1)/logs/final.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/final.log; exit 1; }
$(BUILD)/$(1)/final.def: $(BUILD)/$(1)/final.odb

# The finish stage writes the DEF with the database, so the DEF's readers
# depend on the database, whose stamp make follows.
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb flow/gds.py
	$(KLAYOUT_PYTHON) flow/gds.py $(1) $(BUILD)/$(1)/final.def $$@ > $(BUILD)/$(1)/logs/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/gds.log; exit 1; }

$(foreach corner,$(CORNERS_OF_VIEWS),$(BUILD)/$(1)/views/routed/$(1)_$(corner).lib): \
$(BUILD)/$(1)/views/routed/$(1)_%.lib: $(BUILD)/$(1)/final.odb flow/views.tcl $$($(1)_SDC) $$($(1)_CORNERS)
	$$(call layout_env,$(1)) CORNER=$$* $(LAYOUT) flow/views.tcl > $(BUILD)/$(1)/logs/views_routed_$$*.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/views_routed_$$*.log; exit 1; }
$(BUILD)/$(1)/views/routed/$(1).lef $(BUILD)/$(1)/views/routed/$(1).v: $(BUILD)/$(1)/views/routed/$(1)_slow.lib

runs/$(1)_final.png: $(BUILD)/$(1)/final.odb flow/final_picture.tcl
	BUILD_DIR=$(BUILD)/$(1) PICTURE=$$@ QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(THREADS) -no_init -no_splash -exit flow/final_picture.tcl > $(BUILD)/$(1)/logs/final_picture.log 2>&1

runs/$(1)_place.png: $(BUILD)/$(1)/5_place.def flow/picture.tcl
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) PICTURE=$$@ QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(THREADS) -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/$(1)/logs/picture.log 2>&1

.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) scan-$(1) place-$(1) picture-$(1) early-$(1)
.PHONY: stitch-$(1) feedthrough-$(1) cts-$(1) global-route-$(1) route-$(1) eco-$(1) finish-$(1) gds-$(1)
.PHONY: routed-views-$(1) final-picture-$(1) signoff-$(1)
synth-$(1): $(BUILD)/$(1)/1_synth.v
floorplan-$(1): $(BUILD)/$(1)/2_floorplan.odb
pdn-$(1): $(BUILD)/$(1)/3_pdn.odb
scan-$(1): $(BUILD)/$(1)/4_scan.odb
place-$(1): $(BUILD)/$(1)/5_place.odb
picture-$(1): runs/$(1)_place.png
early-$(1): $(BUILD)/$(1)/5_place.def
	signoff run signoff/$(1).toml -j $(THREADS) --early $$<
stitch-$(1): $(BUILD)/$(1)/6_stitch.odb
feedthrough-$(1): $(BUILD)/$(1)/7_feedthrough.odb
cts-$(1): $(BUILD)/$(1)/8_cts.odb
global-route-$(1): $(BUILD)/$(1)/9_global_route.odb
route-$(1): $(BUILD)/$(1)/10_route.odb
eco-$(1): $(BUILD)/$(1)/11_eco.odb
finish-$(1): $(BUILD)/$(1)/final.odb
gds-$(1): $(BUILD)/$(1)/final.gds
routed-views-$(1): $(foreach corner,$(CORNERS_OF_VIEWS),$(BUILD)/$(1)/views/routed/$(1)_$(corner).lib)
final-picture-$(1): runs/$(1)_final.png
signoff-$(1): gds-$(1)
	signoff run signoff/$(1).toml -j $(THREADS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/$(1)

synth: synth-$(1)
floorplan: floorplan-$(1)
pdn: pdn-$(1)
scan: scan-$(1)
place: place-$(1)
picture: picture-$(1)
early: early-$(1)
stitch: stitch-$(1)
feedthrough: feedthrough-$(1)
cts: cts-$(1)
global-route: global-route-$(1)
route: route-$(1)
eco: eco-$(1)
finish: finish-$(1)
gds: gds-$(1)
routed-views: routed-views-$(1)
final-picture: final-picture-$(1)
endef

# The decoder's east pins follow slice 0's west pins in the slice's pin abstract.
regbank_decoder_PINS_FROM := $(BUILD)/regbank_slice/2_floorplan.lef
$(BUILD)/regbank_slice/2_floorplan.lef: $(BUILD)/regbank_slice/2_floorplan.odb

$(foreach level,$(LEVELS),$(eval $(call partition_rules,$(level))))

# ---------------------------------------------------------------- top level
-include flow/top.mk
include flow/min_delays.mk
include flow/spares.mk
include flow/ci.mk
include flow/signoff.mk
include flow/handoff.mk
include flow/bus_plan.mk
