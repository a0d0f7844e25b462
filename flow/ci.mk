# ============================================================================
# ci.mk : landing checks and placement checks
# ============================================================================

CI_DIR    := $(BUILD)/ci
CI_LEVELS := regbank regbank_decoder regbank_slice
CI_GRADES := regbank_1200 regbank_decoder_1200 regbank_slice_1200
CI_STEPS  := $(addprefix ci-bench-,$(CI_LEVELS) $(CI_GRADES)) \
             ci-place \
             ci-equiv \
             $(addprefix ci-early-,$(CI_LEVELS)) \
             ci-early-regbank_slice_1200 \
             ci-floorplan \
             ci-scan-out

include tools/equiv.mk

# ============================================================================
# Placement checks
# ============================================================================

# ---------------------------------------------------------------- placed partition
# The check also writes the netlist for equivalence.
PLACE_CHECKS := $(addprefix check-place-,$(LEVELS))

.PHONY: $(PLACE_CHECKS)
$(PLACE_CHECKS): check-place-%: $(BUILD)/%/5_place.odb
	@$(call layout_env,$*) $(LAYOUT) flow/check_place.tcl > $(BUILD)/$*/logs/check_place.log 2>&1; \
	  status=$$?; \
	  grep -E '^(PASS|FAIL|NOTE) |^check_place:' $(BUILD)/$*/logs/check_place.log; \
	  test $$status -eq 0 || { tail -3 $(BUILD)/$*/logs/check_place.log; exit 1; }

# A failed check still writes the netlist, and equivalence takes it.
$(foreach level,$(LEVELS),$(BUILD)/$(level)/5_place.equiv.v): $(BUILD)/%/5_place.equiv.v: \
  $(BUILD)/%/5_place.odb flow/check_place.tcl scripts/spare_cells.tcl
	-@$(call layout_env,$*) $(LAYOUT) flow/check_place.tcl > $(BUILD)/$*/logs/check_place.log 2>&1
	@test $@ -nt $< || { echo "$@ was not written, see $(BUILD)/$*/logs/check_place.log"; exit 1; }

# ---------------------------------------------------------------- bad inputs
# Every case must fail the check. An SDC case stands in for the slice's
# constraints, and a Tcl case edits a copy of the placed database.
PLACE_CASES := $(wildcard tests/cases/check_place_*)

.PHONY: check-place-cases
check-place-cases: $(BUILD)/regbank_slice/5_place.odb
	@for input in $(PLACE_CASES); do \
	  folder=$(BUILD)/cases/$$(basename $${input%.*}); \
	  sdc=$(regbank_slice_SDC); \
	  mkdir -p $$folder; \
	  case $$input in \
	    *.sdc) cp $< $$folder/5_place.odb; sdc=$$input ;; \
	    *.tcl) PLACED_DB=$< BUILD_DIR=$$folder $(LAYOUT) $$input > $$folder/edit.log 2>&1 \
	             || { echo "$$input: the edit fails"; exit 1; } ;; \
	  esac; \
	  if LEVEL=regbank_slice BUILD_DIR=$$folder SDC_FILE=$$sdc $(LAYOUT) flow/check_place.tcl > $$folder/check.log 2>&1; then \
	    echo "$$input: the check passes, but must fail"; exit 1; \
	  fi; \
	  echo "$$input:"; \
	  grep -E '^FAIL ' $$folder/check.log || { tail -3 $$folder/check.log; exit 1; }; \
	done

# ============================================================================
# Landing checks
# ============================================================================

.PHONY: ci $(CI_STEPS)

# ---------------------------------------------------------------- testbench
# Coverage and mutants count every module's instances once, so the top's
# run alone covers the partitions too.
CI_CHECKS_regbank         := lock,design,bench,coverage,mutants
CI_CHECKS_regbank_decoder := lock,design,bench
CI_CHECKS_regbank_slice   := lock,design,bench

# The 1.2 GHz configurations run the same bench at 0.8333 ns.
CI_CHECKS_regbank_1200         := lock,design,bench
CI_CHECKS_regbank_decoder_1200 := lock,design,bench
CI_CHECKS_regbank_slice_1200   := lock,design,bench

$(addprefix ci-bench-,$(CI_LEVELS) $(CI_GRADES)): ci-bench-%:
	signoff run signoff/$*.toml --only $(CI_CHECKS_$*) -j $(THREADS) --out $(CI_DIR)/signoff-$*

# ---------------------------------------------------------------- slice through placement
ci-place: check-place-regbank_slice

ci-equiv: equiv-regbank_slice

# ---------------------------------------------------------------- early sign-off
# The slice is judged on its placed DEF at both grades, the decoder and the
# top on their synthesized netlists.
ci-early-regbank_slice: $(BUILD)/regbank_slice/5_place.def
ci-early-regbank_slice_1200: $(BUILD)/regbank_slice/5_place.def
ci-early-regbank_decoder: $(BUILD)/regbank_decoder/1_synth.v
ci-early-regbank: $(BUILD)/regbank/1_synth.v

$(addprefix ci-early-,$(CI_LEVELS) regbank_slice_1200): ci-early-%:
	signoff run signoff/$*.toml --early $< -j $(THREADS) --out $(CI_DIR)/early-$*

# ---------------------------------------------------------------- floorplan and scan rules
ci-floorplan: $(BUILD)/regbank_slice/5_place.def
	python3 scripts/check_floorplan.py regbank_slice $<

# ---------------------------------------------------------------- scan outputs in the RTL
# The testbench does not read scan_out, which is 0 in the RTL.
ci-scan-out: scan-out

# ---------------------------------------------------------------- all steps
# Every step runs in order whatever the one before gave, each with its own
# log, and the count of failed steps decides.
ci:
	@mkdir -p $(CI_DIR)/logs
	@: > $(CI_DIR)/steps.tsv
	@for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(CI_DIR)/logs/$$step.log 2>&1 < /dev/null; then \
	    result=pass; \
	  else \
	    result=fail; \
	  fi; \
	  seconds=$$(( $$(date +%s) - start )); \
	  printf '%s\t%s\t%s\n' $$step $$result $$seconds >> $(CI_DIR)/steps.tsv; \
	  printf '%-26s %-5s %5d s\n' $$step $$result $$seconds; \
	  if [ $$result = pass ]; then \
	    grep -E '^(SIGNOFF |check_place: |equiv: |floorplan: |scan-out |tests/cases/scan_out)' $(CI_DIR)/logs/$$step.log | sed 's/^/    /'; \
	  else \
	    tail -25 $(CI_DIR)/logs/$$step.log | sed 's/^/    /'; \
	  fi; \
	done
	@awk -F'\t' '{ count[$$2]++; total += $$3 } \
	  END { printf "ci: %d s in all\nci: %d passed, %d failed\n", total, count["pass"], count["fail"]; exit (count["fail"] ? 1 : 0) }' \
	  $(CI_DIR)/steps.tsv
