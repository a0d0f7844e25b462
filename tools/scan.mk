# ============================================================================
# scan.mk : scan shift simulation and SLVT share of every level
# ============================================================================

SCAN_DIR      := $(BUILD)/scan
SCAN_LEVELS   := regbank_slice regbank_decoder regbank
SCAN_SIMULATE  = poppy sim -nospecify --threads $(THREADS) --build-threads $(THREADS) --timescale 1ns/1ps

.PHONY: scan-shift slvt-share scan-cases
.PHONY: $(addprefix scan-shift-,$(SCAN_LEVELS))

# ---------------------------------------------------------------- cell models
# The kit's Verilog covers the RVT cells only, so the LVT and SLVT models are
# written from the slow-corner Liberty that synthesis reads.
SCAN_LIB_DIR      := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_LIBS         := $(foreach vt,LVT SLVT, \
                       $(SCAN_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                       $(SCAN_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                       $(SCAN_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                       $(SCAN_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                       $(SCAN_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SCAN_KIT_MODELS   := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
SCAN_MACRO_MODELS := rtl/models/fakeregfile_128x64.sv rtl/models/fakeregfile_64x64.sv
SCAN_MODELS        = $(SCAN_DIR)/cells.v $(addprefix -v ,$(SCAN_KIT_MODELS)) $(SCAN_MACRO_MODELS)

$(SCAN_DIR)/cells.v: tb/scan/cell_models.py
	@mkdir -p $(@D)
	@python3 tb/scan/cell_models.py --out $@ $(SCAN_LIBS)

# ---------------------------------------------------------------- netlists
# Each netlist is written from the level's final database as it stands. The
# checks build no layout, so they can run beside the flow.
$(foreach level,$(SCAN_LEVELS),$(SCAN_DIR)/$(level)/netlist.v): $(SCAN_DIR)/%/netlist.v: FORCE
	@mkdir -p $(@D)
	@test -f $(BUILD)/$*/final.odb || { echo "scan_shift: $*: no $(BUILD)/$*/final.odb"; exit 1; }
	@test $@ -nt $(BUILD)/$*/final.odb -a $@ -nt scripts/scan_shift.tcl -a $@ -nt scripts/spare_cells.tcl || { \
	  DATABASE=$(BUILD)/$*/final.odb NETLIST=$@ $(LAYOUT) scripts/scan_shift.tcl > $(@D)/netlist.log 2>&1 \
	    || { tail -5 $(@D)/netlist.log; rm -f $@; exit 1; }; }

# ============================================================================
# Scan shift
# ============================================================================

# One run: $(1) level, $(2) folder, $(3) netlist, $(4) chain order, $(5) more
# trace options, $(6) more netlists. The trace and the simulation both run,
# and the run passes only where both do.
define scan_shift_run
	@mkdir -p $(2)
	@test -f $(4) || { echo "scan_shift: $(1): no $(4)"; exit 1; }
	@python3 scripts/scan_shift.py --level $(1) --netlist $(3) --chains $(4) --design designs/$(1).json \
	  --hold "scan_en=1'b1" --hold "test_mode=1'b1" --bench $(2) $(5) > $(2)/trace.log 2>&1; trace=$$?; \
	cat $(2)/trace.log; \
	test -f $(2)/scan_shift_dut.svh || exit 1; \
	$(SCAN_SIMULATE) --top scan_shift_tb -I $(2) $(SCAN_MODELS) $(6) $(3) tb/scan/scan_shift_tb.sv \
	  > $(2)/sim.log 2>&1; sim=$$?; \
	grep -h '^scan_shift:' $(2)/sim.log | sed 's/^scan_shift:/scan_shift: $(1) simulation:/'; \
	grep -q '^scan_shift:' $(2)/sim.log || tail -5 $(2)/sim.log; \
	test $$trace -eq 0 -a $$sim -eq 0 && grep -qx 'scan_shift: pass' $(2)/sim.log \
	  || { echo "scan_shift: $(1) FAIL (trace exit $$trace, simulation exit $$sim)"; exit 1; }
	@echo "scan_shift: $(1) pass"
endef

# The top's chains 4 to 23 run through the partitions' own netlists.
scan_partition    = --partition $(1)=$(SCAN_DIR)/$(2)/netlist.v,$(BUILD)/$(2)/scan_chains.txt,$(3)
SCAN_TOP_OPTIONS := $(call scan_partition,u_decoder,regbank_decoder,4) \
                    $(call scan_partition,u_slice0,regbank_slice,8) \
                    $(call scan_partition,u_slice1,regbank_slice,12) \
                    $(call scan_partition,u_slice2,regbank_slice,16) \
                    $(call scan_partition,u_slice3,regbank_slice,20)
SCAN_TOP_NETLISTS := $(SCAN_DIR)/regbank_decoder/netlist.v $(SCAN_DIR)/regbank_slice/netlist.v

scan-shift-regbank_slice scan-shift-regbank_decoder: scan-shift-%: $(SCAN_DIR)/cells.v $(SCAN_DIR)/%/netlist.v
	$(call scan_shift_run,$*,$(SCAN_DIR)/$*,$(SCAN_DIR)/$*/netlist.v,$(BUILD)/$*/scan_chains.txt)

scan-shift-regbank: $(SCAN_DIR)/cells.v $(SCAN_DIR)/regbank/netlist.v $(SCAN_TOP_NETLISTS)
	$(call scan_shift_run,regbank,$(SCAN_DIR)/regbank,$(SCAN_DIR)/regbank/netlist.v,$(BUILD)/regbank/scan_chains.txt,$(SCAN_TOP_OPTIONS),$(SCAN_TOP_NETLISTS))

# Every level runs, and the target fails after them where one has failed.
scan-shift:
	@status=0; for level in $(SCAN_LEVELS); do \
	  $(MAKE) --no-print-directory scan-shift-$$level || status=1; \
	done; exit $$status

# ============================================================================
# SLVT share
# ============================================================================

slvt-share: $(foreach level,$(SCAN_LEVELS),$(SCAN_DIR)/$(level)/netlist.v)
	@grep -h '^scan_shift: .* left out' $(foreach level,$(SCAN_LEVELS),$(SCAN_DIR)/$(level)/netlist.log) \
	  | sed 's/^scan_shift:/slvt_share:/'
	@python3 scripts/slvt_share.py --top $(SCAN_DIR)/regbank/netlist.v \
	  $(foreach part,$(SCAN_TOP_NETLISTS),--partition $(part)) \
	  --macro fakeregfile_128x64 --macro fakeregfile_64x64

# ============================================================================
# Bad inputs
# ============================================================================

# Every case must fail its check, and each scan case must fail in the trace
# and in the simulation: the decoder's database with one chain link cut, the
# decoder's chain order with one flop dropped, and a small netlist over the
# SLVT limit.
SCAN_CASES := $(BUILD)/cases/scan
CUT_LINK   := $(SCAN_CASES)/cut_link
DROPPED    := $(SCAN_CASES)/dropped_flop

scan_case_failed = grep -q 'FAIL' $(1)/trace.log && grep -q '^scan_shift: chain .* FAIL' $(1)/sim.log \
  || { echo "scan_shift: $(2) did not fail in both the trace and the simulation"; exit 1; }

scan-cases: $(SCAN_DIR)/cells.v $(SCAN_DIR)/regbank_decoder/netlist.v
	@mkdir -p $(CUT_LINK) $(DROPPED)
	@FINAL_DB=$(BUILD)/regbank_decoder/final.odb CHAINS=$(BUILD)/regbank_decoder/scan_chains.txt \
	  BUILD_DIR=$(CUT_LINK) $(LAYOUT) tests/cases/scan_shift_cut_link.tcl > $(CUT_LINK)/edit.log 2>&1 \
	  || { tail -5 $(CUT_LINK)/edit.log; exit 1; }
	@grep '^scan_shift_cut_link:' $(CUT_LINK)/edit.log
	@DATABASE=$(CUT_LINK)/final.odb NETLIST=$(CUT_LINK)/netlist.v $(LAYOUT) scripts/scan_shift.tcl \
	  > $(CUT_LINK)/netlist.log 2>&1 || { tail -5 $(CUT_LINK)/netlist.log; exit 1; }
	@if $(MAKE) --no-print-directory scan-case-run CASE_FOLDER=$(CUT_LINK) CASE_NETLIST=$(CUT_LINK)/netlist.v \
	    CASE_CHAINS=$(BUILD)/regbank_decoder/scan_chains.txt; then \
	  echo "scan_shift passed tests/cases/scan_shift_cut_link.tcl"; exit 1; fi
	@$(call scan_case_failed,$(CUT_LINK),tests/cases/scan_shift_cut_link.tcl)

	@awk -f tests/cases/scan_shift_dropped_flop.awk $(BUILD)/regbank_decoder/scan_chains.txt > $(DROPPED)/scan_chains.txt
	@if $(MAKE) --no-print-directory scan-case-run CASE_FOLDER=$(DROPPED) \
	    CASE_NETLIST=$(SCAN_DIR)/regbank_decoder/netlist.v CASE_CHAINS=$(DROPPED)/scan_chains.txt; then \
	  echo "scan_shift passed tests/cases/scan_shift_dropped_flop.awk"; exit 1; fi
	@$(call scan_case_failed,$(DROPPED),tests/cases/scan_shift_dropped_flop.awk)

	@python3 scripts/slvt_share.py --top tests/cases/slvt_share_heavy.v > $(SCAN_CASES)/slvt_share.log; \
	  status=$$?; cat $(SCAN_CASES)/slvt_share.log; \
	  test $$status -eq 1 && grep -q '^slvt_share: FAIL, SLVT is' $(SCAN_CASES)/slvt_share.log \
	  || { echo "slvt_share did not fail tests/cases/slvt_share_heavy.v on its share"; exit 1; }
	@echo "scan-cases: every case fails as it must"

.PHONY: scan-case-run
scan-case-run:
	$(call scan_shift_run,regbank_decoder,$(CASE_FOLDER),$(CASE_NETLIST),$(CASE_CHAINS))
