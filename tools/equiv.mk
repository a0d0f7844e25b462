# ============================================================================
# equiv.mk : eqcheck of a placed partition against its RTL
# ============================================================================

EQUIV_TOOL    := eqcheck
EQUIV_VERSION := $(shell $(EQUIV_TOOL) --version 2>/dev/null)
EQUIV_BUDGET  := 600

# ---------------------------------------------------------------- libraries
# The slow-corner views that synthesis reads, macros last.
EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS    := $(foreach vt,LVT SLVT, \
                   $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                   $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                   $(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                   $(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                   $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                 $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
                 $(EQUIV_LIB_DIR)/fakeregfile_128x64.lib \
                 $(EQUIV_LIB_DIR)/fakeregfile_64x64.lib

comma := ,
empty :=
space := $(empty) $(empty)

equiv_clocks = $(shell python3 -c 'import json; print(", ".join(repr(c["port"]) for c in json.load(open("designs/$(1).json"))["clocks"]))')

# ---------------------------------------------------------------- rules of a partition
# The reference is the RTL without its scan outputs. The netlist is the one
# that the placement check writes, with the scan outputs taken off too. The
# tool refuses inputs in its own folder and paths through a link, so it runs
# in the real folder with its inputs in in/.
define equiv_rules
$(BUILD)/$(1)/equiv/in/ref.v: $$($(1)_RTL) tools/equiv.mk
	@mkdir -p $$(@D) $(BUILD)/$(1)/logs
	@echo "equiv: reference of $(1)"
	@$(SYNTH_TOOL) ref --top $(1) --threads $(THREADS) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $$@.findings -o $$@ $$($(1)_RTL) > $(BUILD)/$(1)/logs/equiv_ref.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/equiv_ref.log; exit 1; }

$(BUILD)/$(1)/equiv/in/net.v: $(BUILD)/$(1)/5_place.equiv.v
	@mkdir -p $$(@D)
	@cp $$< $$@

$(BUILD)/$(1)/equiv/job.yaml: tools/equiv.yaml tools/equiv.mk designs/$(1).json
	@mkdir -p $$(@D)
	@sed -e "s|@TOP@|$(1)|g" \
	    -e "s|@LIBRARIES@|$(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIV_LIBS),'$(lib)'))|" \
	    -e "s|@CLOCKS@|$$(call equiv_clocks,$(1))|" \
	    -e "s|@BUDGET@|$(EQUIV_BUDGET)|" \
	    -e "s|@THREADS@|$(THREADS)|" $$< > $$@

.PHONY: equiv-$(1)
equiv-$(1): $(BUILD)/$(1)/equiv/in/ref.v $(BUILD)/$(1)/equiv/in/net.v $(BUILD)/$(1)/equiv/job.yaml
	@test -n "$(EQUIV_VERSION)" || { echo "equiv: $(EQUIV_TOOL) does not run"; exit 1; }
	@for lib in $(EQUIV_LIBS); do test -f $$$$lib || { echo "equiv: no $$$$lib"; exit 1; }; done
	@cd $$$$(realpath $(BUILD)/$(1)/equiv) && { \
	  rm -f report.json equiv.log; \
	  $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$$$?; \
	  grep -h 'Verdict:' run.log | sed 's/^.*Verdict:/equiv: $(1)/'; \
	  test $$$$status -eq 0 || { tail -5 run.log; echo "equiv: $(1) exit $$$$status, only 0 passes"; exit 1; }; }
endef

$(foreach level,$(LEVELS),$(eval $(call equiv_rules,$(level))))

# ---------------------------------------------------------------- bad input
# A copy of the placed slice with one gate changed must be found unequal
# (exit 1), with the slice's own reference and job.
EQUIV_CASE := $(BUILD)/cases/equiv_wrong_gate

.PHONY: equiv-cases
equiv-cases: $(BUILD)/regbank_slice/5_place.odb $(BUILD)/regbank_slice/equiv/in/ref.v $(BUILD)/regbank_slice/equiv/job.yaml
	@mkdir -p $(EQUIV_CASE)/equiv/in
	@PLACED_DB=$< BUILD_DIR=$(EQUIV_CASE) $(LAYOUT) tests/cases/equiv_wrong_gate.tcl > $(EQUIV_CASE)/edit.log 2>&1
	@-$(call layout_env,regbank_slice) BUILD_DIR=$(EQUIV_CASE) $(LAYOUT) flow/check_place.tcl > $(EQUIV_CASE)/check.log 2>&1
	@cp $(EQUIV_CASE)/5_place.equiv.v $(EQUIV_CASE)/equiv/in/net.v
	@cp $(BUILD)/regbank_slice/equiv/in/ref.v $(BUILD)/regbank_slice/equiv/in/ref.v.boxes $(EQUIV_CASE)/equiv/in
	@cp $(BUILD)/regbank_slice/equiv/job.yaml $(EQUIV_CASE)/equiv
	@grep '^equiv_wrong_gate:' $(EQUIV_CASE)/edit.log
	@cd $$(realpath $(EQUIV_CASE)/equiv) && { \
	  $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h 'Verdict:' run.log | sed 's/^.*Verdict:/equiv: tests\/cases\/equiv_wrong_gate.tcl/'; \
	  test $$status -eq 1 || { echo "equiv: exit $$status, where 1 is wanted"; exit 1; }; }
