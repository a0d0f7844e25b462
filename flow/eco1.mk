# ============================================================================
# eco1.mk : conflict count as a functional ECO of the routed top
# ============================================================================

# The patch in eco/ applies to a copy of the RTL and testbench under the
# ECO's folder, so that the checkout and the released database stay as they
# are. The ECO edits the routed top of release 1.2 as make builds it.
ECO1        := regbank_eco1
ECO1_DIR    := $(BUILD)/$(ECO1)
ECO1_SRC    := $(ECO1_DIR)/src
ECO1_PATCH  := eco/$(ECO1).patch
ECO1_COPIED := $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv tb/*.f tb/*.rst tb/cells/*.sv tests/bench/*.sv)
ECO1_RTL     = $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(regbank_RTL))

# ---------------------------------------------------------------- patched copy
$(ECO1_DIR)/src.stamp: FORCE
	$(call stamp,$(ECO1_PATCH) $(ECO1_COPIED),copy)
$(ECO1_SRC)/applied: $(ECO1_DIR)/src.stamp
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	@cp --parents $(ECO1_COPIED) $(ECO1_SRC)/
	patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < $(ECO1_PATCH) > $(ECO1_DIR)/logs/patch.log 2>&1 \
	  || { cat $(ECO1_DIR)/logs/patch.log; exit 1; }
	@touch $@

# ---------------------------------------------------------------- synthesis
# The patched top, synthesized as release 1.2's was. Equivalence compares
# the ECO's layout with this netlist.
$(ECO1_DIR)/synth.stamp: $(ECO1_SRC)/applied FORCE
	$(call stamp,$(ECO1_RTL) $(regbank_SDC) tools/synth.tcl tools/tools.mk,$(SYNTH_VERSION))
$(ECO1_DIR)/1_synth.v: $(ECO1_DIR)/synth.stamp
	$(SYNTHESIZE) $(TOP) $(ECO1_DIR) $(regbank_SDC) $(ECO1_RTL) > $(ECO1_DIR)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(ECO1_DIR)/logs/1_synth.log; exit 1; }

# ---------------------------------------------------------------- new registers
# The count registers under the names that synthesis gives them, and a check
# that the patched top adds no other register.
$(ECO1_DIR)/eco_registers.tcl: $(ECO1_DIR)/1_synth.v $(TOP_DIR)/1_synth.v flow/eco1/registers.py
	python3 flow/eco1/registers.py --netlist $< --frozen $(TOP_DIR)/1_synth.v \
	  --register 'u_core_registers\.conflict_count\[\d+\].*' --output $@

# ---------------------------------------------------------------- layout
$(ECO1_DIR)/abstracts/%.lef: $(TOP_DIR)/abstracts/%.lef
	@mkdir -p $(@D) && cp $< $@

eco1_env = LEVEL=$(TOP) BUILD_DIR=$(ECO1_DIR) SDC_FILE=$(regbank_SDC) LAYOUT_HOOKS=$(CURDIR)/tools/layout_hooks.tcl \
  FROZEN_DB=$(TOP_DIR)/final.odb FROZEN_CHAINS=$(TOP_DIR)/scan_chains.txt ECO_REGISTERS=$(ECO1_DIR)/eco_registers.tcl

$(ECO1_DIR)/eco.stamp: $(TOP_DIR)/final.odb $(ECO1_DIR)/eco_registers.tcl FORCE
	$(call stamp,$(TOP_DIR)/final.odb $(TOP_DIR)/scan_chains.txt $(ECO1_DIR)/eco_registers.tcl $(regbank_SDC) \
	  $(regbank_SETUP) flow/eco1/eco.tcl,$(LAYOUT_VERSION))
$(ECO1_DIR)/final.odb: $(ECO1_DIR)/eco.stamp
	$(call eco1_env) $(LAYOUT) flow/eco1/eco.tcl > $(ECO1_DIR)/logs/eco.log 2>&1 \
	  || { tail -20 $(ECO1_DIR)/logs/eco.log; exit 1; }
	@grep '^eco:' $(ECO1_DIR)/logs/eco.log
$(ECO1_DIR)/final.def $(ECO1_DIR)/scan_chains.txt: $(ECO1_DIR)/final.odb

$(ECO1_DIR)/final.gds: $(ECO1_DIR)/final.def $(PART_GDS) flow/top/gds.py
	python3 flow/top/gds.py --def $< --layer-map $(PLATFORM)/KLayout/asap7.lyt --output $@ \
	  $(foreach lef,$(KIT_LEFS) $(filter %.lef,$(regbank_VIEWS)),--lef $(lef)) \
	  $(foreach gds,$(KIT_GDS) $(PART_GDS),--gds $(gds)) > $(ECO1_DIR)/logs/gds.log 2>&1 \
	  || { tail -5 $(ECO1_DIR)/logs/gds.log; exit 1; }

# ---------------------------------------------------------------- views
ECO1_VIEWS := $(ECO1_DIR)/views

$(ECO1_VIEWS)/$(TOP)_slow.lib: $(ECO1_DIR)/final.odb $(regbank_SDC) flow/top/handoff.tcl
	$(call layout_env,$(TOP)) BUILD_DIR=$(ECO1_DIR) CORNER=slow $(LAYOUT) flow/top/handoff.tcl \
	  > $(ECO1_DIR)/logs/views_slow.log 2>&1 || { tail -20 $(ECO1_DIR)/logs/views_slow.log; exit 1; }
$(ECO1_VIEWS)/$(TOP).v $(ECO1_VIEWS)/$(TOP).spef $(ECO1_VIEWS)/$(TOP).lef: $(ECO1_VIEWS)/$(TOP)_slow.lib
$(ECO1_VIEWS)/$(TOP)_%.lib: $(ECO1_VIEWS)/$(TOP)_slow.lib
	$(call layout_env,$(TOP)) BUILD_DIR=$(ECO1_DIR) CORNER=$* $(LAYOUT) flow/top/handoff.tcl \
	  > $(ECO1_DIR)/logs/views_$*.log 2>&1 || { tail -20 $(ECO1_DIR)/logs/views_$*.log; exit 1; }

# ---------------------------------------------------------------- pictures
runs/$(ECO1)_final.png: $(ECO1_DIR)/final.def $(foreach part,$(PARTITIONS),$(ECO1_DIR)/abstracts/$(part).lef) \
  flow/top/picture.tcl
	LEVEL=$(TOP) BUILD_DIR=$(ECO1_DIR) STAGE=final PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/top/picture.tcl > $(ECO1_DIR)/logs/picture_final.log 2>&1

# The new cells in the north strip, highlighted, with the wires left out
runs/$(ECO1)_cells.png: $(ECO1_DIR)/final.def $(foreach part,$(PARTITIONS),$(ECO1_DIR)/abstracts/$(part).lef) \
  flow/eco1/picture.tcl
	BUILD_DIR=$(ECO1_DIR) PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/eco1/picture.tcl > $(ECO1_DIR)/logs/picture_cells.log 2>&1

runs/$(ECO1)_block.png: $(ECO1_DIR)/final.gds scripts/gds_picture.py
	$(KLAYOUT_PYTHON) scripts/gds_picture.py $< $@ \
	  --macro-lef $(PLATFORM)/lef/fakeregfile_128x64.lef --macro-lef $(PLATFORM)/lef/fakeregfile_64x64.lef

# ============================================================================
# Checks of the ECO's top
# ============================================================================

# Flat timing and clocks with the ECO's top and the partitions of 1.2
ECO1_FLAT_DIR    := $(ECO1_DIR)/flat
ECO1_FLAT_INPUTS := $(ECO1_VIEWS)/$(TOP).v $(ECO1_VIEWS)/$(TOP).spef $(filter-out $(PARTITIONS),$(FLAT_PARTS))
eco1_flat_env = $(call layout_env,$(TOP)) BUILD_DIR=$(ECO1_DIR) SIGNOFF_MODE=$(1) FLAT_REPORTS=$(ECO1_FLAT_DIR) \
  FLAT_INSTANCES="$(FLAT_INSTANCES)" \
  FLAT_LEVELS="$(TOP) $(ECO1_VIEWS)/$(TOP).v $(ECO1_VIEWS)/$(TOP).spef $(FLAT_PARTS)"

.PHONY: eco1 eco1-sources synth-$(ECO1) gds-$(ECO1) views-$(ECO1) picture-$(ECO1)
.PHONY: flat-timing-$(ECO1) clock-flat-$(ECO1) check-floorplan-$(ECO1) utilization-$(ECO1) check-macro-pads-$(ECO1)
eco1-sources: $(ECO1_SRC)/applied
synth-$(ECO1): $(ECO1_DIR)/1_synth.v
eco1: $(ECO1_DIR)/final.odb
gds-$(ECO1): $(ECO1_DIR)/final.gds
views-$(ECO1): $(foreach corner,$(CORNERS),$(ECO1_VIEWS)/$(TOP)_$(corner).lib)
picture-$(ECO1): runs/$(ECO1)_final.png runs/$(ECO1)_block.png runs/$(ECO1)_cells.png

flat-timing-$(ECO1): $(ECO1_FLAT_INPUTS) scripts/flat_design.tcl scripts/flat_timing.tcl
	@mkdir -p $(ECO1_FLAT_DIR)
	@status=0; for mode in $(FLAT_MODES); do \
	  $(call eco1_flat_env,$$mode) $(LAYOUT) scripts/flat_timing.tcl > $(ECO1_FLAT_DIR)/timing_$$mode.log 2>&1 || status=1; \
	  grep -E '^flat:|^Error' $(ECO1_FLAT_DIR)/timing_$$mode.log; \
	done; exit $$status

clock-flat-$(ECO1): $(ECO1_FLAT_INPUTS) scripts/flat_design.tcl scripts/clock_flat.tcl
	@mkdir -p $(ECO1_FLAT_DIR)
	@status=0; for mode in $(FLAT_MODES); do \
	  $(call eco1_flat_env,$$mode) $(LAYOUT) scripts/clock_flat.tcl > $(ECO1_FLAT_DIR)/clock_$$mode.log 2>&1 || status=1; \
	  grep -E '^clock:|^Error' $(ECO1_FLAT_DIR)/clock_$$mode.log; \
	done; exit $$status

check-floorplan-$(ECO1): $(ECO1_DIR)/final.def $(regbank_VIEWS)
	python3 scripts/check_floorplan.py $(TOP) $< $(foreach part,$(PARTITIONS),--lef $(TOP_DIR)/abstracts/$(part).lef)

utilization-$(ECO1): $(ECO1_DIR)/final.def $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/final.def)
	python3 scripts/utilization.py --build $(BUILD) --stage final --top-folder $(ECO1)

check-macro-pads-$(ECO1): check-macro-pads-cases
	$(MACRO_PADS) $(SIGNOFF_DIR)/$(ECO1)/drc/violations.txt $(ECO1_DIR)/final.def

signoff-$(ECO1): gds-$(ECO1) eco1-sources
	signoff run signoff/$(ECO1).toml -j $(THREADS) --out $(SIGNOFF_DIR)/$(ECO1)
