# ============================================================================
# handoff_sdc_gated_registers.sdc : slice shift with scan_en held at the port
# ============================================================================

# The budgets count from an ungated register, but every register behind a
# clock gate gets no rising edge in OpenSTA while scan_en is held at 1 on the
# port, so its shift paths go untimed.
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_propagated_clock [get_clocks core_clk]
set_case_analysis 1 [get_ports scan_en]

set_input_delay 375 -clock [get_clocks {core_clk}] -max -reference_pin [get_pins {u_write.line_target[1][3]$_DFF_P_/CLK}] [get_ports {result*}]
set_input_delay 0   -clock [get_clocks {core_clk}] -min -reference_pin [get_pins {u_write.line_target[1][3]$_DFF_P_/CLK}] [get_ports {result*}]
