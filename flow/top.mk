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
regbank_SETUP    := flow/setup.tcl flow/corners.tcl flow/top/setup.tcl flow/outline.tcl tools/tools.mk \
                    tools/layout_hooks.tcl

# A partition's views are those that its flow writes from the routed
# database, one session a corner (Makefile). The top waits for them, so that a
# build from an empty folder places the top on the same views as any other.
part_views       = $(BUILD)/$(1)/views/routed
regbank_VIEWS    := $(foreach part,$(PARTITIONS),$(TOP_DIR)/abstracts/$(part).lef \
                      $(foreach corner,$(CORNERS),$(call part_views,$(part))/$(part)_$(corner).lib))
regbank_STAGES   := $(TOP_DIR)/6_cts.odb $(TOP_DIR)/7_route.odb $(TOP_DIR)/final.odb

# ============================================================================
# Partition abstracts
# ============================================================================

# The top works with its own copy of each abstract (flow/top/abstract.py),
# made with the partition's routed DEF.
part_def = $(BUILD)/$(1)/final.def
$(foreach part,$(PARTITIONS),$(eval $(TOP_DIR)/abstracts/$(part).lef: $(call part_views,$(part))/$(part).lef \
  $(call part_def,$(part)) flow/top/abstract.py ; \
  @mkdir -p $$(@D) && python3 flow/top/abstract.py $$< $(call part_def,$(part)) $$@))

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
	$(call stamp,$< $(regbank_VIEWS) $(regbank_SDC) $(regbank_SETUP) flow/top/place.tcl flow/top/stitch.tcl scripts/spare_cells.tcl flow/spares.tcl,$(LAYOUT_VERSION))
$(TOP_DIR)/5_place.odb: $(TOP_DIR)/place.stamp
	$(call layout_env,$(TOP)) $(LAYOUT) flow/top/place.tcl > $(TOP_DIR)/logs/5_place.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/5_place.log; exit 1; }
$(TOP_DIR)/5_place.def: $(TOP_DIR)/5_place.odb

# Broadcast and return trips through the partitions' placed views.
$(TOP_DIR)/5_place.trips.rpt: $(TOP_DIR)/5_place.odb $(regbank_VIEWS) flow/top/trips.tcl scripts/spare_cells.tcl
	$(call layout_env,$(TOP)) $(LAYOUT) flow/top/trips.tcl > $(TOP_DIR)/logs/trips.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/trips.log; exit 1; }

# ---------------------------------------------------------------- tree, route and fill
# Each stage reads the database of the one before and saves its own.
$(TOP_DIR)/cts.stamp: $(TOP_DIR)/5_place.odb FORCE
	$(call stamp,$< $(regbank_VIEWS) $(regbank_SDC) $(regbank_SETUP) flow/top/cts.tcl,$(LAYOUT_VERSION))
$(TOP_DIR)/6_cts.odb: $(TOP_DIR)/cts.stamp
	$(call layout_env,$(TOP)) $(LAYOUT) flow/top/cts.tcl > $(TOP_DIR)/logs/6_cts.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/6_cts.log; exit 1; }

$(TOP_DIR)/route.stamp: $(TOP_DIR)/6_cts.odb FORCE
	$(call stamp,$< $(regbank_SDC) $(regbank_SETUP) flow/top/route.tcl,$(LAYOUT_VERSION))
$(TOP_DIR)/7_route.odb: $(TOP_DIR)/route.stamp
	$(call layout_env,$(TOP)) $(LAYOUT) flow/top/route.tcl > $(TOP_DIR)/logs/7_route.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/7_route.log; exit 1; }

$(TOP_DIR)/final.stamp: $(TOP_DIR)/7_route.odb FORCE
	$(call stamp,$< $(regbank_SETUP) flow/top/final.tcl,$(LAYOUT_VERSION))
$(TOP_DIR)/final.odb: $(TOP_DIR)/final.stamp
	$(call layout_env,$(TOP)) $(LAYOUT) flow/top/final.tcl > $(TOP_DIR)/logs/final.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/final.log; exit 1; }
$(TOP_DIR)/final.def: $(TOP_DIR)/final.odb

# ---------------------------------------------------------------- GDS
# The top's layout with the kit's cells and each partition's own GDS.
PLATFORM    := $(FLOW_HOME)/platforms/asap7
KIT_LEFS    := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,L SL R,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS     := $(foreach vt,L SL R,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PART_GDS    := $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/final.gds)

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def $(PART_GDS) flow/top/gds.py
	python3 flow/top/gds.py --def $< --layer-map $(PLATFORM)/KLayout/asap7.lyt --output $@ \
	  $(foreach lef,$(KIT_LEFS) $(filter %.lef,$(regbank_VIEWS)),--lef $(lef)) \
	  $(foreach gds,$(KIT_GDS) $(PART_GDS),--gds $(gds)) > $(TOP_DIR)/logs/gds.log 2>&1 \
	  || { tail -5 $(TOP_DIR)/logs/gds.log; exit 1; }

# ---------------------------------------------------------------- hand-off views
# Netlist, parasitics and abstract with the slow view, then the other corners.
TOP_VIEWS := $(TOP_DIR)/views

$(TOP_VIEWS)/$(TOP)_slow.lib: $(TOP_DIR)/final.odb $(regbank_SDC) flow/top/handoff.tcl
	$(call layout_env,$(TOP)) CORNER=slow $(LAYOUT) flow/top/handoff.tcl > $(TOP_DIR)/logs/views_slow.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/views_slow.log; exit 1; }
$(TOP_VIEWS)/$(TOP).v $(TOP_VIEWS)/$(TOP).spef $(TOP_VIEWS)/$(TOP).lef: $(TOP_VIEWS)/$(TOP)_slow.lib
$(TOP_VIEWS)/$(TOP)_%.lib: $(TOP_VIEWS)/$(TOP)_slow.lib
	$(call layout_env,$(TOP)) CORNER=$* $(LAYOUT) flow/top/handoff.tcl > $(TOP_DIR)/logs/views_$*.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/views_$*.log; exit 1; }

.PHONY: views-$(TOP)
views-$(TOP): $(foreach corner,$(CORNERS),$(TOP_VIEWS)/$(TOP)_$(corner).lib)

# ============================================================================
# Flat timing and clocks
# ============================================================================

# Both levels linked flat from their final netlists and SPEF, at the slow and
# fast corners, in each mode. FLAT_EXTRA_SDC adds constraints for a test.
FLAT_DIR      := $(TOP_DIR)/flat
FLAT_MODES    := func shift
FLAT_PARTS    := $(foreach part,$(PARTITIONS),$(part) $(BUILD)/$(part)/views/routed/$(part).v \
                   $(BUILD)/$(part)/views/routed/$(part)_slow.spef)
FLAT_INPUTS   := $(TOP_VIEWS)/$(TOP).v $(TOP_VIEWS)/$(TOP).spef $(filter-out $(PARTITIONS),$(FLAT_PARTS))
FLAT_INSTANCES := u_decoder regbank_decoder u_slice0 regbank_slice u_slice1 regbank_slice \
                  u_slice2 regbank_slice u_slice3 regbank_slice
flat_env = $(call layout_env,$(TOP)) SIGNOFF_MODE=$(1) FLAT_REPORTS=$(FLAT_DIR) \
  FLAT_INSTANCES="$(FLAT_INSTANCES)" \
  FLAT_LEVELS="$(TOP) $(TOP_VIEWS)/$(TOP).v $(TOP_VIEWS)/$(TOP).spef $(FLAT_PARTS)"

.PHONY: flat-timing clock-flat
# Each grade's period in turn, with its reports in a folder of its own.
FLAT_SCRIPTS  := scripts/flat_design.tcl scripts/spare_cells.tcl
flat-timing: $(FLAT_INPUTS) $(FLAT_SCRIPTS) scripts/flat_timing.tcl
	@status=0; for period in $(GRADE_PERIODS); do for mode in $(FLAT_MODES); do \
	  mkdir -p $(FLAT_DIR)/$$period; \
	  $(call flat_env,$$mode) FLAT_REPORTS=$(FLAT_DIR)/$$period CORE_CLK_PERIOD=$$period \
	    $(LAYOUT) scripts/flat_timing.tcl > $(FLAT_DIR)/$$period/timing_$$mode.log 2>&1 || status=1; \
	  grep -E '^flat:|^Error' $(FLAT_DIR)/$$period/timing_$$mode.log | sed "s/^/$$period ps: /"; \
	done; done; exit $$status

clock-flat: $(FLAT_INPUTS) $(FLAT_SCRIPTS) scripts/clock_flat.tcl
	@status=0; for period in $(GRADE_PERIODS); do for mode in $(FLAT_MODES); do \
	  mkdir -p $(FLAT_DIR)/$$period; \
	  $(call flat_env,$$mode) FLAT_REPORTS=$(FLAT_DIR)/$$period CORE_CLK_PERIOD=$$period \
	    $(LAYOUT) scripts/clock_flat.tcl > $(FLAT_DIR)/$$period/clock_$$mode.log 2>&1 || status=1; \
	  grep -E '^clock:|^Error' $(FLAT_DIR)/$$period/clock_$$mode.log | sed "s/^/$$period ps: /"; \
	done; done; exit $$status

# ---------------------------------------------------------------- bad inputs
# Each case adds constraints that the layout must miss, and its script must
# then fail: a core clock too fast for the trips, clock gates held closed in
# shift, and a clock-path slew limit and late clock derate that no tree meets.
.PHONY: flat-cases
flat-cases: $(FLAT_INPUTS)
	@mkdir -p $(BUILD)/cases/flat
	@if $(call flat_env,func) FLAT_REPORTS=$(BUILD)/cases/flat FLAT_EXTRA_SDC=tests/cases/flat_timing_fast_clock.sdc \
	    $(LAYOUT) scripts/flat_timing.tcl > $(BUILD)/cases/flat/timing.log 2>&1; then \
	  echo "flat_timing passed tests/cases/flat_timing_fast_clock.sdc"; exit 1; fi
	@grep '^Error' $(BUILD)/cases/flat/timing.log
	@if $(call flat_env,shift) FLAT_REPORTS=$(BUILD)/cases/flat FLAT_EXTRA_SDC=tests/cases/flat_timing_gate_closed.sdc \
	    $(LAYOUT) scripts/flat_timing.tcl > $(BUILD)/cases/flat/timing_shift.log 2>&1; then \
	  echo "flat_timing passed tests/cases/flat_timing_gate_closed.sdc"; exit 1; fi
	@grep 'Error.*no rising clock edge' $(BUILD)/cases/flat/timing_shift.log
	@if $(call flat_env,func) FLAT_REPORTS=$(BUILD)/cases/flat FLAT_EXTRA_SDC=tests/cases/clock_flat_slow_tree.sdc \
	    $(LAYOUT) scripts/clock_flat.tcl > $(BUILD)/cases/flat/clock.log 2>&1; then \
	  echo "clock_flat passed tests/cases/clock_flat_slow_tree.sdc"; exit 1; fi
	@grep '^clock:\|^Error' $(BUILD)/cases/flat/clock.log

runs/$(TOP)_final.png: $(TOP_DIR)/final.def flow/top/picture.tcl
	LEVEL=$(TOP) BUILD_DIR=$(TOP_DIR) STAGE=final PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/top/picture.tcl > $(TOP_DIR)/logs/picture_final.log 2>&1

# The README's picture, from the merged GDS, in which the partitions' cells
# and register files show.
runs/$(TOP)_block.png: $(TOP_DIR)/final.gds scripts/gds_picture.py
	$(KLAYOUT_PYTHON) scripts/gds_picture.py $< $@ \
	  --macro-lef $(PLATFORM)/lef/fakeregfile_128x64.lef --macro-lef $(PLATFORM)/lef/fakeregfile_64x64.lef

runs/$(TOP)_place.png: $(TOP_DIR)/5_place.def flow/top/picture.tcl
	LEVEL=$(TOP) BUILD_DIR=$(TOP_DIR) PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/top/picture.tcl > $(TOP_DIR)/logs/picture.log 2>&1

.PHONY: synth-$(TOP) floorplan-$(TOP) pdn-$(TOP) grid-ir-$(TOP) scan-$(TOP) place-$(TOP) trips-$(TOP) \
  picture-$(TOP) early-$(TOP) cts-$(TOP) route-$(TOP) final-$(TOP) gds-$(TOP)
synth-$(TOP): $(TOP_DIR)/1_synth.v
floorplan-$(TOP): $(TOP_DIR)/2_floorplan.odb
pdn-$(TOP): $(TOP_DIR)/3_pdn.odb
grid-ir-$(TOP): $(TOP_DIR)/grid_ir/drop.log
scan-$(TOP): $(TOP_DIR)/4_scan.odb
place-$(TOP): $(TOP_DIR)/5_place.odb
trips-$(TOP): $(TOP_DIR)/5_place.trips.rpt
cts-$(TOP): $(TOP_DIR)/6_cts.odb
route-$(TOP): $(TOP_DIR)/7_route.odb
final-$(TOP): $(TOP_DIR)/final.odb
gds-$(TOP): $(TOP_DIR)/final.gds
picture-$(TOP): runs/$(TOP)_place.png runs/$(TOP)_final.png runs/$(TOP)_block.png
early-$(TOP): $(TOP_DIR)/5_place.def
	signoff run signoff/$(TOP).toml --early $<

# The top stays out of the shared stage targets until synthesis can keep the
# partitions as black boxes, because it would otherwise be synthesized flat.
.PHONY: top
top: place-$(TOP) grid-ir-$(TOP) trips-$(TOP) gds-$(TOP) views-$(TOP)

# ============================================================================
# Floorplan rules and utilization
# ============================================================================

.PHONY: check-floorplan check-floorplan-$(TOP) utilization
check-floorplan: $(foreach level,$(PARTITIONS) $(TOP),check-floorplan-$(level)) check-floorplan-cases

check-floorplan-$(TOP): $(TOP_DIR)/5_place.def $(regbank_VIEWS)
	python3 scripts/check_floorplan.py $(TOP) $< $(foreach part,$(PARTITIONS),--lef $(TOP_DIR)/abstracts/$(part).lef)

# Each bad floorplan must fail the rules it names.
FLOORPLAN_CASES := tests/cases/floorplan_top_bad.def:partitions/south_strip \
                   tests/cases/floorplan_top_access_bad.def:keepouts/partition_row \
                   tests/cases/floorplan_top_access_bad.def:rows/west_column

.PHONY: check-floorplan-cases
check-floorplan-cases: $(regbank_VIEWS)
	@mkdir -p $(BUILD)/cases
	@for entry in $(FLOORPLAN_CASES); do \
	  input=$${entry%%:*}; rule=$${entry#*:}; \
	  if python3 scripts/check_floorplan.py $(TOP) $$input \
	      $(foreach part,$(PARTITIONS),--lef $(TOP_DIR)/abstracts/$(part).lef) > $(BUILD)/cases/floorplan.log 2>&1; then \
	    echo "check_floorplan passed $$input"; exit 1; fi; \
	  grep -q "^FAIL  $$rule:" $(BUILD)/cases/floorplan.log \
	    || { echo "$$input does not fail $$rule"; exit 1; }; \
	  grep "^FAIL  $$rule:" $(BUILD)/cases/floorplan.log; \
	done

$(foreach part,$(PARTITIONS),$(eval .PHONY: check-floorplan-$(part)))
$(foreach part,$(PARTITIONS),$(eval check-floorplan-$(part): $(BUILD)/$(part)/5_place.def ; \
  python3 scripts/check_floorplan.py $(part) $$<))

utilization: $(foreach level,$(PARTITIONS) $(TOP),$(BUILD)/$(level)/5_place.def) $(regbank_VIEWS)
	python3 scripts/utilization.py --build $(BUILD) --stage 5_place
