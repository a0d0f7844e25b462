# ============================================================================
# regbank_decoder.sdc : decoder partition constraints
# ============================================================================

# ---------------------------------------------------------------- mode
# Sign-off names the mode. The flow has none and times the functional clock
# with scan_en free, because an open clock gate under case analysis passes no
# edge and its registers would get no hold repair on their shift paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

# ---------------------------------------------------------------- core_clk
if {$mode eq "shift"} {
  set period 10000.0
} else {
  set period 937.5
}

create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ---------------------------------------------------------------- variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The clause buffer and uniform macros have a typical view only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# ---------------------------------------------------------------- test
if {$mode eq "func"} {
  # Functional mode runs with scan_en low.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Shift mode runs with scan_en high, which opens every clock gate.
  set_case_analysis 1 [get_ports scan_en]
}

# ---------------------------------------------------------------- drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ---------------------------------------------------------------- budgets
# Port delays are in ps of the 937.5 ps cycle in both modes, against the mean
# clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set west_budget      468.75
set north_budget     468.75
set bcast_required   777.5
set return_arrival   620.0
set chain_arrival    748.75

# ---------------------------------------------------------------- west: issue and fill
set west_inputs  [get_ports {issue_valid issue_warp* issue_index* issue_active_mask* fill_valid fill_index* fill_data*}]
set west_outputs [get_ports {issue_ready issue_replay_* issue_blocked* fill_ready}]

set_input_delay  {*}$outside -max $west_budget $west_inputs
set_input_delay  {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max $west_budget $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# ---------------------------------------------------------------- north: reset, scan, top registers
set north_inputs  [get_ports {core_rst_n scan_en scan_in* warp_base* issue_hold debug_request debug_warp* debug_register* debug_lane*}]
set north_outputs [get_ports {scan_out* debug_taken conflict_*}]

set_input_delay  {*}$outside -max $north_budget $north_inputs
set_input_delay  {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max $north_budget $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# ---------------------------------------------------------------- east: partition buses
set_output_delay {*}$outside -max $bcast_required [get_ports bcast_out*]
set_output_delay {*}$outside -min 0 [get_ports bcast_out*]
set_input_delay  {*}$outside -max $return_arrival [get_ports ret_ctrl*]
set_input_delay  {*}$outside -min 0 [get_ports ret_ctrl*]
set_input_delay  {*}$outside -max $chain_arrival [get_ports chain_in*]
set_input_delay  {*}$outside -min 0 [get_ports chain_in*]
