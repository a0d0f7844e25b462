# ============================================================================
# top.mk : partition views and the top's stages
# ============================================================================

TOP        := regbank
TOP_DIR    := $(BUILD)/$(TOP)
CORNERS    := slow typical fast
PARTITIONS := regbank_slice regbank_decoder

# ---------------------------------------------------------------- sources
# The partitions stand in the top as hardened blocks. Synthesis reads their
# RTL for the ports and keeps them as black boxes.
regbank_SDC      := $(call design_key,$(TOP),["flow"]["sdc"])
regbank_RTL      := $(call design_key,$(TOP),["files"])
regbank_SETUP    := flow/setup.tcl flow/top/setup.tcl flow/outline.tcl tools/tools.mk
regbank_VIEWS    := $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/views/$(part).lef \
                      $(foreach corner,$(CORNERS),$(BUILD)/$(part)/views/$(part)_$(corner).lib))

# ============================================================================
# Partition views
# ============================================================================

# An abstract and one Liberty view a corner, each written in a session of its
# own from the partition's placed database.
define view_rules
$(BUILD)/$(1)/views/$(1)_$(2).lib: $(BUILD)/$(1)/5_place.odb flow/top/views.tcl $$($(1)_SDC)
	@mkdir -p $(BUILD)/$(1)/views $(BUILD)/$(1)/logs
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SDC_FILE=$$($(1)_SDC) CORNER=$(2) \
	  $(LAYOUT) flow/top/views.tcl > $(BUILD)/$(1)/logs/views_$(2).log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/views_$(2).log; exit 1; }
endef

$(foreach part,$(PARTITIONS),$(foreach corner,$(CORNERS),$(eval $(call view_rules,$(part),$(corner)))))
$(foreach part,$(PARTITIONS),$(eval $(BUILD)/$(part)/views/$(part).lef: $(BUILD)/$(part)/views/$(part)_slow.lib ; \
  @test -f $$@ || { echo "$$@ is written with the slow view: remove that and make again"; exit 1; }))

.PHONY: views
views: $(regbank_VIEWS)

# ============================================================================
# Top stages
# ============================================================================

$(TOP_DIR)/synth.stamp: FORCE
	$(call stamp,$(regbank_RTL) $(regbank_SDC) tools/synth.tcl tools/tools.mk,$(SYNTH_VERSION))
$(TOP_DIR)/1_synth.v: $(TOP_DIR)/synth.stamp
	$(SYNTHESIZE) $(TOP) $(TOP_DIR) $(regbank_SDC) $(regbank_RTL) > $(TOP_DIR)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/1_synth.log; exit 1; }

$(TOP_DIR)/floorplan.stamp: $(TOP_DIR)/1_synth.v $(regbank_VIEWS) FORCE
	$(call stamp,$< $(regbank_VIEWS) $(regbank_SDC) $(regbank_SETUP) flow/top/floorplan.tcl,$(LAYOUT_VERSION))
$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/floorplan.stamp
	$(call layout_env,$(TOP)) $(LAYOUT) flow/top/floorplan.tcl > $(TOP_DIR)/logs/2_floorplan.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/2_floorplan.log; exit 1; }

$(TOP_DIR)/pdn.stamp: $(TOP_DIR)/2_floorplan.odb FORCE
	$(call stamp,$< $(regbank_SETUP) flow/top/pdn.tcl,$(LAYOUT_VERSION))
$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/pdn.stamp
	$(call layout_env,$(TOP)) $(LAYOUT) flow/top/pdn.tcl > $(TOP_DIR)/logs/3_pdn.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/3_pdn.log; exit 1; }

# Grid-only drop from the bumps to the partitions' pins, before any placement.
$(TOP_DIR)/grid_ir/drop.log: $(TOP_DIR)/3_pdn.odb flow/top/grid_ir.tcl
	@mkdir -p $(@D)
	$(call layout_env,$(TOP)) $(LAYOUT) flow/top/grid_ir.tcl > $@ 2>&1 || { tail -20 $@; exit 1; }
	@grep '^drop' $@

$(TOP_DIR)/scan.stamp: $(TOP_DIR)/3_pdn.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/scan.tcl tools/tools.mk,$(LAYOUT_VERSION))
$(TOP_DIR)/4_scan.odb: $(TOP_DIR)/scan.stamp
	$(call layout_env,$(TOP)) $(LAYOUT) flow/scan.tcl > $(TOP_DIR)/logs/4_scan.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/4_scan.log; exit 1; }

$(TOP_DIR)/place.stamp: $(TOP_DIR)/4_scan.odb FORCE
	$(call stamp,$< $(regbank_VIEWS) $(regbank_SDC) $(regbank_SETUP) flow/top/place.tcl,$(LAYOUT_VERSION))
$(TOP_DIR)/5_place.odb: $(TOP_DIR)/place.stamp
	$(call layout_env,$(TOP)) $(LAYOUT) flow/top/place.tcl > $(TOP_DIR)/logs/5_place.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/5_place.log; exit 1; }
$(TOP_DIR)/5_place.def: $(TOP_DIR)/5_place.odb

# Broadcast and return trips through the partitions' placed views.
$(TOP_DIR)/5_place.trips.rpt: $(TOP_DIR)/5_place.odb $(regbank_VIEWS) flow/top/trips.tcl
	$(call layout_env,$(TOP)) $(LAYOUT) flow/top/trips.tcl > $(TOP_DIR)/logs/trips.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/trips.log; exit 1; }

runs/$(TOP)_place.png: $(TOP_DIR)/5_place.def flow/top/picture.tcl
	LEVEL=$(TOP) BUILD_DIR=$(TOP_DIR) PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/top/picture.tcl > $(TOP_DIR)/logs/picture.log 2>&1

.PHONY: synth-$(TOP) floorplan-$(TOP) pdn-$(TOP) grid-ir-$(TOP) scan-$(TOP) place-$(TOP) trips-$(TOP) \
  picture-$(TOP) early-$(TOP)
synth-$(TOP): $(TOP_DIR)/1_synth.v
floorplan-$(TOP): $(TOP_DIR)/2_floorplan.odb
pdn-$(TOP): $(TOP_DIR)/3_pdn.odb
grid-ir-$(TOP): $(TOP_DIR)/grid_ir/drop.log
scan-$(TOP): $(TOP_DIR)/4_scan.odb
place-$(TOP): $(TOP_DIR)/5_place.odb
trips-$(TOP): $(TOP_DIR)/5_place.trips.rpt
picture-$(TOP): runs/$(TOP)_place.png
early-$(TOP): $(TOP_DIR)/5_place.def
	signoff run signoff/$(TOP).toml --early $<

# The top stays out of the shared stage targets until synthesis can keep the
# partitions as black boxes, because it would otherwise be synthesized flat.
.PHONY: top
top: place-$(TOP) grid-ir-$(TOP) trips-$(TOP)

# ============================================================================
# Floorplan rules and utilization
# ============================================================================

.PHONY: check-floorplan check-floorplan-$(TOP) utilization
check-floorplan: $(foreach level,$(PARTITIONS) $(TOP),check-floorplan-$(level))

check-floorplan-$(TOP): $(TOP_DIR)/5_place.def $(regbank_VIEWS)
	python3 scripts/check_floorplan.py $(TOP) $< $(foreach part,$(PARTITIONS),--lef $(BUILD)/$(part)/views/$(part).lef)

$(foreach part,$(PARTITIONS),$(eval .PHONY: check-floorplan-$(part)))
$(foreach part,$(PARTITIONS),$(eval check-floorplan-$(part): $(BUILD)/$(part)/5_place.def ; \
  python3 scripts/check_floorplan.py $(part) $$<))

utilization: $(foreach level,$(PARTITIONS) $(TOP),$(BUILD)/$(level)/5_place.def) $(regbank_VIEWS)
	python3 scripts/utilization.py --build $(BUILD) --stage 5_place
