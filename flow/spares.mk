# ============================================================================
# spares.mk : spare cell and decoder channel checks and pictures
# ============================================================================

# The checks read the final DEFs as they stand, the top with the partitions'
# abstracts for the strip under them. No layout file is a
# prerequisite, because its rule would start that stage, and a missing DEF
# fails the check.
SPARE_DEFS     = $(foreach level,$(PARTITIONS) $(TOP),$(BUILD)/$(level)/final.def)
SPARE_LIMIT   ?= 25
SPARES         = python3 scripts/spares.py --limit $(SPARE_LIMIT) \
                   $(foreach vt,L SL R,--lef $(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                   --block 'fakeregfile*' $(foreach part,$(PARTITIONS),--block $(part) --lef $(BUILD)/$(TOP)/abstracts/$(part).lef)
SPARE_CASES    = $(BUILD)/cases/spares
SPARE_INPUT    = $(BUILD)/regbank_slice/final.def

CHANNEL_JOGS   = python3 scripts/channel_jogs.py --west u_decoder --east u_slice0 \
                   --lef $(BUILD)/$(TOP)/abstracts/regbank_decoder.lef --lef $(BUILD)/$(TOP)/abstracts/regbank_slice.lef \
                   --tech-lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef
CHANNEL_CASES  = $(BUILD)/cases/channel_jogs

.PHONY: spares spares-cases channel-jogs channel-jogs-cases

# ============================================================================
# Spare cells
# ============================================================================

spares:
	$(SPARES) $(SPARE_DEFS)

# ---------------------------------------------------------------- bad inputs
# Each edit of the slice's DEF must fail the check with the message given:
# no spare at all, a spare flop stitched into a chain and used for nothing
# else, a single group left, which puts most cells beyond the limit, and a
# logic input on a spare tie net. The top's DEF without the strip group from
# 140 to 160 um must fail on its empty strip window.
spare_case = \
  awk -f $(1) $(SPARE_INPUT) $(SPARE_INPUT) > $(SPARE_CASES)/$(basename $(notdir $(1))).def \
    || { echo "$(1): the edit fails"; exit 1; }; \
  if $(SPARES) $(SPARE_CASES)/$(basename $(notdir $(1))).def > $(SPARE_CASES)/$(basename $(notdir $(1))).log 2>&1; then \
    echo "$(1): the spare check passes, but must fail"; exit 1; fi; \
  echo "$(1):"; \
  grep -m 3 '^FAIL .*$(2)' $(SPARE_CASES)/$(basename $(notdir $(1))).log \
    || { echo "$(1) does not fail on: $(2)"; tail -3 $(SPARE_CASES)/$(basename $(notdir $(1))).log; exit 1; }

spares-cases:
	@mkdir -p $(SPARE_CASES)
	@$(call spare_case,tests/cases/spares_removed.awk,has no spare group)
	@$(call spare_case,tests/cases/spares_stitched.awk,stands on a scan chain)
	@$(call spare_case,tests/cases/spares_far.awk,cells farther than $(SPARE_LIMIT) um from a whole group with no used cell)
	@$(call spare_case,tests/cases/spares_tie_logic.awk,tie drives .* outside its own group)
	@awk -v from=140 -v to=160 -v below=1.62 -f tests/cases/spares_strip_gap.awk $(BUILD)/$(TOP)/final.def \
	  $(BUILD)/$(TOP)/final.def > $(SPARE_CASES)/spares_strip_gap.def \
	  || { echo "tests/cases/spares_strip_gap.awk: the edit fails"; exit 1; }
	@if $(SPARES) $(SPARE_CASES)/spares_strip_gap.def > $(SPARE_CASES)/spares_strip_gap.log 2>&1; then \
	  echo "tests/cases/spares_strip_gap.awk: the spare check passes, but must fail"; exit 1; fi
	@echo "tests/cases/spares_strip_gap.awk:"
	@grep -m 3 '^FAIL .*strip window .* holds no group' $(SPARE_CASES)/spares_strip_gap.log \
	  || { echo "tests/cases/spares_strip_gap.awk does not fail on an empty strip window"; \
	       tail -3 $(SPARE_CASES)/spares_strip_gap.log; exit 1; }

# ============================================================================
# Decoder to slice 0 channel
# ============================================================================

channel-jogs:
	$(CHANNEL_JOGS) $(BUILD)/$(TOP)/final.def

# ---------------------------------------------------------------- bad input
# The edit puts a jog into the first straight channel net and names that
# net, which the check must then list as jogging.
channel-jogs-cases:
	@mkdir -p $(CHANNEL_CASES)
	@awk -v named=$(CHANNEL_CASES)/jog.net -f tests/cases/channel_jogs_step.awk $(BUILD)/$(TOP)/final.def \
	  > $(CHANNEL_CASES)/step.def || { echo "tests/cases/channel_jogs_step.awk: the edit fails"; exit 1; }
	@if $(CHANNEL_JOGS) $(CHANNEL_CASES)/step.def > $(CHANNEL_CASES)/step.log 2>&1; then \
	  echo "tests/cases/channel_jogs_step.awk: the channel check passes, but must fail"; exit 1; fi
	@echo "tests/cases/channel_jogs_step.awk:"
	@grep -F "jogging $$(cat $(CHANNEL_CASES)/jog.net) " $(CHANNEL_CASES)/step.log \
	  || { echo "tests/cases/channel_jogs_step.awk: net $$(cat $(CHANNEL_CASES)/jog.net) is not listed as jogging"; \
	       tail -3 $(CHANNEL_CASES)/step.log; exit 1; }

# ============================================================================
# Pictures
# ============================================================================

# Placed cells of each level with the spare groups highlighted, and the
# routed wires of the decoder to slice 0 channel.
spare_picture = BUILD_DIR=$(BUILD)/$(1) RESOLUTION=$(2) PICTURE=$@ QT_QPA_PLATFORM=offscreen \
  openroad -no_init -no_splash -exit flow/spares_picture.tcl > $(BUILD)/$(1)/logs/picture_spares.log 2>&1

$(foreach part,$(PARTITIONS),runs/$(part)_spares.png): runs/%_spares.png: $(BUILD)/%/final.def flow/spares_picture.tcl
	$(call spare_picture,$*,0.1)
runs/$(TOP)_spares.png: $(BUILD)/$(TOP)/final.def flow/spares_picture.tcl
	$(call spare_picture,$(TOP),0.25)

runs/$(TOP)_channel.png: $(BUILD)/$(TOP)/final.def flow/top/channel_picture.tcl
	DEF=$< ABSTRACTS=$(BUILD)/$(TOP)/abstracts PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/top/channel_picture.tcl > $(BUILD)/$(TOP)/logs/picture_channel.log 2>&1

.PHONY: spare-pictures
spare-pictures: $(foreach level,$(PARTITIONS) $(TOP),runs/$(level)_spares.png) runs/$(TOP)_channel.png
