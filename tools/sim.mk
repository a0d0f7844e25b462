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

# ---------------------------------------------------------------- count mutants
# Every mutant of the conflict count's lines, each a patch of rtl/ in
# tests/cases/count_mutants, must fail at least one bench run. Each mutant
# runs in a copy of the sources under build/sim/count_mutants.
COUNT_MUTANTS := $(sort $(wildcard tests/cases/count_mutants/*.patch))
COUNT_COPIED  := $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv tb/*.f tb/*.rst tb/cells/*.sv tests/bench/*.sv)

.PHONY: count-mutants count-mutants-cases
count-mutants:
	@test -n "$(COUNT_MUTANTS)" || { echo "count_mutants: no mutants in tests/cases/count_mutants"; exit 1; }
	@mkdir -p $(SIM_DIR)/count_mutants
	@killed=0; survived=0; \
	for input in $(COUNT_MUTANTS); do \
	  mutant=$$(basename $${input%.patch}); \
	  copy=$(SIM_DIR)/count_mutants/$$mutant; \
	  rm -rf $$copy && mkdir -p $$copy && cp --parents $(COUNT_COPIED) $$copy/; \
	  patch -d $$copy -p1 --no-backup-if-mismatch -s < $$input || { echo "$$input: does not apply"; exit 1; }; \
	  caught=""; \
	  for words in $$(python3 -c 'import json; print(" ".join(w.replace(" ", ",") for w in json.load(open("designs/regbank.json"))["bench"]["plusargs"]))'); \
	  do \
	    words=$$(echo $$words | tr , ' '); \
	    name=$$(echo "$$words" | sed 's/+test=//; s/ +seed=/-/; s/ .*//'); \
	    ( cd $$copy && timeout 300 $(SIM_TOOL) sim --threads $(THREADS) --build-threads $(THREADS) --timescale 1ns/1ps \
	        --cache $(CURDIR)/$(SIM_DIR)/count_mutants/cache -f tb/bench.f --top regbank_tb $$words +period_ns=$(SIM_PERIOD) ) \
	      > $$copy/$$name.log 2>&1; \
	    if [ $$? -ne 0 ] || [ "$$(tail -n 1 $$copy/$$name.log)" != "BENCH PASS" ]; then caught=$$name; break; fi; \
	  done; \
	  if [ -n "$$caught" ]; then \
	    killed=$$((killed + 1)); \
	    printf 'count_mutants: %-34s killed by %s: %s\n' $$mutant $$caught "$$(grep -m 1 '^ERROR' $$copy/$$caught.log | cut -c1-110)"; \
	  else \
	    survived=$$((survived + 1)); printf 'count_mutants: %-34s SURVIVED every run\n' $$mutant; \
	  fi; \
	done; \
	echo "count_mutants: $$killed killed, $$survived survived"; test $$survived -eq 0

# A rewrite that changes nothing must survive every run, so the mutant run
# must fail on it.
count-mutants-cases:
	@mkdir -p $(SIM_DIR)/count_mutants
	@if $(MAKE) --no-print-directory count-mutants COUNT_MUTANTS=tests/cases/count_mutant_equivalent.patch \
	    > $(SIM_DIR)/count_mutants/case.log 2>&1; then \
	  echo "count_mutants passed tests/cases/count_mutant_equivalent.patch"; exit 1; fi
	@grep 'SURVIVED' $(SIM_DIR)/count_mutants/case.log

# ---------------------------------------------------------------- ECO 2
# The bench runs and the four-state check on the RTL and testbench as
# eco/regbank_eco2.patch leaves them, in the patched copy (flow/eco2.mk).
ECO2_DESIGN := designs/regbank_eco2.json

.PHONY: sim-eco2 xcheck-eco2 eco2-mutants eco2-mutants-cases
sim-eco2: $(BUILD)/regbank_eco2/src/applied
	@mkdir -p $(SIM_DIR)/eco2/logs
	@python3 -c 'import json; print("\n".join(json.load(open("$(ECO2_DESIGN)"))["bench"]["plusargs"]))' \
	| { failed=0; \
	    while read -r words; do \
	      name=$$(echo "$$words" | sed 's/+test=//; s/ +seed=/-/; s/ .*//'); \
	      log=$(CURDIR)/$(SIM_DIR)/eco2/logs/$$name.log; \
	      start=$$(date +%s.%N); \
	      ( cd $(ECO2_SRC) && $(SIM_TOOL) sim --threads $(THREADS) --build-threads $(THREADS) --timescale 1ns/1ps \
	          --cache $(CURDIR)/$(SIM_DIR)/eco2/cache -f tb/bench.f $(BENCH_CHECKS) --top regbank_tb $$words \
	          +period_ns=$(SIM_PERIOD) ) > $$log 2>&1; \
	      status=$$?; \
	      seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	      last=$$(tail -n 1 $$log); \
	      if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then result=pass; else result=FAIL; failed=$$((failed + 1)); fi; \
	      printf '%-24s %-5s %6.1f s  %s\n' "$$name" "$$result" "$$seconds" "$$last"; \
	      grep -m 1 'macro clock [rw]clk' $$log || true; \
	      grep -m 1 'macro enable [rw]en_in' $$log || true; \
	      grep -m 3 '^ERROR' $$log || true; \
	    done; \
	    test $$failed -eq 0; }

xcheck-eco2: $(BUILD)/regbank_eco2/src/applied
	@mkdir -p $(SIM_DIR)/eco2/logs
	@cd $(ECO2_SRC) && $(SIM_TOOL) sim --threads $(THREADS) --build-threads $(THREADS) --timescale 1ns/1ps \
	  --cache $(CURDIR)/$(SIM_DIR)/eco2/cache \
	  $(patsubst $(ECO2_SRC)/%,%,$(ECO2_RTL)) rtl/models/fakeregfile_128x64.sv rtl/models/fakeregfile_64x64.sv \
	  tb/cells/ICGx1_ASAP7_75t_L.sv tb/cells/AO22x1_ASAP7_75t_L.sv tb/regbank_xcheck_tb.sv \
	  --top regbank_xcheck_tb > $(CURDIR)/$(SIM_DIR)/eco2/logs/xcheck.log 2>&1; \
	  status=$$?; \
	  grep -E '^(xcheck:|XCHECK|ERROR)' $(CURDIR)/$(SIM_DIR)/eco2/logs/xcheck.log | head -20; \
	  test $$status -eq 0 && test "$$(tail -n 1 $(CURDIR)/$(SIM_DIR)/eco2/logs/xcheck.log)" = "XCHECK PASS"

# Every mutant of the ECO's new lines, each a patch of the patched copy in
# tests/cases/eco2_mutants, must fail at least one bench run.
ECO2_MUTANTS := $(sort $(wildcard tests/cases/eco2_mutants/*.patch))

eco2-mutants: $(BUILD)/regbank_eco2/src/applied
	@test -n "$(ECO2_MUTANTS)" || { echo "eco2_mutants: no mutants in tests/cases/eco2_mutants"; exit 1; }
	@mkdir -p $(SIM_DIR)/eco2/mutants
	@killed=0; survived=0; \
	for input in $(ECO2_MUTANTS); do \
	  mutant=$$(basename $${input%.patch}); \
	  copy=$(SIM_DIR)/eco2/mutants/$$mutant; \
	  rm -rf $$copy && mkdir -p $$copy && cp -r $(ECO2_SRC)/. $$copy/; \
	  patch -d $$copy -p1 --no-backup-if-mismatch -s < $$input || { echo "$$input: does not apply"; exit 1; }; \
	  caught=""; \
	  for words in $$(python3 -c 'import json; print(" ".join(w.replace(" ", ",") for w in json.load(open("$(ECO2_DESIGN)"))["bench"]["plusargs"]))'); \
	  do \
	    words=$$(echo $$words | tr , ' '); \
	    name=$$(echo "$$words" | sed 's/+test=//; s/ +seed=/-/; s/ .*//'); \
	    ( cd $$copy && timeout 300 $(SIM_TOOL) sim --threads $(THREADS) --build-threads $(THREADS) --timescale 1ns/1ps \
	        --cache $(CURDIR)/$(SIM_DIR)/eco2/mutant_cache -f tb/bench.f --top regbank_tb $$words +period_ns=$(SIM_PERIOD) ) \
	      > $$copy/$$name.log 2>&1; \
	    if [ $$? -ne 0 ] || [ "$$(tail -n 1 $$copy/$$name.log)" != "BENCH PASS" ]; then caught=$$name; break; fi; \
	  done; \
	  if [ -n "$$caught" ]; then \
	    killed=$$((killed + 1)); \
	    printf 'eco2_mutants: %-34s killed by %s: %s\n' $$mutant $$caught "$$(grep -m 1 '^ERROR' $$copy/$$caught.log | cut -c1-110)"; \
	  else \
	    survived=$$((survived + 1)); printf 'eco2_mutants: %-34s SURVIVED every run\n' $$mutant; \
	  fi; \
	done; \
	echo "eco2_mutants: $$killed killed, $$survived survived"; test $$survived -eq 0

# A rewrite that changes nothing must survive every run, so the mutant run
# must fail on it.
eco2-mutants-cases:
	@mkdir -p $(SIM_DIR)/eco2
	@if $(MAKE) --no-print-directory eco2-mutants ECO2_MUTANTS=tests/cases/eco2_mutant_equivalent.patch \
	    > $(SIM_DIR)/eco2/mutants_case.log 2>&1; then \
	  echo "eco2_mutants passed tests/cases/eco2_mutant_equivalent.patch"; exit 1; fi
	@grep 'SURVIVED' $(SIM_DIR)/eco2/mutants_case.log
