# ============================================================================
# sim.mk : testbench runs and four-state check in poppy
# ============================================================================

SIM_TOOL    := poppy
SIM_DIR     := $(BUILD)/sim
SIM_PERIOD  := 0.9375
SIMULATE     = $(SIM_TOOL) sim --threads $(THREADS) --build-threads $(THREADS) \
               --timescale 1ns/1ps --cache $(SIM_DIR)/cache

.PHONY: sim sim-gate-cases xcheck xcheck-rtl xcheck-cases

# ---------------------------------------------------------------- bench runs
# Every plusargs entry of the design description, each with its own log.
# SIM_SEED, when given, takes the place of every run's seed.
SIM_SEED     ?=
BENCH_CHECKS := tests/bench/regbank_macro_clock_check.sv tests/bench/regbank_macro_enable_check.sv

sim:
	@mkdir -p $(SIM_DIR)/logs
	@python3 -c 'import json; print("\n".join(json.load(open("designs/regbank.json"))["bench"]["plusargs"]))' \
	| { failed=0; \
	    while read -r words; do \
	      if [ -n "$(SIM_SEED)" ]; then words=$$(echo "$$words" | sed 's/+seed=[0-9]*/+seed=$(SIM_SEED)/'); fi; \
	      name=$$(echo "$$words" | sed 's/+test=//; s/ +seed=/-/; s/ .*//'); \
	      log=$(SIM_DIR)/logs/$$name.log; \
	      start=$$(date +%s.%N); \
	      $(SIMULATE) -f tb/bench.f $(BENCH_CHECKS) --top regbank_tb $$words +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	      status=$$?; \
	      seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	      last=$$(tail -n 1 $$log); \
	      if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then result=pass; else result=FAIL; failed=$$((failed + 1)); fi; \
	      printf '%-24s %-5s %6.1f s  %s\n' "$$name" "$$result" "$$seconds" "$$last"; \
	      grep -m 1 'macro clock [rw]clk' $$log || true; \
	      grep -m 1 'macro enable [rw]en_in' $$log || true; \
	    done; \
	    test $$failed -eq 0; }

# ---------------------------------------------------------------- macro clock cases
# Each case replaces the memory wrapper of its module name in the bench list,
# and its workload run must fail on the macro clock checker's error.
GATE_CASES := $(wildcard tests/cases/macro_clock_*.sv)

sim-gate-cases:
	@mkdir -p $(SIM_DIR)/logs $(SIM_DIR)/cases
	@test -n "$(GATE_CASES)" || { echo "no macro clock cases in tests/cases"; exit 1; }
	@for input in $(GATE_CASES); do \
	  case=$$(basename $${input%.sv}); \
	  log=$(SIM_DIR)/logs/$$case.log; \
	  list=$(SIM_DIR)/cases/$$case.f; \
	  wrapper=$$(sed -n 's/^module \(regbank_sram_[0-9x]*\).*/\1/p' $$input); \
	  sed "s|^rtl/$$wrapper\.sv$$|$$input|" tb/bench.f > $$list; \
	  if [ -z "$$wrapper" ] || ! grep -qxF "$$input" $$list; then \
	    echo "$$input: replaces no memory wrapper of tb/bench.f"; exit 1; \
	  fi; \
	  $(SIMULATE) -f $$list $(BENCH_CHECKS) --top regbank_tb +test=workload +seed=1 +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  if ! grep -q 'macro clock [rw]clk \(had\|rose\)' $$log; then \
	    echo "$$input: no macro clock error"; tail -3 $$log; exit 1; \
	  fi; \
	  if [ $$status -eq 0 ] && ! grep -qx 'BENCH FAIL' $$log; then \
	    echo "$$input: the run does not fail as it must"; tail -3 $$log; exit 1; \
	  fi; \
	  echo "$$input: fails as it must"; \
	  grep -m 1 'macro clock [rw]clk \(had\|rose\)' $$log; \
	done

# ---------------------------------------------------------------- four-state check
# The RTL with the memory and clock gate models, from an unknown start.
XCHECK_FILES = $(call design_key,regbank,["files"]) rtl/models/fakeregfile_128x64.sv \
               rtl/models/fakeregfile_64x64.sv tb/cells/ICGx1_ASAP7_75t_L.sv \
               tb/cells/AO22x1_ASAP7_75t_L.sv tb/regbank_xcheck_tb.sv
XCHECK_CASES := $(wildcard tests/cases/xcheck_*.sv)

xcheck: xcheck-rtl xcheck-cases

xcheck-rtl:
	@mkdir -p $(SIM_DIR)/logs
	@$(SIMULATE) $(XCHECK_FILES) --top regbank_xcheck_tb > $(SIM_DIR)/logs/xcheck.log 2>&1; \
	  status=$$?; \
	  grep -E '^(xcheck:|XCHECK|ERROR)' $(SIM_DIR)/logs/xcheck.log | head -20; \
	  test $$status -eq 0 && test "$$(tail -n 1 $(SIM_DIR)/logs/xcheck.log)" = "XCHECK PASS"

# Every case must run to its end and fail the check.
xcheck-cases:
	@mkdir -p $(SIM_DIR)/logs
	@for input in $(XCHECK_CASES); do \
	  case=$$(basename $${input%.sv}); \
	  log=$(SIM_DIR)/logs/$$case.log; \
	  $(SIMULATE) $(XCHECK_FILES) $$input --top $$case > $$log 2>&1; \
	  if [ "$$(tail -n 1 $$log)" != "XCHECK FAIL" ]; then \
	    echo "$$input: the check does not fail as it must"; tail -3 $$log; exit 1; \
	  fi; \
	  echo "$$input: fails as it must"; \
	  grep -E '^ERROR' $$log | head -5; \
	done

# ---------------------------------------------------------------- mutants
# Every mutant of the conflict count's lines and of CONFLICT_CONTROL's lines,
# each a patch of rtl/ in tests/cases/count_mutants or control_mutants, must
# fail at least one bench run. Each mutant runs in a copy of the sources
# under build/sim/NAME_mutants.
MUTANT_COPIED := $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv tb/*.f tb/*.rst tb/cells/*.sv tests/bench/*.sv)
COUNT_MUTANTS   := $(sort $(wildcard tests/cases/count_mutants/*.patch))
CONTROL_MUTANTS := $(sort $(wildcard tests/cases/control_mutants/*.patch))

define mutant_rules
.PHONY: $(1)-mutants $(1)-mutants-cases
$(1)-mutants:
	@test -n "$$($(2))" || { echo "$(1)_mutants: no mutants in tests/cases/$(1)_mutants"; exit 1; }
	@mkdir -p $(SIM_DIR)/$(1)_mutants
	@killed=0; survived=0; \
	for input in $$($(2)); do \
	  mutant=$$$$(basename $$$${input%.patch}); \
	  copy=$(SIM_DIR)/$(1)_mutants/$$$$mutant; \
	  rm -rf $$$$copy && mkdir -p $$$$copy && cp --parents $(MUTANT_COPIED) $$$$copy/; \
	  patch -d $$$$copy -p1 --no-backup-if-mismatch -s < $$$$input || { echo "$$$$input: does not apply"; exit 1; }; \
	  caught=""; \
	  for words in $$$$(python3 -c 'import json; print(" ".join(w.replace(" ", ",") for w in json.load(open("designs/regbank.json"))["bench"]["plusargs"]))'); \
	  do \
	    words=$$$$(echo $$$$words | tr , ' '); \
	    name=$$$$(echo "$$$$words" | sed 's/+test=//; s/ +seed=/-/; s/ .*//'); \
	    ( cd $$$$copy && timeout 300 $(SIM_TOOL) sim --threads $(THREADS) --build-threads $(THREADS) --timescale 1ns/1ps \
	        --cache $(CURDIR)/$(SIM_DIR)/$(1)_mutants/cache -f tb/bench.f --top regbank_tb $$$$words +period_ns=$(SIM_PERIOD) ) \
	      > $$$$copy/$$$$name.log 2>&1; \
	    if [ $$$$? -ne 0 ] || [ "$$$$(tail -n 1 $$$$copy/$$$$name.log)" != "BENCH PASS" ]; then caught=$$$$name; break; fi; \
	  done; \
	  if [ -n "$$$$caught" ]; then \
	    killed=$$$$((killed + 1)); \
	    printf '$(1)_mutants: %-34s killed by %s: %s\n' $$$$mutant $$$$caught "$$$$(grep -m 1 '^ERROR' $$$$copy/$$$$caught.log | cut -c1-110)"; \
	  else \
	    survived=$$$$((survived + 1)); printf '$(1)_mutants: %-34s SURVIVED every run\n' $$$$mutant; \
	  fi; \
	done; \
	echo "$(1)_mutants: $$$$killed killed, $$$$survived survived"; test $$$$survived -eq 0

# A rewrite that changes nothing must survive every run, so the mutant run
# must fail on it.
$(1)-mutants-cases:
	@mkdir -p $(SIM_DIR)/$(1)_mutants
	@if $$(MAKE) --no-print-directory $(1)-mutants $(2)=tests/cases/$(1)_mutant_equivalent.patch \
	    > $(SIM_DIR)/$(1)_mutants/case.log 2>&1; then \
	  echo "$(1)_mutants passed tests/cases/$(1)_mutant_equivalent.patch"; exit 1; fi
	@grep 'SURVIVED' $(SIM_DIR)/$(1)_mutants/case.log
endef

$(eval $(call mutant_rules,count,COUNT_MUTANTS))
$(eval $(call mutant_rules,control,CONTROL_MUTANTS))
