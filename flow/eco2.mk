# ============================================================================
# eco2.mk : CONFLICT_CONTROL as a metal-only ECO of the routed top
# ============================================================================

# The patch in eco/ applies to a copy of the RTL and testbench under the
# ECO's folder, so that the checkout and the base database stay as they are.
# The ECO edits the routed top of release 2.0 as make builds it.
ECO2        := regbank_eco2
ECO2_DIR    := $(BUILD)/$(ECO2)
ECO2_SRC    := $(ECO2_DIR)/src
ECO2_PATCH  := eco/$(ECO2).patch
ECO2_COPIED := $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv tb/*.f tb/*.rst tb/cells/*.sv tests/bench/*.sv)
ECO2_RTL     = $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(regbank_RTL))

# ---------------------------------------------------------------- patched copy
$(ECO2_DIR)/src.stamp: FORCE
	$(call stamp,$(ECO2_PATCH) $(ECO2_COPIED),copy)
$(ECO2_SRC)/applied: $(ECO2_DIR)/src.stamp
	@rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC) $(ECO2_DIR)/logs
	@cp --parents $(ECO2_COPIED) $(ECO2_SRC)/
	patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch < $(ECO2_PATCH) > $(ECO2_DIR)/logs/patch.log 2>&1 \
	  || { cat $(ECO2_DIR)/logs/patch.log; exit 1; }
	@touch $@

# ---------------------------------------------------------------- synthesis
# The patched top, synthesized as release 2.0's was. Sign-off's equivalence
# compares the ECO's layout with this netlist.
$(ECO2_DIR)/synth.stamp: $(ECO2_SRC)/applied FORCE
	$(call stamp,$(ECO2_RTL) $(regbank_SDC) tools/synth.tcl tools/tools.mk,$(SYNTH_VERSION))
$(ECO2_DIR)/1_synth.v: $(ECO2_DIR)/synth.stamp
	$(SYNTHESIZE) $(TOP) $(ECO2_DIR) $(regbank_SDC) $(ECO2_RTL) > $(ECO2_DIR)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(ECO2_DIR)/logs/1_synth.log; exit 1; }

# ---------------------------------------------------------------- layout
# The ECO changes connections alone, so its database is the routed top of
# 2.0 with the spare cells wired up, and its abstracts are the top's.
$(ECO2_DIR)/abstracts/%.lef: $(TOP_DIR)/abstracts/%.lef
	@mkdir -p $(@D) && cp $< $@

eco2_env = LEVEL=$(TOP) BUILD_DIR=$(ECO2_DIR) SDC_FILE=$(regbank_SDC) LAYOUT_HOOKS=$(CURDIR)/tools/layout_hooks.tcl \
  FROZEN_DB=$(TOP_DIR)/final.odb FROZEN_CHAINS=$(TOP_DIR)/scan_chains.txt

$(ECO2_DIR)/eco.stamp: $(TOP_DIR)/final.odb $(foreach part,$(PARTITIONS),$(ECO2_DIR)/abstracts/$(part).lef) FORCE
	$(call stamp,$(TOP_DIR)/final.odb $(TOP_DIR)/scan_chains.txt $(regbank_SDC) $(regbank_SETUP) \
	  $(regbank_VIEWS) flow/eco2/eco.tcl,$(LAYOUT_VERSION))
$(ECO2_DIR)/final.odb: $(ECO2_DIR)/eco.stamp
	@mkdir -p $(ECO2_DIR)/logs
	$(call eco2_env) $(LAYOUT) flow/eco2/eco.tcl > $(ECO2_DIR)/logs/eco.log 2>&1 \
	  || { tail -20 $(ECO2_DIR)/logs/eco.log; exit 1; }
	@grep '^eco:' $(ECO2_DIR)/logs/eco.log | grep -v '^eco: \(global\|routed\) '
$(ECO2_DIR)/final.def $(ECO2_DIR)/scan_chains.txt: $(ECO2_DIR)/final.odb

$(ECO2_DIR)/final.gds: $(ECO2_DIR)/final.def $(PART_GDS) flow/top/gds.py
	python3 flow/top/gds.py --def $< --layer-map $(PLATFORM)/KLayout/asap7.lyt --output $@ \
	  $(foreach lef,$(KIT_LEFS) $(filter %.lef,$(regbank_VIEWS)),--lef $(lef)) \
	  $(foreach gds,$(KIT_GDS) $(PART_GDS),--gds $(gds)) > $(ECO2_DIR)/logs/gds.log 2>&1 \
	  || { tail -5 $(ECO2_DIR)/logs/gds.log; exit 1; }

# ---------------------------------------------------------------- views
ECO2_VIEWS := $(ECO2_DIR)/views

$(ECO2_VIEWS)/$(TOP)_slow.lib: $(ECO2_DIR)/final.odb $(regbank_SDC) flow/top/handoff.tcl
	$(call layout_env,$(TOP)) BUILD_DIR=$(ECO2_DIR) CORNER=slow $(LAYOUT) flow/top/handoff.tcl \
	  > $(ECO2_DIR)/logs/views_slow.log 2>&1 || { tail -20 $(ECO2_DIR)/logs/views_slow.log; exit 1; }
$(ECO2_VIEWS)/$(TOP).v $(ECO2_VIEWS)/$(TOP).spef $(ECO2_VIEWS)/$(TOP).lef: $(ECO2_VIEWS)/$(TOP)_slow.lib
$(ECO2_VIEWS)/$(TOP)_%.lib: $(ECO2_VIEWS)/$(TOP)_slow.lib
	$(call layout_env,$(TOP)) BUILD_DIR=$(ECO2_DIR) CORNER=$* $(LAYOUT) flow/top/handoff.tcl \
	  > $(ECO2_DIR)/logs/views_$*.log 2>&1 || { tail -20 $(ECO2_DIR)/logs/views_$*.log; exit 1; }

# ---------------------------------------------------------------- pictures
runs/$(ECO2)_final.png: $(ECO2_DIR)/final.def $(foreach part,$(PARTITIONS),$(ECO2_DIR)/abstracts/$(part).lef) \
  flow/top/picture.tcl
	LEVEL=$(TOP) BUILD_DIR=$(ECO2_DIR) STAGE=final PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/top/picture.tcl > $(ECO2_DIR)/logs/picture_final.log 2>&1

# The used spares and the rerouted nets in the north strip
runs/$(ECO2)_change.png: $(ECO2_DIR)/final.def $(foreach part,$(PARTITIONS),$(ECO2_DIR)/abstracts/$(part).lef) \
  flow/eco2/picture.tcl
	BUILD_DIR=$(ECO2_DIR) PICTURE=$@ ECO_LOG=$(ECO2_DIR)/logs/eco.log QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/eco2/picture.tcl > $(ECO2_DIR)/logs/picture_change.log 2>&1

runs/$(ECO2)_block.png: $(ECO2_DIR)/final.gds scripts/gds_picture.py
	$(KLAYOUT_PYTHON) scripts/gds_picture.py $< $@ \
	  --macro-lef $(PLATFORM)/lef/fakeregfile_128x64.lef --macro-lef $(PLATFORM)/lef/fakeregfile_64x64.lef

# ============================================================================
# Checks of the ECO's top
# ============================================================================

# Flat timing and clocks with the ECO's top and the partitions of 2.0
ECO2_FLAT_DIR    := $(ECO2_DIR)/flat
ECO2_FLAT_INPUTS := $(ECO2_VIEWS)/$(TOP).v $(ECO2_VIEWS)/$(TOP).spef $(filter-out $(PARTITIONS),$(FLAT_PARTS))
eco2_flat_env = $(call layout_env,$(TOP)) BUILD_DIR=$(ECO2_DIR) SIGNOFF_MODE=$(1) FLAT_REPORTS=$(ECO2_FLAT_DIR) \
  FLAT_INSTANCES="$(FLAT_INSTANCES)" \
  FLAT_LEVELS="$(TOP) $(ECO2_VIEWS)/$(TOP).v $(ECO2_VIEWS)/$(TOP).spef $(FLAT_PARTS)"

.PHONY: eco2 eco2-sources synth-$(ECO2) gds-$(ECO2) views-$(ECO2) picture-$(ECO2)
.PHONY: flat-timing-$(ECO2) clock-flat-$(ECO2) check-floorplan-$(ECO2) utilization-$(ECO2) check-macro-pads-$(ECO2)
.PHONY: eco2-paths eco2-paths-base spares-$(ECO2) channel-jogs-$(ECO2) signoff-$(ECO2)
eco2-sources: $(ECO2_SRC)/applied
synth-$(ECO2): $(ECO2_DIR)/1_synth.v
eco2: $(ECO2_DIR)/final.odb
gds-$(ECO2): $(ECO2_DIR)/final.gds
views-$(ECO2): $(foreach corner,$(CORNERS),$(ECO2_VIEWS)/$(TOP)_$(corner).lib)
picture-$(ECO2): runs/$(ECO2)_final.png runs/$(ECO2)_block.png runs/$(ECO2)_change.png

flat-timing-$(ECO2): $(ECO2_FLAT_INPUTS) scripts/flat_design.tcl scripts/flat_timing.tcl
	@mkdir -p $(ECO2_FLAT_DIR)
	@status=0; for mode in $(FLAT_MODES); do \
	  $(call eco2_flat_env,$$mode) $(LAYOUT) scripts/flat_timing.tcl > $(ECO2_FLAT_DIR)/timing_$$mode.log 2>&1 || status=1; \
	  grep -E '^flat:|^Error' $(ECO2_FLAT_DIR)/timing_$$mode.log; \
	done; exit $$status

clock-flat-$(ECO2): $(ECO2_FLAT_INPUTS) scripts/flat_design.tcl scripts/clock_flat.tcl
	@mkdir -p $(ECO2_FLAT_DIR)
	@status=0; for mode in $(FLAT_MODES); do \
	  $(call eco2_flat_env,$$mode) $(LAYOUT) scripts/clock_flat.tcl > $(ECO2_FLAT_DIR)/clock_$$mode.log 2>&1 || status=1; \
	  grep -E '^clock:|^Error' $(ECO2_FLAT_DIR)/clock_$$mode.log; \
	done; exit $$status

# The paths that the change joins, at SS for setup and FF for hold, in the
# flat design of 2.0 (eco2-paths-base) and of the ECO (eco2-paths)
eco2-paths-base: $(FLAT_INPUTS) scripts/flat_design.tcl scripts/eco_paths.tcl
	@mkdir -p $(ECO2_DIR)/paths_base
	@for mode in $(FLAT_MODES); do \
	  $(call flat_env,$$mode) FLAT_REPORTS=$(ECO2_DIR)/paths_base $(LAYOUT) scripts/eco_paths.tcl \
	    > $(ECO2_DIR)/paths_base/paths_$$mode.log 2>&1 || exit 1; \
	  grep '^paths:' $(ECO2_DIR)/paths_base/paths_$$mode.log; \
	done

eco2-paths: $(ECO2_FLAT_INPUTS) scripts/flat_design.tcl scripts/eco_paths.tcl
	@mkdir -p $(ECO2_DIR)/paths
	@for mode in $(FLAT_MODES); do \
	  $(call eco2_flat_env,$$mode) FLAT_REPORTS=$(ECO2_DIR)/paths $(LAYOUT) scripts/eco_paths.tcl \
	    > $(ECO2_DIR)/paths/paths_$$mode.log 2>&1 || exit 1; \
	  grep '^paths:' $(ECO2_DIR)/paths/paths_$$mode.log; \
	done

check-floorplan-$(ECO2): $(ECO2_DIR)/final.def $(regbank_VIEWS)
	python3 scripts/check_floorplan.py $(TOP) $< $(foreach part,$(PARTITIONS),--lef $(TOP_DIR)/abstracts/$(part).lef)

utilization-$(ECO2): $(ECO2_DIR)/final.def $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/final.def)
	python3 scripts/utilization.py --build $(BUILD) --stage final --top-folder $(ECO2)

check-macro-pads-$(ECO2): check-macro-pads-cases
	$(MACRO_PADS) $(SIGNOFF_DIR)/$(ECO2)/drc/violations.txt $(ECO2_DIR)/final.def

# The spare check and the channel check on the partitions and the ECO's top
spares-$(ECO2):
	$(SPARES) $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/final.def) $(ECO2_DIR)/final.def

channel-jogs-$(ECO2):
	$(CHANNEL_JOGS) $(ECO2_DIR)/final.def

signoff-$(ECO2): gds-$(ECO2) eco2-sources synth-$(ECO2)
	signoff run signoff/$(ECO2).toml -j $(THREADS) --out $(SIGNOFF_DIR)/$(ECO2)
