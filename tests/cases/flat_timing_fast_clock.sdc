# ============================================================================
# flat_timing_fast_clock.sdc : a core clock too fast for the trips
# ============================================================================

# At 400 ps no broadcast or return trip fits its cycle, so the flat timing
# script must fail on this case.
create_clock -name core_clk -period 400 [get_ports core_clk]
set_propagated_clock [get_clocks core_clk]
