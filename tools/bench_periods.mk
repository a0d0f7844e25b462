# ============================================================================
# bench_periods.mk : held and amended testbench across core periods
# ============================================================================

PERIOD_DIR      := $(BUILD)/bench31
PERIOD_PATCH    := runs/202-bench-clock-phase.patch
PERIOD_CASE     := tests/cases/control_late_write.patch
PERIOD_LIST     := 0.80 0.82 0.8333 0.84 0.85 0.86 0.88 0.90 0.92 0.9375 0.95 1.00
PERIOD_GRADES   := 0.8333 0.9375
PERIOD_STARTS   := 1 2 3 4 5 6 7 8
PERIOD_JOBS     := 4
PERIOD_LEVELS   := regbank_slice regbank_decoder regbank regbank_slice_1200 regbank_decoder_1200 regbank_1200

# The sign-off bench build over the RTL, the memory models and the bench's
# cell models, through poppy verilate and through Verilator itself. Verilator
# gives other random starts than poppy verilate for the same seed, and only
# its own build gives the starts that sign-off runs.
PERIOD_OPTIONS   = --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                   -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
                   --cc --main --exe --top-module regbank_tb --x-initial unique --x-assign unique
PERIOD_VERILATE  = poppy verilate $(PERIOD_OPTIONS) --build -j $(PERIOD_JOBS)
PERIOD_VERILATOR = verilator $(PERIOD_OPTIONS) --output-groups 4 --output-split-cfuncs 1000 \
                   --build -j 2 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"
PERIOD_RUN_ARGS := +verilator+seed+1 +test=registers +seed=12

.PHONY: bench-periods-sources bench-periods-build bench-periods bench-periods-tests bench-periods-case
.PHONY: bench-periods-configs bench-periods-signoff bench-periods-mutants

# ---------------------------------------------------------------- sources
# The amended bench is tb/ with the patch applied, and the planted fault is
# rtl/ with its case applied, both in one copy.
bench-periods-sources:
	@rm -rf $(PERIOD_DIR)/copies && mkdir -p $(PERIOD_DIR)/copies
	@cp -r tb rtl $(PERIOD_DIR)/copies/
	@patch -d $(PERIOD_DIR)/copies -p1 --no-backup-if-mismatch -s < $(PERIOD_PATCH)
	@patch -d $(PERIOD_DIR)/copies -p1 --no-backup-if-mismatch -s < $(PERIOD_CASE)

# ---------------------------------------------------------------- bench builds
# A bench is built again only when its command or a source's content
# changed. The Verilator builds take about 13 minutes each, mostly in one
# compile, so make -j 2 runs two of them side by side.
# NAME, bench folder, RTL folder, build command
define period_bench_rule
.PHONY: bench-periods-build-$(1)
bench-periods-build-$(1): bench-periods-sources
	@mkdir -p $(PERIOD_DIR)/$(1)
	@sed -e '/^\/\//d' -e '/^$$$$/d' -e 's|^rtl/|$(3)/|' -e 's|^tb/|$(2)/|' tb/bench.f > $(PERIOD_DIR)/$(1)/sources.f
	@cd $(PERIOD_DIR)/$(1) && { echo '$(4)'; cat $$$$(cat sources.f); } | sha256sum > stamp.new; \
	  if cmp -s stamp.new stamp && test -x obj/bench; then rm stamp.new; \
	  else rm -rf obj stamp && $(4) --Mdir obj -o bench -f sources.f > build.log 2>&1 && mv stamp.new stamp \
	    || { tail -20 build.log; exit 1; }; fi
	@echo "bench $(1): $(PERIOD_DIR)/$(1)/obj/bench"
endef

PERIOD_AMENDED := $(abspath $(PERIOD_DIR))/copies/tb
PERIOD_LATE    := $(abspath $(PERIOD_DIR))/copies/rtl

$(eval $(call period_bench_rule,held,$(CURDIR)/tb,$(CURDIR)/rtl,$(PERIOD_VERILATE)))
$(eval $(call period_bench_rule,amended,$(PERIOD_AMENDED),$(CURDIR)/rtl,$(PERIOD_VERILATE)))
$(eval $(call period_bench_rule,late_held,$(CURDIR)/tb,$(PERIOD_LATE),$(PERIOD_VERILATE)))
$(eval $(call period_bench_rule,late_amended,$(PERIOD_AMENDED),$(PERIOD_LATE),$(PERIOD_VERILATE)))
$(eval $(call period_bench_rule,held_verilator,$(CURDIR)/tb,$(CURDIR)/rtl,$(PERIOD_VERILATOR)))
$(eval $(call period_bench_rule,amended_verilator,$(PERIOD_AMENDED),$(CURDIR)/rtl,$(PERIOD_VERILATOR)))
$(eval $(call period_bench_rule,late_amended_verilator,$(PERIOD_AMENDED),$(PERIOD_LATE),$(PERIOD_VERILATOR)))

PERIOD_BENCHES := held amended late_held late_amended held_verilator amended_verilator late_amended_verilator

bench-periods-build: $(addprefix bench-periods-build-,$(PERIOD_BENCHES))

# ---------------------------------------------------------------- runs
# Each line of a job list holds the bench, period, start and plusargs of one
# run. A run passes when it exits 0 within 300 s and its log gives BENCH
# PASS alone. The results file holds one line a run.
define period_jobs
	@rm -rf $(PERIOD_DIR)/logs/$(1) && mkdir -p $(PERIOD_DIR)/logs/$(1)
	@while read -r bench period start words; do \
	  name=$$bench-$$(echo "$$words" | sed 's/.*+test=\([a-z_]*\) +seed=\([0-9]*\).*/\1-\2/')-$$period-$$start; \
	  echo "cd $(CURDIR) && timeout 300 $(abspath $(PERIOD_DIR))/$$bench/obj/bench $$words +period_ns=$$period +verilator+rand+reset+2 +verilator+seed+$$start > $(abspath $(PERIOD_DIR))/logs/$(1)/$$name.log 2>&1; \
	    if [ \$$? -eq 0 ] && [ \"\$$(grep -x 'BENCH PASS\|BENCH FAIL' $(abspath $(PERIOD_DIR))/logs/$(1)/$$name.log)\" = 'BENCH PASS' ]; then echo \"$$bench $$period $$start pass $$name\"; \
	    else echo \"$$bench $$period $$start FAIL $$name\"; fi"; \
	done < $(PERIOD_DIR)/logs/$(1).jobs | xargs -d '\n' -P $(PERIOD_JOBS) -I{} bash -c '{}' | sort > $(PERIOD_DIR)/logs/$(1).results
endef

# test=registers on the RTL at every period and start, held and amended,
# from both builds
PERIOD_TABLE := held amended held_verilator amended_verilator

bench-periods: $(addprefix bench-periods-build-,$(PERIOD_TABLE))
	@mkdir -p $(PERIOD_DIR)/logs
	@for bench in $(PERIOD_TABLE); do for period in $(PERIOD_LIST); do for start in $(PERIOD_STARTS); do \
	  echo "$$bench $$period $$start $(PERIOD_RUN_ARGS)"; done; done; done > $(PERIOD_DIR)/logs/registers.jobs
	$(call period_jobs,registers)
	@printf '%-8s' period; for bench in $(PERIOD_TABLE); do printf ' %-18s' $$bench; done; echo
	@for period in $(PERIOD_LIST); do \
	  printf '%-8s' $$period; \
	  for bench in $(PERIOD_TABLE); do \
	    printf ' %-18s' "$$(grep -c "^$$bench $$period [0-9]* pass" $(PERIOD_DIR)/logs/registers.results) of $(words $(PERIOD_STARTS))"; \
	  done; echo; \
	done
	@grep ' FAIL ' $(PERIOD_DIR)/logs/registers.results | while read -r bench period start verdict name; do \
	  echo "$$name: $$(grep -m 1 '^ERROR' $(PERIOD_DIR)/logs/registers/$$name.log | cut -c1-150)"; done
	@! grep -q '^amended[a-z_]* .* FAIL ' $(PERIOD_DIR)/logs/registers.results

# Every run of the design description, amended, at both grades and from
# both builds
bench-periods-tests: bench-periods-build-amended bench-periods-build-amended_verilator
	@mkdir -p $(PERIOD_DIR)/logs
	@python3 -c 'import json; print("\n".join(json.load(open("designs/regbank.json"))["bench"]["plusargs"]))' \
	| while read -r words; do for bench in amended amended_verilator; do \
	  for period in $(PERIOD_GRADES); do for start in $(PERIOD_STARTS); do \
	  echo "$$bench $$period $$start +verilator+seed+1 $$words"; done; done; done; done > $(PERIOD_DIR)/logs/tests.jobs
	$(call period_jobs,tests)
	@awk '{ key = $$5; sub(/-[0-9]+$$/, "", key); total[key]++; if ($$4 == "pass") passed[key]++ } \
	  END { for (key in total) printf "%-30s %d of %d\n", key, passed[key], total[key] }' $(PERIOD_DIR)/logs/tests.results | sort
	@grep ' FAIL ' $(PERIOD_DIR)/logs/tests.results || true
	@! grep -q ' FAIL ' $(PERIOD_DIR)/logs/tests.results

# The planted fault must fail the amended meeting check at both grades.
PERIOD_CASE_BENCHES := late_held late_amended late_amended_verilator

bench-periods-case: $(addprefix bench-periods-build-,$(PERIOD_CASE_BENCHES))
	@mkdir -p $(PERIOD_DIR)/logs
	@for bench in $(PERIOD_CASE_BENCHES); do \
	  for period in $(PERIOD_GRADES); do for start in 1 2; do \
	  echo "$$bench $$period $$start $(PERIOD_RUN_ARGS)"; done; done; done > $(PERIOD_DIR)/logs/case.jobs
	$(call period_jobs,case)
	@cat $(PERIOD_DIR)/logs/case.results
	@for log in $(PERIOD_DIR)/logs/case/*.log; do \
	  echo "$$(basename $$log .log): $$(grep -m 1 'meeting edge' $$log | cut -c1-60)"; \
	  grep '^ERROR' $$log | grep -m 2 'READ_CONFLICTS\|relation' || true; done
	@for period in $(PERIOD_GRADES); do \
	  if grep -q "^late_amended[a-z_]* $$period .* pass " $(PERIOD_DIR)/logs/case.results; then \
	    echo "$(PERIOD_CASE): the amended bench passes at $$period ns"; exit 1; fi; \
	  for log in $(PERIOD_DIR)/logs/case/late_amended*-$$period-*.log; do \
	    grep -q '^ERROR.*\(write of READ_CONFLICTS\|relation of the clocks\)' $$log \
	      || { echo "$$log: fails, but not on the meeting check"; exit 1; }; done; \
	done
	@echo "$(PERIOD_CASE): the amended meeting check fails at $(PERIOD_GRADES) ns"

# ---------------------------------------------------------------- sign-off trials
# Each level's configuration with its design description naming a copy of
# the amended bench of its own, which the other targets leave alone. The
# locked limits stay included, so each run keeps its own name.
bench-periods-configs:
	@rm -rf $(PERIOD_DIR)/signoff/tb && mkdir -p $(PERIOD_DIR)/signoff
	@cp -r tb $(PERIOD_DIR)/signoff/
	@patch -d $(PERIOD_DIR)/signoff -p1 --no-backup-if-mismatch -s < $(PERIOD_PATCH)
	@for level in $(PERIOD_LEVELS); do \
	  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	    d["bench"]["files"] = [f.replace("tb/", sys.argv[2] + "/", 1) if f.startswith("tb/") else f for f in d["bench"]["files"]]; \
	    json.dump(d, open(sys.argv[3], "w"), indent=2)' \
	    designs/$$level.json $(PERIOD_DIR)/signoff/tb $(PERIOD_DIR)/signoff/$$level.json; \
	  sed 's|^design *= *"designs/'$$level'.json"|design  = "$(PERIOD_DIR)/signoff/'$$level'.json"|' \
	    signoff/$$level.toml > $(PERIOD_DIR)/signoff/$$level.toml; \
	  grep -q '$(PERIOD_DIR)/signoff/'$$level'.json' $(PERIOD_DIR)/signoff/$$level.toml \
	    || { echo "$$level: design line not replaced"; exit 1; }; \
	  signoff validate $(PERIOD_DIR)/signoff/$$level.toml > /dev/null || exit 1; \
	done
	@echo "trial configurations in $(PERIOD_DIR)/signoff"

# One run at a time, bench and gate-level runs only
bench-periods-signoff: bench-periods-configs
	@mkdir -p $(PERIOD_DIR)/runs
	@for level in $(PERIOD_LEVELS); do \
	  signoff run $(PERIOD_DIR)/signoff/$$level.toml --only bench,gatesim --out $(PERIOD_DIR)/runs/$$level -j $(PERIOD_JOBS) \
	    > $(PERIOD_DIR)/runs/$$level.log 2>&1; \
	  echo "$$level: $$(tail -n 1 $(PERIOD_DIR)/runs/$$level.log)"; \
	done

bench-periods-mutants: bench-periods-configs
	@mkdir -p $(PERIOD_DIR)/runs
	@signoff run $(PERIOD_DIR)/signoff/regbank.toml --only mutants --out $(PERIOD_DIR)/runs/mutants -j $(PERIOD_JOBS) \
	  > $(PERIOD_DIR)/runs/mutants.log 2>&1; \
	  grep -A 4 'mutants  ' $(PERIOD_DIR)/runs/mutants.log; tail -n 1 $(PERIOD_DIR)/runs/mutants.log
