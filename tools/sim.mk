# ============================================================================
# sim.mk : testbench runs and four-state check in poppy
# ============================================================================

SIM_TOOL    := poppy
SIM_DIR     := $(BUILD)/sim
SIM_PERIOD  := 0.9375
SIMULATE     = $(SIM_TOOL) sim --threads $(THREADS) --build-threads $(THREADS) \
               --timescale 1ns/1ps --cache $(SIM_DIR)/cache

.PHONY: sim sim-gate-cases sim-enable-mutant xcheck xcheck-rtl xcheck-cases scan-out scan-out-rtl scan-out-cases

# ---------------------------------------------------------------- bench runs
# Every plusargs entry of the design description, each with its own log.
# SIM_SEED, when given, takes the place of every run's seed.
SIM_SEED     ?=
BENCH_CHECKS := tests/bench/regbank_macro_clock_check.sv tests/bench/regbank_macro_enable_check.sv \
                tests/bench/regbank_scan_out_check.sv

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

# ---------------------------------------------------------------- macro enable mutant
# Sign-off's mutant 20 holds the write enable of one bank macro at 1 where
# its write mask is 0, so no port or register read shows it. Each run must
# pass on rtl/ with the checkers, and fail on a patched copy of rtl/ with
# the macro enable checker's error at that macro and at no other. The
# workload alone is run, because it writes that macro through both result
# slots and the return, and the mutant differs in every cycle without a write.
ENABLE_MUTANT       := tests/cases/macro_enable_slice3_bank2_write_stuck.patch
ENABLE_MUTANT_MACRO := regbank_tb.dut.u_slice3.g_bank[2].u_bank.g_macro[1].u_sram.u_macro.u_enable_check
ENABLE_MUTANT_SAYS  := macro enable wen_in of bank 2 macro 1 was 1, expected 0
ENABLE_MUTANT_RUNS  := +test=workload,+seed=1
ENABLE_MUTANT_DIR   := $(SIM_DIR)/enable_mutant

sim-enable-mutant:
	@test -f $(ENABLE_MUTANT) || { echo "$(ENABLE_MUTANT): not found"; exit 1; }
	@copy=$(ENABLE_MUTANT_DIR)/copy; \
	list=$(ENABLE_MUTANT_DIR)/bench.f; \
	rm -rf $$copy && mkdir -p $$copy && cp --parents rtl/*.sv rtl/models/*.sv $$copy/ || exit 1; \
	patch -d $$copy -p1 --no-backup-if-mismatch -s < $(ENABLE_MUTANT) || { echo "$(ENABLE_MUTANT): does not apply"; exit 1; }; \
	sed "s|^rtl/|$$copy/rtl/|" tb/bench.f > $$list; \
	if grep -q '^rtl/' $$list; then echo "$$list: still names rtl/"; exit 1; fi; \
	for words in $(ENABLE_MUTANT_RUNS); do \
	  words=$$(echo $$words | tr , ' '); \
	  name=$$(echo "$$words" | sed 's/+test=//; s/ +seed=/-/; s/ .*//')-$(SIM_PERIOD); \
	  log=$(ENABLE_MUTANT_DIR)/$$name-rtl.log; \
	  start=$$(date +%s.%N); \
	  timeout 300 $(SIMULATE) -f tb/bench.f $(BENCH_CHECKS) --top regbank_tb $$words +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  last=$$(tail -n 1 $$log); \
	  if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q 'macro enable' $$log; then \
	    echo "$$name on rtl/: the run does not pass as it must (exit $$status)"; grep -m 3 'ERROR' $$log; tail -3 $$log; exit 1; \
	  fi; \
	  printf '%-24s rtl/     pass %6.1f s  %s\n' "$$name" "$$seconds" "$$last"; \
	  log=$(ENABLE_MUTANT_DIR)/$$name-mutant.log; \
	  start=$$(date +%s.%N); \
	  timeout 300 $(SIMULATE) -f $$list $(BENCH_CHECKS) --top regbank_tb $$words +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  last=$$(tail -n 1 $$log); \
	  if ! grep -qF "$(ENABLE_MUTANT_MACRO): $(ENABLE_MUTANT_SAYS)" $$log; then \
	    echo "$$name on the mutant: no macro enable error at its macro (exit $$status)"; tail -3 $$log; exit 1; \
	  fi; \
	  if grep 'macro enable' $$log | grep -vqF "$(ENABLE_MUTANT_MACRO): "; then \
	    echo "$$name on the mutant: macro enable errors at other macros"; \
	    grep 'macro enable' $$log | grep -vF "$(ENABLE_MUTANT_MACRO): " | head -3; exit 1; \
	  fi; \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	    echo "$$name on the mutant: the run does not fail as it must"; tail -3 $$log; exit 1; \
	  fi; \
	  printf '%-24s mutant   fails as it must %6.1f s, exit %s\n' "$$name" "$$seconds" "$$status"; \
	  grep -m 1 -F "$(ENABLE_MUTANT_SAYS)" $$log; \
	  grep -m 1 '^BENCH ' $$log; \
	  grep -F "$(ENABLE_MUTANT_MACRO): macro enable wen_in" $$log | grep ' missed '; \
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

# ---------------------------------------------------------------- scan outputs
# A short run of the RTL in functional and shift mode with the scan output
# checker. It must pass on rtl/, and each case, a patch applied to a copy of
# rtl/ under build/sim/scan_out, must fail on the checker's error.
SCAN_OUT_RTL    = $(call design_key,regbank,["files"]) rtl/models/fakeregfile_128x64.sv rtl/models/fakeregfile_64x64.sv
SCAN_OUT_BENCH := tb/cells/ICGx1_ASAP7_75t_L.sv tb/cells/AO22x1_ASAP7_75t_L.sv \
                  tests/bench/regbank_scan_out_check.sv tests/bench/regbank_scan_out_tb.sv
SCAN_OUT_CASES := $(wildcard tests/cases/scan_out_*.patch)
SCAN_OUT_DIR   := $(SIM_DIR)/scan_out

scan-out: scan-out-rtl scan-out-cases

scan-out-rtl:
	@mkdir -p $(SCAN_OUT_DIR)
	@log=$(SCAN_OUT_DIR)/rtl.log; \
	$(SIMULATE) $(SCAN_OUT_RTL) $(SCAN_OUT_BENCH) --top regbank_scan_out_tb > $$log 2>&1; \
	status=$$?; \
	grep -E '^ERROR|scan out judged' $$log | head -5; \
	if [ $$status -ne 0 ] || ! grep -qx 'SCAN OUT PASS' $$log || grep -q '^ERROR' $$log; then \
	  echo "scan-out on rtl/: the run does not pass as it must (exit $$status)"; tail -3 $$log; exit 1; \
	fi; \
	echo "scan-out on rtl/: SCAN OUT PASS"

scan-out-cases:
	@test -n "$(SCAN_OUT_CASES)" || { echo "no scan output cases in tests/cases"; exit 1; }
	@mkdir -p $(SCAN_OUT_DIR)
	@for input in $(SCAN_OUT_CASES); do \
	  case=$$(basename $${input%.patch}); \
	  copy=$(SCAN_OUT_DIR)/$$case; \
	  log=$(SCAN_OUT_DIR)/$$case.log; \
	  rm -rf $$copy && mkdir -p $$copy && cp --parents rtl/*.sv rtl/models/*.sv $$copy/ || exit 1; \
	  patch -d $$copy -p1 --no-backup-if-mismatch -s < $$input || { echo "$$input: does not apply"; exit 1; }; \
	  files=$$(echo "$(SCAN_OUT_RTL)" | sed "s|rtl/|$$copy/rtl/|g"); \
	  $(SIMULATE) $$files $(SCAN_OUT_BENCH) --top regbank_scan_out_tb > $$log 2>&1; \
	  status=$$?; \
	  if ! grep -q 'scan_out\[[0-9]*\] of .* was .*, expected 0' $$log; then \
	    echo "$$input: no scan output error"; tail -3 $$log; exit 1; \
	  fi; \
	  if [ $$status -eq 0 ] && ! grep -qx 'SCAN OUT FAIL' $$log; then \
	    echo "$$input: the run does not fail as it must"; tail -3 $$log; exit 1; \
	  fi; \
	  echo "$$input: fails as it must"; \
	  grep -m 1 -o 'scan_out\[[0-9]*\] of .*' $$log; \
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
