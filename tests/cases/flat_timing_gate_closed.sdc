# ============================================================================
# flat_timing_gate_closed.sdc : debug word clock gates held closed
# ============================================================================

# Both enables of slice 2's debug word gates are held at 0, so the registers
# behind them get no clock edge and their paths drop out of the timer without
# a warning. The flat timing script must fail on this case.
foreach gate [get_cells -filter "ref_name =~ ICG*" u_slice2/*u_debug_gate*] {
    set_case_analysis 0 [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
    set_case_analysis 0 [get_pins -of_objects $gate -filter "lib_pin_name == SE"]
}
