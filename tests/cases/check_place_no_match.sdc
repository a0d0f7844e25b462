# ============================================================================
# check_place_no_match.sdc : slice constraints with a misspelt port
# ============================================================================

source constraints/regbank_slice.sdc

# ---------------------------------------------------------------- fault
# slice_idx names no port, so this delay applies to nothing.
set_input_delay -clock core_clk -max 100 [get_ports slice_idx*]
