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
# The grade sets the period in ps: 833.3 at 1.2 GHz, 937.5 at 1.0667 GHz.
set grade_period $::env(CORE_CLK_PERIOD)

if {$mode eq "shift"} {
  set period 10000.0
} else {
  set period $grade_period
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
  # Shift mode runs with scan_en high. The case is moved from the port to the
  # register SE pins that it holds at 1, because OpenSTA on the kit's Liberty
  # passes no edge through a clock gate whose SE is held at 1 and would leave
  # every register behind the gate untimed. A netlist before scan insertion
  # has no SE pins and keeps the port case.
  set_case_analysis 1 [get_ports scan_en]
  set scan_en_held {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == SE"] {
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      lappend scan_en_held $pin
    }
  }
  if {[llength $scan_en_held]} {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 $scan_en_held
  }
}

# ---------------------------------------------------------------- drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ---------------------------------------------------------------- budgets
# Port delays are in ps of the grade's cycle in both modes, against the mean
# clock arrival at the registers. The west and north budgets follow the
# period, and the trips to the slices give the rest of each cycle to the
# slices after the decoder's fixed share.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set setup_uncertainty 30.0
set decoder_bcast    130.0
set decoder_chain    100.0

set west_budget      [expr {0.5 * $grade_period}]
set north_budget     [expr {0.5 * $grade_period}]
set bcast_required   [expr {$grade_period - $setup_uncertainty - $decoder_bcast}]
set return_arrival   620.0
set chain_arrival    [expr {$grade_period - $setup_uncertainty - $decoder_chain}]

# Earliest arrivals at FF with the early derate, less 5 ps and a few ps for
# the movement of a rebuild, as make min-delays derives them. chain_in's
# comes from slice 0's own result registers. Without it the decoder builds
# hold cells there that the chain's setup cannot afford.
set chain_earliest   65.0
set return_earliest  160.0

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
set_input_delay  {*}$outside -min $return_earliest [get_ports ret_ctrl*]
set_input_delay  {*}$outside -max $chain_arrival [get_ports chain_in*]
set_input_delay  {*}$outside -min $chain_earliest [get_ports chain_in*]
