# ============================================================================
# min_delays.tcl : partition minimum input delays against flat hold
# ============================================================================

source [file join [file dirname [info script]] flat_design.tcl]

if {[lmap scene [sta::scenes] { $scene name }] ne "fast"} {
    error "min_delays: load the fast corner alone (CORNER=fast)"
}

set out_dir $::env(MIN_DELAYS_DIR)
file mkdir $out_dir

# Name, level and ports of each bus that carries a minimum input delay
set buses {
    bcast_in  regbank_slice    bcast_in*
    ret_in_*  regbank_slice    ret_in_*
    ret_ctrl  regbank_decoder  ret_ctrl*
    chain_in  regbank_decoder  chain_in*
}

# Worst constrained hold path
proc worst_hold {args} {
    set found {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1 {*}$args] {
        if {[$path is_unconstrained]} continue
        if {$found eq "" || [$path slack] < [$found slack]} {
            set found $path
        }
    }
    return $found
}

# Partition instance of a flat name, or top
proc owner {name} {
    global instances
    foreach {instance -} $instances {
        if {[string match $instance/* $name]} {
            return $instance
        }
    }
    return top
}

# ============================================================================
# Flat margins
# ============================================================================

# ---------------------------------------------------------------- endpoints by instance
# A path through a bus pin counts where it ends inside the same instance.
# The passes carry the bus on to the next copy, whose pins it crosses too.
set data_pins [all_registers -data_pins]
foreach {instance -} $instances {
    set inside($instance) {}
}
foreach pin $data_pins {
    set instance [owner [get_full_name $pin]]
    if {$instance ne "top"} {
        lappend inside($instance) $pin
    }
}

# ---------------------------------------------------------------- worst path at each bus pin
set flat {}
foreach {bus level ports} $buses {
    foreach {instance part} $instances {
        if {$part ne $level} continue
        foreach pin [get_pins $instance/$ports] {
            set path [worst_hold -through $pin -to $inside($instance)]
            if {$path eq ""} continue
            dict set flat $bus $instance [get_name $pin] [list [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
    if {![dict exists $flat $bus]} {
        error "min_delays: no flat hold path ends behind $bus in any copy of $level"
    }
}

# ============================================================================
# Own margins
# ============================================================================

# Each partition alone with its own constraints, first as they stand and then
# with the bus's minimum delay at 0 against core_clk. The difference in slack
# at a port is the minimum delay that the constraints set there.
set own {}
foreach level [lsort -unique [lmap {bus level ports} $buses { set level }]] {
    link_design $level
    read_spef $spef_of($level)
    foreach {name file} $::env(MIN_DELAYS_SDC) {
        if {$name eq $level} {
            read_sdc $file
        }
    }
    set_propagated_clock [all_clocks]
    foreach {name file} [expr {[info exists ::env(MIN_DELAYS_EXTRA_SDC)] ? $::env(MIN_DELAYS_EXTRA_SDC) : {}}] {
        if {$name eq $level} {
            read_sdc $file
        }
    }
    set level_data [all_registers -data_pins]

    # ------------------------------------------------------------ constraints as set, then at 0
    foreach {bus bus_level ports} $buses {
        if {$bus_level ne $level} continue
        set loaded {}
        foreach port [get_ports $ports] {
            set path [worst_hold -from $port -to $level_data]
            if {$path ne ""} {
                dict set loaded [get_name $port] [get_property $path slack]
            }
        }
        set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports $ports]
        foreach port [get_ports $ports] {
            set name [get_name $port]
            set path [worst_hold -from $port -to $level_data]
            if {$path eq "" || ![dict exists $loaded $name]} continue
            set slack [get_property $path slack]
            dict set own $bus $name [list $slack [expr {[dict get $loaded $name] - $slack}] \
                [get_full_name [get_property $path endpoint]]]
        }
        if {![dict exists $own $bus]} {
            error "min_delays: no hold path from $bus in $level alone"
        }
    }
}

# ============================================================================
# Allowed minimum delays
# ============================================================================

# At every pin the flat margin less the own margin is the earliest arrival
# that the partition may assume there. A bus keeps 5 ps under the least of
# them over its pins and copies, because hold inside a partition reads a few
# ps worse flat than alone. Its set value is the largest at any pin.
set margin 5.0
set margins {}
foreach {bus level ports} $buses {
    set bound {}
    set largest {}
    set own_least {}
    dict for {name record} [dict get $own $bus] {
        lassign $record own_slack delay own_end
        if {$largest eq "" || $delay > $largest} {
            set largest $delay
        }
        if {$own_least eq "" || $own_slack < [lindex $own_least 0]} {
            set own_least [list $own_slack $name]
        }
        dict for {instance pins} [dict get $flat $bus] {
            if {![dict exists $pins $name]} continue
            lassign [dict get $pins $name] flat_slack start end
            set allowed [expr {$flat_slack - $own_slack - $margin}]
            if {$bound eq "" || $allowed < [dict get $bound allowed]} {
                set bound [dict create instance $instance pin $name flat $flat_slack own $own_slack \
                    allowed $allowed from [owner $start] start $start end $end own_end $own_end]
            }
        }
    }
    if {$bound eq ""} {
        error "min_delays: no pin of $bus has both a flat and an own hold path"
    }
    dict set bound set $largest
    dict set bound own_least $own_least

    # Worst pin of each copy
    dict for {instance pins} [dict get $flat $bus] {
        set least {}
        dict for {name record} $pins {
            if {$least eq "" || [lindex $record 0] < [lindex $least 0]} {
                set least [list [lindex $record 0] $name]
            }
        }
        dict set bound copies $instance $least
    }
    dict set margins $bus $bound

    puts [format "min_delays: %s %-9s at %-9s flat %+7.1f own %+7.1f allowed %+7.1f set %5.1f" $mode $bus \
        [dict get $bound instance] [dict get $bound flat] [dict get $bound own] [dict get $bound allowed] $largest]
}

# ---------------------------------------------------------------- margins of this mode
set stream [open $out_dir/margins_$mode.tcl w]
puts $stream [list dict set results $mode $margins]
close $stream

# ============================================================================
# Verdict over the modes
# ============================================================================

# Each mode runs in a session of its own, because a session defines its
# corners once. The last mode named in MIN_DELAYS_MODES reads the others'
# margins and judges every bus.
set modes [expr {[info exists ::env(MIN_DELAYS_MODES)] ? $::env(MIN_DELAYS_MODES) : $mode}]
if {$mode ne [lindex $modes end]} {
    exit
}

# ---------------------------------------------------------------- report
set results {}
foreach other $modes {
    source $out_dir/margins_$other.tcl
}

set report $out_dir/min_delays.rpt
set stream [open $report w]
puts $stream "Minimum input delays against flat hold at FF, modes $modes"
puts $stream "Allowed delay: flat margin less own margin at 0 less $margin ps, pin by pin"
puts $stream "Flat layouts: $::env(FLAT_LEVELS)"

# ---------------------------------------------------------------- copies
puts $stream "\nWorst flat hold margin behind each bus, by copy (ps)"
puts $stream [format "%-9s %-6s %-10s %8s  %s" bus mode copy margin pin]
foreach {bus level ports} $buses {
    foreach other $modes {
        dict for {instance least} [dict get $results $other $bus copies] {
            puts $stream [format "%-9s %-6s %-10s %+8.1f  %s" $bus $other $instance {*}$least]
        }
    }
}

# ---------------------------------------------------------------- bus-wide
# The worst flat pin and the worst own pin can be different pins, so
# their difference can overstate the allowed delay. It is shown for
# comparison with the budgets and takes no part in the verdict.
puts $stream "\nBus-wide figures, the worst flat pin against the worst own pin (ps)"
puts $stream [format "%-9s %-6s %8s %-26s %8s %-18s %8s" bus mode flat "flat pin" own "own pin" difference]
foreach {bus level ports} $buses {
    foreach other $modes {
        set record [dict get $results $other $bus]
        set least {}
        dict for {instance copy} [dict get $record copies] {
            if {$least eq "" || [lindex $copy 0] < [lindex $least 0]} {
                set least [list [lindex $copy 0] $instance/[lindex $copy 1]]
            }
        }
        lassign $least flat_slack flat_pin
        lassign [dict get $record own_least] own_slack own_pin
        puts $stream [format "%-9s %-6s %+8.1f %-26s %+8.1f %-18s %+8.1f" $bus $other $flat_slack $flat_pin \
            $own_slack $own_pin [expr {$flat_slack - $own_slack - $margin}]]
    }
}

# ---------------------------------------------------------------- binding pins
# A bus is judged in the mode where its set value comes nearest the allowed
# one. Set values are read to 0.01 ps, since the reference arrival leaves a
# few femtoseconds on the difference.
puts $stream "\nBinding pin of each bus and mode (ps)"
puts $stream [format "%-9s %-6s %-10s %-18s %-10s %8s %8s %8s %6s" bus mode copy pin from flat own allowed set]
set failures 0
set verdicts {}
foreach {bus level ports} $buses {
    set chosen {}
    foreach other $modes {
        set record [dict get $results $other $bus]
        dict set record mode $other
        dict set record set [expr {round([dict get $record set] * 100) / 100.0}]
        puts $stream [format "%-9s %-6s %-10s %-18s %-10s %+8.1f %+8.1f %+8.1f %6.1f" $bus $other \
            {*}[lmap key {instance pin from flat own allowed set} { dict get $record $key }]]
        puts $stream "    flat path [dict get $record start] -> [dict get $record end]"
        puts $stream "    own path  [dict get $record pin] -> [dict get $record own_end]"
        set room [expr {[dict get $record allowed] - [dict get $record set]}]
        if {$chosen eq "" || $room < [dict get $chosen room]} {
            set chosen [dict replace $record room $room]
        }
    }
    if {[dict get $chosen room] < 0} {
        set verdict FAIL
        incr failures
    } else {
        set verdict PASS
    }
    lappend verdicts [format "%-9s %-16s %-10s %-10s %-6s %+8.1f %+8.1f %+8.1f %6.1f  %s" $bus $level \
        [dict get $chosen instance] [dict get $chosen from] [dict get $chosen mode] [dict get $chosen flat] [dict get $chosen own] \
        [dict get $chosen allowed] [dict get $chosen set] $verdict]
}

# ---------------------------------------------------------------- verdict
set heading [format "%-9s %-16s %-10s %-10s %-6s %8s %8s %8s %6s  %s" bus level copy from mode flat own allowed set \
    verdict]
puts $stream "\nVerdict, in the mode with the least room (ps)\n$heading"
puts "min_delays: $heading"
foreach line $verdicts {
    puts $stream $line
    puts "min_delays: $line"
}
close $stream

if {$failures} {
    error "min_delays: $failures buses set a minimum delay over what the layout allows, see $report"
}
puts "min_delays: every minimum input delay is within what the layout allows"
