# ============================================================================
# bus_plan.mk : generated tables of the bus plan
# ============================================================================

BUS_PLAN_TABLES ?= doc/bus_plan_pins.rst
BUS_PLAN_FLAGS  ?=

# The tables are read from the layouts and flat reports as they stand. No
# layout file is a prerequisite, because its rule would start that stage.
.PHONY: bus-plan
bus-plan:
	python3 scripts/bus_plan.py --build $(BUILD) --section 7 --output $(BUS_PLAN_TABLES) $(BUS_PLAN_FLAGS)
