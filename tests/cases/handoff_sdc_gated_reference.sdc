# ============================================================================
# handoff_sdc_gated_reference.sdc : slice shift budgets on a gated register
# ============================================================================

# scan_en is held at 1 on the port, so the clock gate of lane 0's temporary 3
# passes no rising edge in OpenSTA, and the result budgets, which count from
# a register behind it, are dropped.
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_propagated_clock [get_clocks core_clk]
set_case_analysis 1 [get_ports scan_en]

set_input_delay 375 -clock [get_clocks {core_clk}] -max -reference_pin [get_pins {u_temps.g_lane[0].g_temp[3].value[13]$_SDFF_PP0_/CLK}] [get_ports {result*}]
set_input_delay 0   -clock [get_clocks {core_clk}] -min -reference_pin [get_pins {u_temps.g_lane[0].g_temp[3].value[13]$_SDFF_PP0_/CLK}] [get_ports {result*}]
