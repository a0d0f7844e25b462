# ============================================================================
# tools.mk : synthesis and layout tool commands
# ============================================================================

THREADS ?= 8

# ---------------------------------------------------------------- synthesis
# gatesyn runs tools/synth.tcl with the level, its folder, its constraints
# and its sources as words.
SYNTH_TOOL    := gatesyn
SYNTH_VERSION := $(shell $(SYNTH_TOOL) --version 2>/dev/null)
SYNTHESIZE     = THREADS=$(THREADS) $(SYNTH_TOOL) tools/synth.tcl

# ---------------------------------------------------------------- layout
# laypnr takes OpenROAD's Tcl; each stage script runs in a session of its own.
LAYOUT_TOOL    := laypnr
LAYOUT_VERSION := $(shell $(LAYOUT_TOOL) -version 2>/dev/null)
LAYOUT          = $(LAYOUT_TOOL) -threads $(THREADS) -no_init -no_splash -exit
-include tools/sim.mk
-include tools/scan.mk
-include tools/bench_periods.mk
