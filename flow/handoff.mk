# ============================================================================
# handoff.mk : views of every level for chip integration
# ============================================================================

HANDOFF        := $(BUILD)/handoff
HANDOFF_LEVELS := $(PARTITIONS) $(TOP)
HANDOFF_MODES  := func shift
# One constraints file for each grade and mode: LEVEL_MODE.sdc at
# 1.0667 GHz and LEVEL_1200_MODE.sdc at 1.2 GHz.
HANDOFF_SDCS   := $(HANDOFF_MODES) $(addprefix 1200_,$(HANDOFF_MODES))
sdc_mode        = $(lastword $(subst _, ,$(1)))
sdc_period      = $(if $(filter 1200_%,$(1)),833.3,937.5)
CHECK_CORNERS  := slow fast

# ---------------------------------------------------------------- sources
# Abstract, netlist, Liberty and parasitics come from the views' own rules:
# the routed views of a partition, one session a corner, and the top's views
# (top.mk). The top's sessions read the routed partition views of their
# corner, and its one extraction serves every corner.
HANDOFF_TOP_DIR   := $(TOP_DIR)
HANDOFF_TOP_VIEWS := $(TOP_VIEWS)
level_dir   = $(if $(filter $(TOP),$(1)),$(HANDOFF_TOP_DIR),$(BUILD)/$(1))
views_of    = $(if $(filter $(TOP),$(1)),$(HANDOFF_TOP_VIEWS),$(BUILD)/$(1)/views/routed)
spef_of     = $(if $(filter $(TOP),$(1)),$(HANDOFF_TOP_VIEWS)/$(TOP).spef,$(BUILD)/$(1)/views/routed/$(1)_$(2).spef)
routed_libs = $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/views/routed/$(part)_$(1).lib)

$(foreach part,$(PARTITIONS),$(foreach corner,$(CORNERS), \
  $(eval $(BUILD)/$(part)/views/routed/$(part)_$(corner).spef: $(BUILD)/$(part)/views/routed/$(part)_$(corner).lib)))
$(foreach corner,$(CORNERS),$(eval $(TOP_VIEWS)/$(TOP)_$(corner).lib: $(call routed_libs,$(corner))))

# ============================================================================
# Views of a level
# ============================================================================

define handoff_rules
$(HANDOFF)/$(1)/$(1).gds: $(call level_dir,$(1))/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).v \
$(foreach corner,$(CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib): $(HANDOFF)/$(1)/%: $(call views_of,$(1))/%
	@mkdir -p $$(@D)
	cp $$< $$@

$(foreach corner,$(CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef): $(HANDOFF)/$(1)/$(1)_%.spef: $(call spef_of,$(1),%)
	@mkdir -p $$(@D)
	cp $$< $$@

# ---------------------------------------------------------------- constraints
# One session a grade and mode, at the slow and fast corners, which are those
# of the flow's own sessions.
$(foreach sdc,$(HANDOFF_SDCS),$(HANDOFF)/$(1)/$(1)_$(sdc).sdc): \
$(HANDOFF)/$(1)/$(1)_%.sdc: $(call level_dir,$(1))/final.odb $(foreach corner,$(CHECK_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef) \
  $$($(1)_SDC) flow/handoff.tcl \
  $(if $(filter $(TOP),$(1)),$(foreach corner,$(CHECK_CORNERS),$(call routed_libs,$(corner))) $(regbank_SETUP),$$($(1)_CORNERS))
	$$(call layout_env,$(1)) BUILD_DIR=$(call level_dir,$(1)) MODE=$$(call sdc_mode,$$*) SDC_NAME=$$* \
	  CORE_CLK_PERIOD=$$(call sdc_period,$$*) HANDOFF_DIR=$$(@D) \
	  $(LAYOUT) flow/handoff.tcl > $(call level_dir,$(1))/logs/handoff_$$*.log 2>&1 \
	  || { tail -20 $(call level_dir,$(1))/logs/handoff_$$*.log; exit 1; }

# ---------------------------------------------------------------- stand-alone check
# Each grade's and mode's constraints in a plain timer at the slow and fast
# corners. The log is kept under its own name only when the check passes.
$(foreach sdc,$(HANDOFF_SDCS),$(foreach corner,$(CHECK_CORNERS),$(call level_dir,$(1))/logs/handoff_sdc_$(sdc)_$(corner).log)): \
$(call level_dir,$(1))/logs/handoff_sdc_%.log: scripts/handoff_sdc.tcl scripts/spare_cells.tcl \
  $(HANDOFF)/$(1)/$(1).v $(foreach corner,$(CHECK_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef) \
  $(foreach sdc,$(HANDOFF_SDCS),$(HANDOFF)/$(1)/$(1)_$(sdc).sdc) \
  $(if $(filter $(TOP),$(1)),$(foreach part,$(PARTITIONS),$(foreach corner,$(CHECK_CORNERS),$(HANDOFF)/$(part)/$(part)_$(corner).lib)))
	@rm -f $$@
	LEVEL=$(1) SDC_NAME=$$(patsubst %_$$(lastword $$(subst _, ,$$*)),%,$$*) \
	  MODE=$$(call sdc_mode,$$(patsubst %_$$(lastword $$(subst _, ,$$*)),%,$$*)) \
	  CORNER=$$(lastword $$(subst _, ,$$*)) HANDOFF_DIR=$(HANDOFF)/$(1) \
	  $(if $(filter $(TOP),$(1)),PARTITION_LIBS="$$(filter %_$$(lastword $$(subst _, ,$$*)).lib,$$^)") \
	  sta -no_init -no_splash -threads $(THREADS) -exit scripts/handoff_sdc.tcl > $$@.new 2>&1 \
	  || { tail -20 $$@.new; exit 1; }
	@mv $$@.new $$@

HANDOFF_VIEWS += $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).v \
  $(foreach corner,$(CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib $(HANDOFF)/$(1)/$(1)_$(corner).spef) \
  $(foreach sdc,$(HANDOFF_SDCS),$(HANDOFF)/$(1)/$(1)_$(sdc).sdc)
HANDOFF_CHECKS += $(foreach sdc,$(HANDOFF_SDCS),$(foreach corner,$(CHECK_CORNERS),$(call level_dir,$(1))/logs/handoff_sdc_$(sdc)_$(corner).log))
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_rules,$(level))))

# ---------------------------------------------------------------- bad inputs
# Each case stands in for the slice's shift constraints and must fail the
# check with the message given: budgets on a register behind a clock gate,
# gated registers left unclocked, and a file that sources another.
HANDOFF_CASES    := $(BUILD)/cases/handoff
HANDOFF_CASE_ENV := LEVEL=regbank_slice MODE=shift SDC_NAME=shift CORNER=slow HANDOFF_DIR=$(HANDOFF)/regbank_slice

handoff_sdc_case = \
  if CHECK_SDC=$(1) $(HANDOFF_CASE_ENV) sta -no_init -no_splash -threads $(THREADS) -exit scripts/handoff_sdc.tcl \
      > $(HANDOFF_CASES)/$(notdir $(1)).log 2>&1; then \
    echo "handoff_sdc passed $(1)"; exit 1; fi; \
  grep -m 1 '^Error.*$(2)' $(HANDOFF_CASES)/$(notdir $(1)).log \
    || { echo "$(1) does not fail on: $(2)"; tail -3 $(HANDOFF_CASES)/$(notdir $(1)).log; exit 1; }

# ============================================================================
# Targets
# ============================================================================

.PHONY: handoff handoff-views handoff-sdc handoff-sdc-cases
handoff-views: $(HANDOFF_VIEWS)
handoff-sdc: $(HANDOFF_CHECKS)
	@grep -h '^sdc:' $^
handoff-sdc-cases: scripts/handoff_sdc.tcl $(HANDOFF)/regbank_slice/regbank_slice.v $(HANDOFF)/regbank_slice/regbank_slice_slow.spef
	@mkdir -p $(HANDOFF_CASES)
	@$(call handoff_sdc_case,tests/cases/handoff_sdc_gated_reference.sdc,gets no rising clock edge)
	@$(call handoff_sdc_case,tests/cases/handoff_sdc_gated_registers.sdc,without a rising clock edge)
	@$(call handoff_sdc_case,tests/cases/handoff_sdc_source.sdc,stopped the timer:.* sources)
handoff: handoff-views handoff-sdc handoff-sdc-cases
