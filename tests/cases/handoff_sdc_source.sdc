# ============================================================================
# handoff_sdc_source.sdc : slice budgets that still need the sign-off helper
# ============================================================================

create_clock -name core_clk -period 10000 [get_ports core_clk]
set_propagated_clock [get_clocks core_clk]

source /opt/signoff/sdc.tcl
set_input_delay 375 {*}[at_mean_arrival core_clk] -max [get_ports result*]
set_input_delay 0   {*}[at_mean_arrival core_clk] -min [get_ports result*]
