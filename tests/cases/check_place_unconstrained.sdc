# ============================================================================
# check_place_unconstrained.sdc : slice constraints missing the operand outputs
# ============================================================================

source constraints/regbank_slice.sdc

# ---------------------------------------------------------------- fault
# The delays of operand0 are dropped, which leaves its outputs unconstrained.
unset_output_delay -clock core_clk [get_ports operand0*]
