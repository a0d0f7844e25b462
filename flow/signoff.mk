# ============================================================================
# signoff.mk : whole sign-off of every level and own checks
# ============================================================================

SIGNOFF_DIR   := $(BUILD)/signoff
# make signoff SIGNOFF_RECORD=--record renews runs/signoff.csv from a build
# whose figures moved on purpose.
SIGNOFF_RECORD ?=
# Release 3.0: one build of every level, signed off at both grades. The
# 1.2 GHz configurations carry the suffix _1200.
GRADES        := 1200
SIGNOFF_STEPS := signoff-regbank_slice signoff-regbank_decoder signoff-regbank check-macro-pads \
                 signoff-regbank_slice_1200 signoff-regbank_decoder_1200 signoff-regbank_1200 check-macro-pads-1200 \
                 spares spares-cases channel-jogs channel-jogs-cases scan-shift slvt-share \
                 sim sim-gate-cases count-mutants count-mutants-cases control-mutants control-mutants-cases \
                 sim-enable-mutant xcheck scan-out flat-timing clock-flat flat-cases min-delays min-delays-cases check-floorplan utilization

# ---------------------------------------------------------------- top level
# The partitions run first, because the top's levels check reads their
# verdicts on the same GDS and RTL.
.PHONY: signoff signoff-regbank
signoff-regbank: gds-regbank
	signoff run signoff/regbank.toml -j $(THREADS) $(SIGNOFF_RECORD) --out $(SIGNOFF_DIR)/regbank

# ---------------------------------------------------------------- 1.2 GHz grade
# The same GDS and netlists, judged against the 1.2 GHz limits.
.PHONY: $(foreach grade,$(GRADES),signoff-regbank_slice_$(grade) signoff-regbank_decoder_$(grade) signoff-regbank_$(grade))
$(foreach grade,$(GRADES),signoff-regbank_slice_$(grade)): signoff-regbank_slice_%: gds-regbank_slice
	signoff run signoff/regbank_slice_$*.toml -j $(THREADS) $(SIGNOFF_RECORD) --out $(SIGNOFF_DIR)/regbank_slice_$*
$(foreach grade,$(GRADES),signoff-regbank_decoder_$(grade)): signoff-regbank_decoder_%: gds-regbank_decoder
	signoff run signoff/regbank_decoder_$*.toml -j $(THREADS) $(SIGNOFF_RECORD) --out $(SIGNOFF_DIR)/regbank_decoder_$*
$(foreach grade,$(GRADES),signoff-regbank_$(grade)): signoff-regbank_%: gds-regbank
	signoff run signoff/regbank_$*.toml -j $(THREADS) $(SIGNOFF_RECORD) --out $(SIGNOFF_DIR)/regbank_$*

# ---------------------------------------------------------------- macro pads
# The kit's register files have no layout, so at the top the deck sees the
# M4 pads of the partitions' vias onto their supply bars without the bars.
# Every M4.W.3 marker of the top's run must lie on a register file's M4 pin.
MACRO_PADS = python3 scripts/check_macro_pads.py \
  --partition regbank_slice=$(BUILD)/regbank_slice/final.def \
  --partition regbank_decoder=$(BUILD)/regbank_decoder/final.def \
  --macro-lef $(PLATFORM)/lef/fakeregfile_128x64.lef --macro-lef $(PLATFORM)/lef/fakeregfile_64x64.lef

.PHONY: check-macro-pads check-macro-pads-cases $(foreach grade,$(GRADES),check-macro-pads-$(grade))
check-macro-pads: check-macro-pads-cases
	$(MACRO_PADS) $(SIGNOFF_DIR)/regbank/drc/violations.txt $(BUILD)/regbank/final.def
$(foreach grade,$(GRADES),check-macro-pads-$(grade)): check-macro-pads-%: check-macro-pads-cases
	$(MACRO_PADS) $(SIGNOFF_DIR)/regbank_$*/drc/violations.txt $(BUILD)/regbank/final.def

check-macro-pads-cases:
	@if $(MACRO_PADS) tests/cases/macro_pads_stray.txt $(BUILD)/regbank/final.def; then \
	  echo "check_macro_pads passed tests/cases/macro_pads_stray.txt"; exit 1; fi

# ---------------------------------------------------------------- every step
# Each step runs even when an earlier one fails, one at a time, so that a
# single run lists every miss. A sign-off that ends OPEN counts as a miss
# here, though the command exits 0 for it. The summary is in
# build/signoff/steps.tsv.
signoff:
	@mkdir -p $(SIGNOFF_DIR)
	@rm -f $(SIGNOFF_DIR)/steps.tsv
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(SIGNOFF_DIR)/$$step.log 2>&1; then \
	    result=pass; \
	  else \
	    result=fail; \
	  fi; \
	  verdict=$$(grep -o 'SIGNOFF [A-Z]*' $(SIGNOFF_DIR)/$$step.log | tail -n 1); \
	  case "$$verdict" in \
	    "SIGNOFF OPEN") result=open ;; \
	    "SIGNOFF PARTIAL") result=partial ;; \
	  esac; \
	  test $$result = pass || failed=$$((failed + 1)); \
	  printf '%s\t%s\t%d s\n' $$step $$result $$(( $$(date +%s) - start )) | tee -a $(SIGNOFF_DIR)/steps.tsv; \
	done; \
	test $$failed -eq 0

# ---------------------------------------------------------------- clock gates
# A report, not a check: each clock gate of a partition with its sinks'
# spread, arrivals and slew, and the paths to the earliest and latest sinks,
# at the tree stage and on the routed partition.
.PHONY: clock-gates
clock-gates:
	@for level in $(LEVELS); do \
	  for stage in 8_cts final; do \
	    report=$$(CLOCK_STAGE=$$stage LEVEL=$$level BUILD_DIR=$(BUILD)/$$level SDC_FILE=constraints/$$level.sdc \
	      $(LAYOUT) scripts/clock_gates.tcl 2>&1); status=$$?; \
	    echo "$$report" | grep "^$$level\|^    \|^Error" > $(BUILD)/$$level/clock_gates_$$stage.rpt; \
	    echo "$$report" | grep "^$$level $$stage \(sinks\|registers\|clock gates\)\|^Error"; \
	    test $$status -eq 0 && ! echo "$$report" | grep -q "^Error" || exit 1; \
	  done; \
	done

# ---------------------------------------------------------------- macro paths
# A report, not a check: the worst slack at the macro clock gates' enables
# and on the paths out of and into the register files of each partition.
.PHONY: macro-paths
macro-paths:
	@for level in $(LEVELS); do \
	  report=$$(LEVEL=$$level BUILD_DIR=$(BUILD)/$$level SDC_FILE=constraints/$$level.sdc \
	    $(LAYOUT) scripts/macro_paths.tcl 2>&1); status=$$?; \
	  echo "$$report" | grep "^$$level\|^Error"; \
	  test $$status -eq 0 && ! echo "$$report" | grep -q "^Error" || exit 1; \
	done
