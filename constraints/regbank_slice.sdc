# ============================================================================
# regbank_slice.sdc : lane-slice partition constraints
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

set setup_uncertainty 30.0

create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ---------------------------------------------------------------- variation
set late_derate 1.05
set_timing_derate -early 0.95
set_timing_derate -late $late_derate

# The bank macros have a typical view only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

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
# clock arrival at the registers. The north and south budgets follow the
# period. The passes keep their time at every grade, so the arrivals after
# them and the decoder's share of the chain do too.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set north_budget    [expr {0.5 * $grade_period}]
set south_budget    [expr {0.35 * $grade_period + 46.9}]
set bcast_arrival   505.0
set return_arrival  495.0
set pass_budget     125.0
set chain_pass      110.0
set decoder_chain   100.0
set chain_required  [expr {3 * $chain_pass + $decoder_chain}]

# Earliest arrivals at FF with the early derate, from the first copy on each
# bus (slice 0 for the broadcast, slice 3 for the return), less 5 ps, as make
# min-delays derives them from the routed layouts. Each stands a few ps
# lower, because a rebuild of the other levels moves the arrivals, and just
# high enough that the repair adds no hold cell behind the bus.
set bcast_earliest  24.0
set return_earliest 28.0

# ---------------------------------------------------------------- north: reset, scan, debug
set north_inputs  [get_ports {core_rst_n scan_en scan_in* slice_index*}]
set north_outputs [get_ports {scan_out* debug_data* debug_valid}]

set_input_delay  {*}$outside -max $north_budget $north_inputs
set_input_delay  {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max $north_budget $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# ---------------------------------------------------------------- south: lane quad
set_input_delay  {*}$outside -max $south_budget [get_ports result*]
set_input_delay  {*}$outside -min 0 [get_ports result*]
set_output_delay {*}$outside -max $south_budget [get_ports operand*]
set_output_delay {*}$outside -min 0 [get_ports operand*]

# ---------------------------------------------------------------- west and east: partition buses
set_input_delay  {*}$outside -max $bcast_arrival [get_ports bcast_in*]
set_input_delay  {*}$outside -min $bcast_earliest [get_ports bcast_in*]
set_input_delay  {*}$outside -max $return_arrival [get_ports ret_in_*]
set_input_delay  {*}$outside -min $return_earliest [get_ports ret_in_*]
set_output_delay {*}$outside -max $chain_required [get_ports chain_out*]
set_output_delay {*}$outside -min 0 [get_ports chain_out*]

# ---------------------------------------------------------------- feedthroughs
# The four copies share these budgets, so the arrival of the last copy and the
# need of the first cannot both hold on one path. The passes are bounded alone
# instead. A path from bcast_in or ret_in_* starts at its input delay plus the
# late clock arrival at the reference register, which is the mean arrival
# with the late derate on it, so the bound adds both. With the mean alone the
# pass lost about 10 ps of its budget. The layout flow times the slow and fast
# corners in one session, and the slow corner's arrival sets the bound there.
# Sign-off loads one corner, whose arrival is then taken whatever the name.
set arrival [expr {$late_derate * [mean_clock_arrival core_clk slow]}]

set bound [expr {$bcast_arrival + $pass_budget + $arrival}]
set_max_delay $bound -from [get_ports bcast_in*] -to [get_ports bcast_out*] ;# unregistered broadcast pass, 125 ps a slice

set bound [expr {$return_arrival + $pass_budget + $arrival}]
set_max_delay $bound -from [get_ports ret_in_*] -to [get_ports ret_out_*] ;# unregistered return pass, 125 ps a slice

# chain_in feeds only the pass, so it has no input delay. The bound ends at
# the output delay of chain_out, where the timer also takes off the setup
# uncertainty.
set bound [expr {$chain_pass + $chain_required + $setup_uncertainty}]
set_max_delay $bound -from [get_ports chain_in*] -to [get_ports chain_out*] ;# first-lane chain pass, 110 ps a slice
