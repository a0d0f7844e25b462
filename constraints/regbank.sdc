# ============================================================================
# regbank.sdc : timing constraints of the register bank top
# ============================================================================

set_cmd_units -time ps -capacitance fF

# Sign-off names the mode (func or shift). The flow runs without one and times
# the functional clocks with scan_en and test_mode left free.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}

# ============================================================================
# Clocks
# ============================================================================

# The grade sets the core_clk period in ps: 833.3 at 1.2 GHz, 937.5 at
# 1.0667 GHz. One layout is built at the faster grade and signed off at both.
set grade_period $::env(CORE_CLK_PERIOD)

if {$mode eq "shift"} {
    set core_period   10000.0
    set fabric_period 10000.0
} else {
    set core_period   $grade_period
    set fabric_period 2500.0
}

create_clock -name core_clk   -period $core_period   [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---------------------------------------------------------------- derates
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ============================================================================
# Modes
# ============================================================================

# scan_en and test_mode are static in each sign-off mode. The flow leaves them
# free, because an open clock gate under case analysis passes no edge and its
# registers would then get no hold repair on their shift paths.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]

    # scan_en is moved from the port to the register SE pins that it holds at
    # 1, in this level and in the partitions of a flat session, because
    # OpenSTA on the kit's Liberty passes no edge through a clock gate whose
    # SE is held at 1 and would leave every register behind the gate untimed.
    # A netlist before scan insertion has no SE pins and keeps the port case.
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

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl

set core   [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# ---------------------------------------------------------------- south, lane quads
set south_in  [get_ports {quad*_result0* quad*_result1*}]
set south_out [get_ports {quad*_operand*}]
set_input_delay  {*}$core -max [expr {0.35 * $core_period}] $south_in
set_input_delay  {*}$core -min 0                            $south_in
set_output_delay {*}$core -max [expr {0.35 * $core_period}] $south_out
set_output_delay {*}$core -min 0                            $south_out

# ---------------------------------------------------------------- west, issue and fill
set west_in  [get_ports {issue_valid issue_warp* issue_index* issue_active_mask* fill_valid fill_index* fill_data*}]
set west_out [get_ports {issue_ready issue_replay_* issue_blocked* fill_ready}]
set_input_delay  {*}$core -max [expr {0.45 * $core_period}] $west_in
set_input_delay  {*}$core -min 0                            $west_in
set_output_delay {*}$core -max [expr {0.45 * $core_period}] $west_out
set_output_delay {*}$core -min 0                            $west_out

# ---------------------------------------------------------------- east, returns
set east_in  [get_ports {return_valid return_data* return_mask* return_warp* return_register*}]
set east_out [get_ports {return_ready}]
set_input_delay  {*}$core -max [expr {0.55 * $core_period}] $east_in
set_input_delay  {*}$core -min 0                            $east_in
set_output_delay {*}$core -max [expr {0.55 * $core_period}] $east_out
set_output_delay {*}$core -min 0                            $east_out

# ---------------------------------------------------------------- north, AHB-Lite
set ahb_in  [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay  {*}$fabric -max [expr {0.50 * $fabric_period}] $ahb_in
set_input_delay  {*}$fabric -min 0                              $ahb_in
set_output_delay {*}$fabric -max [expr {0.50 * $fabric_period}] $ahb_out
set_output_delay {*}$fabric -min 0                              $ahb_out

# ---------------------------------------------------------------- north, scan
# Every chain of a partition and the top's chains 0 to 2 shift on core_clk.
# The top's chain 3 holds its fabric_clk registers.
set core_scan_in   {}
set core_scan_out  {}
for {set chain 0} {$chain < 24} {incr chain} {
    if {$chain != 3} {
        lappend core_scan_in  "scan_in\[$chain\]"
        lappend core_scan_out "scan_out\[$chain\]"
    }
}
set core_scan_in    [get_ports $core_scan_in]
set core_scan_out   [get_ports $core_scan_out]
set fabric_scan_in  [get_ports {scan_in[3]}]
set fabric_scan_out [get_ports {scan_out[3]}]

set_input_delay  {*}$core   -max [expr {0.50 * $core_period}]   $core_scan_in
set_input_delay  {*}$core   -min 0                              $core_scan_in
set_output_delay {*}$core   -max [expr {0.50 * $core_period}]   $core_scan_out
set_output_delay {*}$core   -min 0                              $core_scan_out
set_input_delay  {*}$fabric -max [expr {0.50 * $fabric_period}] $fabric_scan_in
set_input_delay  {*}$fabric -min 0                              $fabric_scan_in
set_output_delay {*}$fabric -max [expr {0.50 * $fabric_period}] $fabric_scan_out
set_output_delay {*}$fabric -min 0                              $fabric_scan_out

# ---------------------------------------------------------------- scan enable
# scan_en is timed against core_clk so that its tree stays within one core
# cycle, partitions included. It changes only between shift and capture, so
# it takes a tenth of the period outside. Its paths into the fabric_clk
# registers fall under the crossing bound below. In shift the case holds only
# the register SE pins, so scan_en is timed into the clock gates with the
# share that every port keeps in that mode.
if {$mode eq "flow"} {
    set_input_delay {*}$core -max [expr {0.10 * $core_period}] [get_ports scan_en]
    set_input_delay {*}$core -min 0                            [get_ports scan_en]
} elseif {$mode eq "shift"} {
    set_input_delay {*}$core -max [expr {0.35 * $core_period}] [get_ports scan_en]
    set_input_delay {*}$core -min 0                            [get_ports scan_en]
}

# ============================================================================
# Crossings and asynchronous inputs
# ============================================================================

# The fabric and core halves of the AHB crossings exchange request and
# acknowledge through two-flop synchronizers, and the held address and data
# registers are stable for at least two cycles of the capturing clock before
# they are used. The data path is bounded to one core cycle of the grade, in
# both modes, so that it always settles before the synchronized request, and
# hold does not apply.
set_max_delay $grade_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_max_delay $grade_period -ignore_clock_latency -from [get_clocks core_clk]   -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk]   -to [get_clocks fabric_clk]

# Both reset ports are asynchronous and enter a synchronizer in their own
# domain, or act directly on the registers under test_mode. Their paths are
# bounded to one core cycle, and hold does not apply.
set_max_delay $grade_period -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# Under test_mode the raw resets also reach outputs (ahb_hreadyout) through the
# reset bypass, with no register between. The reset ports are held for all of
# shift and capture, so these port-to-port paths never carry an event.
set_false_path -from [get_ports {core_rst_n fabric_rst_n}] -to [all_outputs]
