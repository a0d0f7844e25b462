# ============================================================================
# handoff_sdc.tcl : hand-off constraints read in a plain timer
# ============================================================================

# The constraints run at global scope, so the check keeps its own names in a
# namespace of their own.
namespace eval check {
  variable level  $::env(LEVEL)
  variable corner $::env(CORNER)
  variable mode   $::env(MODE)
  variable sdc_name $::env(SDC_NAME)
  variable dir    $::env(HANDOFF_DIR)
  variable sdc    $dir/${level}_$sdc_name.sdc
  if {[info exists ::env(CHECK_SDC)]} {
    variable sdc $::env(CHECK_SDC)
  }
}

# ---------------------------------------------------------------- libraries
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [dict get {slow SS typical TT fast FF} $check::corner]
foreach vt {L SL R} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
  if {$vt ne "R"} {
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# The top holds the partitions as cells of their hand-off Liberty.
if {[info exists ::env(PARTITION_LIBS)]} {
  foreach lib $::env(PARTITION_LIBS) {
    read_liberty $lib
  }
}

# ---------------------------------------------------------------- design
read_verilog $check::dir/$check::level.v
link_design $check::level
read_spef $check::dir/${check::level}_$check::corner.spef

# ---------------------------------------------------------------- constraints
# Tcl's source is taken away while the file is read, so that constraints
# which still source a file (/opt/signoff/sdc.tcl) fail here even where that
# file is installed.
# The timer's with_output_to_variable swallows errors, so its redirection is
# used directly. A warning fails the check as well, because the timer skips
# a command whose objects it cannot find and only warns.
rename source check::source
proc source {args} {
  error "sources [lindex $args end]"
}

sta::redirect_string_begin
set check::failed [catch {read_sdc $check::sdc} check::error]
set check::messages [sta::redirect_string_end]

rename source {}
rename check::source source

puts -nonewline $check::messages
if {$check::failed} {
  puts "Error: $check::sdc stopped the timer: $check::error"
  exit 1
}
set check::complaints [regexp -all -line -inline {^.*(?:Warning|Error).*$} $check::messages]
if {[llength $check::complaints]} {
  puts "Error: $check::sdc gave [llength $check::complaints] warnings or errors while read"
  exit 1
}
if {![llength [all_clocks]]} {
  puts "Error: $check::sdc defines no clock"
  exit 1
}

# ---------------------------------------------------------------- reference registers
# A port budget counts from the rising clock edge at its reference register.
# OpenSTA passes no rising edge through an ICG whose SE is held at 1 by case
# analysis, and then drops every port delay on that register without a
# warning.
set stream [open $check::sdc]
set check::text [read $stream]
close $stream
set check::references [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $check::text]
if {[llength $check::references] != [regexp -all -- {-reference_pin} $check::text]} {
  puts "Error: $check::sdc names a reference register in a form that this check cannot read"
  exit 1
}
set check::references [lsort -unique $check::references]
set check::dropped 0
foreach check::reference $check::references {
  regexp {\{([^\}]+)\}} $check::reference -> check::name
  set check::pin [get_pins $check::name]
  sta::redirect_string_begin
  report_arrival $check::pin
  set check::arrival [sta::redirect_string_end]
  if {![regexp {\(\S+ \^\) r -?[0-9]} $check::arrival]} {
    puts "Error: reference register $check::name gets no rising clock edge: [string trim $check::arrival]"
    incr check::dropped
  }
}
if {$check::dropped} {
  puts "Error: $check::sdc loses the port delays on $check::dropped reference registers in this timer"
  exit 1
}

# ---------------------------------------------------------------- clocked registers
# A register behind such a gate gets no rising edge either, and its paths are
# then left untimed without a warning. Unused spare flops have their clock
# tied low, so they are left out. A used spare flop is checked as any other.
source [file join [file dirname [info script]] spare_cells.tcl]

set check::unclocked {}
set check::spares    {unused {} used {}}
foreach check::pin [all_registers -edge_triggered -clock_pins] {
  set check::state [spare_pin_state $check::pin]
  if {$check::state ne "none"} {
    dict set check::spares $check::state [get_full_name [get_cells -of_objects $check::pin]] 1
  }
  if {$check::state eq "unused"} {
    continue
  }
  sta::redirect_string_begin
  report_arrival $check::pin
  if {![regexp {\(\S+ \^\) r -?[0-9]} [sta::redirect_string_end]]} {
    lappend check::unclocked [get_full_name $check::pin]
  }
}
puts "sdc: $check::level $check::sdc_name $check::corner [dict size [dict get $check::spares unused]] unused spare cells left out\
  of the register list, [dict size [dict get $check::spares used]] used spare cells kept"
if {[llength $check::unclocked]} {
  puts "Error: $check::sdc leaves [llength $check::unclocked] register clock pins without a rising clock edge in this timer, [lindex $check::unclocked 0] first"
  exit 1
}

# ---------------------------------------------------------------- slack
set check::setup [sta::format_time [sta::worst_slack_cmd max] 2]
set check::hold  [sta::format_time [sta::worst_slack_cmd min] 2]
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set check::unconstrained [regexp -all -line -inline {^  \S+$} [sta::redirect_string_end]]
puts "sdc: $check::level $check::sdc_name $check::corner setup $check::setup hold $check::hold unconstrained [llength $check::unconstrained]"
