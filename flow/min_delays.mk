# ============================================================================
# min_delays.mk : partition minimum input delays against flat hold
# ============================================================================

# The flat design at FF alone, each partition with its fast-corner SPEF. The
# top has one SPEF, extracted in its slow session, and serves FF as well,
# because ASAP7 has one set of extraction rules.
MIN_DELAYS_DIR    = $(TOP_DIR)/min_delays
MIN_DELAYS_PARTS  = $(foreach part,$(PARTITIONS),$(part) $(BUILD)/$(part)/views/routed/$(part).v \
                      $(BUILD)/$(part)/views/routed/$(part)_fast.spef)
MIN_DELAYS_SDC    = $(foreach part,$(PARTITIONS),$(foreach sdc,$($(part)_SDC),$(part) $(sdc)))
MIN_DELAYS_INPUTS = $(TOP_VIEWS)/$(TOP).v $(TOP_VIEWS)/$(TOP).spef $(filter-out $(PARTITIONS),$(MIN_DELAYS_PARTS)) \
                    $(filter-out $(PARTITIONS),$(MIN_DELAYS_SDC)) scripts/flat_design.tcl scripts/min_delays.tcl
min_delays_env    = $(call flat_env,$(1)) CORNER=fast MIN_DELAYS_DIR=$(2) MIN_DELAYS_SDC="$(MIN_DELAYS_SDC)" \
  FLAT_LEVELS="$(TOP) $(TOP_VIEWS)/$(TOP).v $(TOP_VIEWS)/$(TOP).spef $(MIN_DELAYS_PARTS)"

# The session of a partition's fast view writes its fast SPEF.
$(foreach part,$(PARTITIONS),$(eval $(BUILD)/$(part)/views/routed/$(part)_fast.spef: \
  $(BUILD)/$(part)/views/routed/$(part)_fast.lib))

# ---------------------------------------------------------------- check
# One session a mode. The last one judges every bus over all modes.
.PHONY: min-delays min-delays-cases
min-delays: $(MIN_DELAYS_INPUTS)
	@mkdir -p $(MIN_DELAYS_DIR) && rm -f $(MIN_DELAYS_DIR)/margins_*.tcl
	@for mode in $(FLAT_MODES); do \
	  $(call min_delays_env,$$mode,$(MIN_DELAYS_DIR)) MIN_DELAYS_MODES="$(FLAT_MODES)" \
	    $(LAYOUT) scripts/min_delays.tcl > $(MIN_DELAYS_DIR)/min_delays_$$mode.log 2>&1; status=$$?; \
	  grep -E '^min_delays:|^Error' $(MIN_DELAYS_DIR)/min_delays_$$mode.log; \
	  test $$status -eq 0 || exit 1; \
	done

# ---------------------------------------------------------------- bad inputs
# The case raises the decoder's chain_in minimum past what the layout
# allows, so the check must fail on that bus.
min-delays-cases: $(MIN_DELAYS_INPUTS) tests/cases/min_delays_chain_late.sdc
	@mkdir -p $(MIN_DELAYS_DIR)/cases && rm -f $(MIN_DELAYS_DIR)/cases/margins_*.tcl
	@if $(call min_delays_env,func,$(MIN_DELAYS_DIR)/cases) MIN_DELAYS_MODES=func \
	    MIN_DELAYS_EXTRA_SDC="regbank_decoder tests/cases/min_delays_chain_late.sdc" \
	    $(LAYOUT) scripts/min_delays.tcl > $(MIN_DELAYS_DIR)/cases/chain_late.log 2>&1; then \
	  echo "min_delays passed tests/cases/min_delays_chain_late.sdc"; exit 1; fi
	@grep -E '^min_delays: chain_in .* FAIL$$' $(MIN_DELAYS_DIR)/cases/chain_late.log \
	  || { echo "tests/cases/min_delays_chain_late.sdc does not fail chain_in"; exit 1; }
