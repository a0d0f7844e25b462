# ============================================================================
# flat_timing.tcl : setup and hold across the partition edges
# ============================================================================

source [file join [file dirname [info script]] flat_design.tcl]

set report_dir $::env(FLAT_REPORTS)
file mkdir $report_dir
set report [open $report_dir/timing_$mode.rpt w]
set scenes [lmap scene [sta::scenes] { $scene name }]

# ============================================================================
# Path classes
# ============================================================================

# Data pins of the registers and macros inside one partition instance, or in
# the top when the instance is empty. Unused spare flops are tied low and
# left out, and a used spare flop counts as any register.
source [file join [file dirname [info script]] spare_cells.tcl]

set all_data {}
set spares   {unused {} used {}}
foreach pin [all_registers -data_pins] {
    set state [spare_pin_state $pin]
    if {$state ne "none"} {
        dict set spares $state [get_full_name [get_cells -of_objects $pin]] 1
    }
    if {$state eq "unused"} {
        continue
    }
    lappend all_data $pin
}
puts "flat: $mode [dict size [dict get $spares unused]] unused spare cells left out of the register list,\
    [dict size [dict get $spares used]] used spare cells kept"

# ============================================================================
# Clock edges
# ============================================================================

# A register or macro clock pin without a rising edge leaves its paths
# untimed, and the path search below would skip them without a word. Unused
# spare flops have their clock tied low and are left out.
set clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[spare_pin_state $pin] ne "unused"} {
        lappend clock_pins $pin
    }
}
foreach macro [get_cells -quiet -hierarchical -filter "ref_name =~ fakeregfile*"] {
    foreach pin [get_pins -quiet -of_objects $macro -filter "direction == input"] {
        if {[get_name $pin] in {rclk wclk}} {
            lappend clock_pins $pin
        }
    }
}
set unclocked {}
foreach pin $clock_pins {
    foreach scene $scenes {
        with_output_to_variable text {report_arrival -scene $scene $pin}
        if {![regexp {\(\S+ \^\) r -?[0-9]} $text]} {
            lappend unclocked [get_full_name $pin]
            break
        }
    }
}
puts "flat: $mode [llength $clock_pins] register and macro clock pins, [llength $unclocked] without a rising edge"
if {[llength $unclocked]} {
    error "flat: [llength $unclocked] clock pins get no rising clock edge in mode $mode, such as [lrange $unclocked 0 2]"
}

proc data_pins {instance} {
    global all_data instances
    set kept {}
    foreach pin $all_data {
        set name [get_full_name $pin]
        if {$instance eq ""} {
            set inside 0
            foreach {other -} $instances {
                if {[string match $other/* $name]} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                lappend kept $pin
            }
        } elseif {[string match $instance/* $name]} {
            lappend kept $pin
        }
    }
    return $kept
}

foreach {instance -} $instances {
    set inside($instance) [data_pins $instance]
}
set inside(top) [data_pins ""]

# {name through-lists to} of each long trip. A class with an empty "to"
# takes every endpoint.
set classes {}
for {set q 0} {$q < 4} {incr q} {
    lappend classes "broadcast to slice $q" \
        [list [get_pins u_decoder/bcast_out*] [get_pins u_slice$q/bcast_in*]] $inside(u_slice$q)
}
lappend classes "broadcast to the east column" \
    [list [get_pins u_decoder/bcast_out*] [get_pins u_slice3/bcast_out*]] $inside(top)
for {set q 3} {$q >= 0} {incr q -1} {
    lappend classes "return to slice $q" [list [get_pins u_slice3/ret_in_*] [get_pins u_slice$q/ret_in_*]] \
        $inside(u_slice$q)
}
lappend classes "return to the decoder" [list [get_pins u_slice3/ret_in_*] [get_pins u_decoder/ret_ctrl*]] \
    $inside(u_decoder)
lappend classes "first-lane chain" [list [get_pins u_slice3/chain_out*] [get_pins u_decoder/chain_in*]] \
    $inside(u_decoder)

# Every register and macro pin of each level, whatever the path's start.
foreach {instance -} $instances {
    lappend classes "registers of $instance" {} $inside($instance)
}
lappend classes "registers of the top" {} $inside(top)

# The block's own ports by side.
foreach {side pattern} {
    "south ports" {quad*}
    "west ports"  {issue_* fill_*}
    "east ports"  {return_*}
    "north ports" {ahb_*}
} {
    lappend classes "block $side" [list [get_ports $pattern]] {}
}

# Every other bus across a partition edge, by instance and port name.
foreach {instance -} $instances {
    set buses {}
    foreach pin [get_pins $instance/*] {
        regsub {\[\d+\]$} [get_name $pin] {} bus
        dict lappend buses $bus $pin
    }
    foreach bus [lsort [dict keys $buses]] {
        lappend classes "$instance/$bus" [list [dict get $buses $bus]] {}
    }
}

# ============================================================================
# Worst path of each class
# ============================================================================

proc worst {delay scene throughs to} {
    set options [list -path_delay $delay -scenes $scene -group_path_count 1]
    foreach through $throughs {
        lappend options -through $through
    }
    if {[llength $to]} {
        lappend options -to $to
    }
    set found {}
    foreach path [find_timing_paths {*}$options] {
        if {[$path is_unconstrained]} continue
        if {$found eq "" || [$path slack] < [$found slack]} {
            set found $path
        }
    }
    return $found
}

proc describe {path} {
    if {$path eq ""} {
        return [list "" "" ""]
    }
    list [format %.1f [sta::time_sta_ui [$path slack]]] \
        [get_full_name [$path startpoint]] [get_full_name [$path pin]]
}

set misses 0
puts $report "Flat timing, mode $mode, with each level's extracted parasitics"
puts $report [format "\n%-36s %-5s %9s %9s  %s" class scene setup hold "worst setup path (start, end)"]
foreach {name throughs to} $classes {
    foreach scene $scenes {
        lassign [describe [worst max $scene $throughs $to]] setup start end
        lassign [describe [worst min $scene $throughs $to]] hold
        if {$setup eq "" && $hold eq ""} continue
        foreach slack [list $setup $hold] {
            if {$slack ne "" && $slack < 0} {
                incr misses
            }
        }
        puts $report [format "%-36s %-5s %9s %9s  %s -> %s" $name $scene $setup $hold $start $end]
    }
}

# ============================================================================
# Worst path of each trip
# ============================================================================

# The one-cycle trips between the levels get their worst setup path at the
# slow corner and their worst hold path at the fast corner in full.
close $report
set trips [open $report_dir/timing_${mode}_trips.rpt w]
puts $trips "Worst paths of the trips, mode $mode"
close $trips
foreach {name throughs to} $classes {
    if {![regexp {^(broadcast|return|first-lane)} $name]} continue
    foreach {delay scene} [list max [lindex $scenes 0] min [lindex $scenes end]] {
        set options [list -path_delay $delay -scenes $scene -group_path_count 1 -format full_clock_expanded]
        foreach through $throughs {
            lappend options -through $through
        }
        if {[llength $to]} {
            lappend options -to $to
        }
        set trips [open $report_dir/timing_${mode}_trips.rpt a]
        puts $trips "\n$name, [dict get {max setup min hold} $delay] at $scene"
        close $trips
        report_checks {*}$options >> $report_dir/timing_${mode}_trips.rpt
    }
}
set report [open $report_dir/timing_$mode.rpt a]

# ============================================================================
# Worst paths overall
# ============================================================================

foreach scene $scenes {
    foreach delay {max min} {
        set path [worst $delay $scene {} {}]
        lassign [describe $path] slack
        if {$slack ne "" && $slack < 0} {
            incr misses
        }
        puts [format "flat: %s %s %s worst slack %s" $mode $scene [dict get {max setup min hold} $delay] $slack]
        puts $report "\nWorst [dict get {max setup min hold} $delay] path at $scene"
        close $report
        report_checks -path_delay $delay -scenes $scene -group_path_count 1 -format full_clock_expanded \
            -fields {slew cap fanout} >> $report_dir/timing_$mode.rpt
        set report [open $report_dir/timing_$mode.rpt a]
    }
}
close $report

if {$misses} {
    error "flat: $misses slacks under zero in mode $mode, see $report_dir/timing_$mode.rpt"
}
puts "flat: mode $mode meets setup and hold on every class"
