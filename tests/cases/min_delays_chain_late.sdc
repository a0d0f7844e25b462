# ============================================================================
# min_delays_chain_late.sdc : chain_in minimum delay past the layout
# ============================================================================

# The routed decoder allows about 77 ps at chain_in, so 90 ps must fail.
set_input_delay {*}[at_mean_arrival core_clk] -min 90 [get_ports chain_in*]
