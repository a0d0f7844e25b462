# ============================================================================
# clock_flat.tcl : flat clock insertion, skew and clock-path slew
# ============================================================================

source [file join [file dirname [info script]] flat_design.tcl]

# ---------------------------------------------------------------- limits
set insertion_limit 595.0
set skew_limit      100.0

set report_dir $::env(FLAT_REPORTS)
file mkdir $report_dir
set report [open $report_dir/clock_$mode.rpt w]
set scenes [lmap scene [sta::scenes] { $scene name }]

# ============================================================================
# Clock network
# ============================================================================

# The clock pins of every register and macro, with the tree above them found
# by walking the timing graph back to the port. Each node is the output pin
# of a clock cell, and parent holds the node above it.
set check_roles {width period setup hold recovery removal skew nochange}

proc clock_input {pin} {
    global check_roles
    set vertex [lindex [$pin vertices] 0]
    set edges [$vertex in_edge_iterator]
    set found ""
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] in $check_roles} continue
        set from [[$edge from] pin]
        if {[sta::is_clock $from]} {
            set found $from
        }
    }
    $edges finish
    return $found
}

# The node above a pin: the driver of its net, through the cell's clock arc
# to the driver of the next net, up to the port.
proc climb {pin} {
    global parent node_pins network
    dict set network [get_full_name $pin] $pin
    set driver [clock_input $pin]
    if {$driver eq ""} {
        return ""
    }
    set name [get_full_name $driver]
    if {[info exists parent($name)]} {
        return $name
    }
    set node_pins($name) $driver
    dict set network $name $driver
    set input [clock_input $driver]
    if {$input eq ""} {
        set parent($name) ""
    } else {
        set parent($name) [climb $input]
    }
    return $name
}

# Early and late arrival of a rising edge of the clock at a pin.
proc arrival {clock scene pin} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return ""
    }
    list $early $late
}

# ============================================================================
# Insertion and skew
# ============================================================================

# The skew of two sinks is the late arrival of one less the early arrival of
# the other, less the pessimism of the part of the tree that they share,
# which is the node where their paths meet. The worst pair under each node
# pairs the latest sink of one branch with the earliest of another.
# Unused spare flops have their clock tied low and are left out. A used
# spare flop is a sink as any register.
source [file join [file dirname [info script]] spare_cells.tcl]

set misses 0
set network {}
set spares {unused {} used {}}
puts $report [format "%-11s %-5s %10s %10s %10s  %s" clock scene sinks insertion skew "latest sink"]

foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    set sinks {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        set state [spare_pin_state $pin]
        if {$state ne "none"} {
            dict set spares $state [get_full_name [get_cells -of_objects $pin]] 1
        }
        if {$state ne "unused"} {
            lappend sinks $pin
        }
    }
    foreach macro [get_cells -quiet -hierarchical -filter "ref_name =~ fakeregfile*"] {
        foreach pin [get_pins -quiet -of_objects $macro -filter "direction == input"] {
            if {[get_name $pin] in {rclk wclk}} {
                lappend sinks $pin
            }
        }
    }
    set sinks [lsort -unique $sinks]

    # A macro clock pin counts for the clock whose port its tree reaches.
    array unset parent
    array unset node_pins
    set source [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    set leaf_of {}
    foreach pin $sinks {
        set leaf [climb $pin]
        set root $leaf
        while {$root ne "" && $parent($root) ne ""} {
            set root $parent($root)
        }
        if {$root eq $source} {
            dict set leaf_of [get_full_name $pin] $leaf
        }
    }

    foreach scene $scenes {
        set unclocked {}
        set latest ""
        set insertion -1e9
        array unset span
        array unset level_late
        dict for {sink node} $leaf_of {
            set times [arrival $clock $scene [get_pins $sink]]
            if {$times eq ""} {
                lappend unclocked $sink
                continue
            }
            lassign $times early late
            set level top
            regexp {^(u_[a-z]+[0-9]*)/} $sink -> level
            lappend level_late($level) $late
            if {$late > $insertion} {
                set insertion $late
                set latest $sink
            }

            # Fold the sink into every node above it: the latest late and the
            # earliest early arrival under each child of the node.
            set child $sink
            while {$node ne ""} {
                if {![info exists span($node,$child)]} {
                    set span($node,$child) [list $late $early]
                    lappend children($node) $child
                } else {
                    lassign $span($node,$child) most least
                    set span($node,$child) [list [expr {max($most, $late)}] [expr {min($least, $early)}]]
                }
                set child $node
                set node $parent($node)
            }
        }
        if {[llength $unclocked]} {
            incr misses
            puts $report "$clock $scene: [llength $unclocked] sinks get no edge, such as [lrange $unclocked 0 2]"
        }

        set skew 0.0
        set skew_at ""
        foreach name [array names children] {
            set branches [lsort -unique $children($name)]
            if {[llength $branches] < 2} continue
            lassign [arrival $clock $scene $node_pins($name)] node_early node_late
            set credit [expr {$node_late - $node_early}]
            foreach first $branches {
                foreach second $branches {
                    if {$first eq $second} continue
                    set pair [expr {[lindex $span($name,$first) 0] - [lindex $span($name,$second) 1] - $credit}]
                    if {$pair > $skew} {
                        set skew $pair
                        set skew_at $name
                    }
                }
            }
        }
        array unset children

        if {$insertion > $insertion_limit || $skew > $skew_limit} {
            incr misses
        }
        puts $report [format "%-11s %-5s %10d %10.1f %10.1f  %s" $clock $scene [dict size $leaf_of] \
            $insertion $skew $latest]

        # Spread of the late arrivals inside each level, and the arrival at
        # each partition's clock pin, against the shares of the skew budget.
        # The trunk lands each level's window at its own place: the spread of
        # the windows' middles is the trunk's part.
        set middles {}
        foreach level [lsort [array names level_late]] {
            set times [lsort -real $level_late($level)]
            lappend middles [expr {([lindex $times 0] + [lindex $times end]) / 2}]
            set pin_arrival ""
            set clock_pin [get_pins -quiet $level/core_clk]
            if {$level ne "top" && [llength $clock_pin]} {
                set pin_arrival [lindex [arrival $clock $scene $clock_pin] 1]
            }
            puts $report [format "    %-10s %5d sinks, late arrival %7.1f to %7.1f ps, spread %5.1f ps%s" $level \
                [llength $times] [lindex $times 0] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}] \
                [expr {$pin_arrival eq "" ? "" : [format ", clock pin %.1f ps" $pin_arrival]}]]
            puts [format "clock: %s %s %s %s spread %.1f ps" $mode $clock $scene $level \
                [expr {[lindex $times end] - [lindex $times 0]}]]
        }
        set middles [lsort -real $middles]
        puts $report [format "    trunk      window middles %7.1f to %7.1f ps, spread %5.1f ps" \
            [lindex $middles 0] [lindex $middles end] [expr {[lindex $middles end] - [lindex $middles 0]}]]
        puts [format "clock: %s %s %s trunk spread %.1f ps" $mode $clock $scene \
            [expr {[lindex $middles end] - [lindex $middles 0]}]]
        puts [format "clock: %s %s %s insertion %.1f ps (limit %.0f), skew %.1f ps (limit %.0f) at %s" \
            $mode $clock $scene $insertion $insertion_limit $skew $skew_limit $skew_at]
    }
}

puts "clock: $mode [dict size [dict get $spares unused]] unused spare cells left out of the clock sinks,\
    [dict size [dict get $spares used]] used spare cells kept"

# ============================================================================
# Clock-path slew
# ============================================================================

# Every constraint file of the levels is read for set_max_transition
# -clock_path. Where one sets it, the slew at every pin of the clock network
# (cell inputs and outputs of the tree, gates and the sinks) is held to it.
set limit ""
foreach file [glob -nocomplain [file join [file dirname [info script]] .. constraints *.sdc]] {
    set stream [open $file]
    foreach line [split [read $stream] "\n"] {
        if {![regexp {^\s*set_max_transition\s+(\S+)\s.*-clock_path} $line -> value]} continue
        if {![string is double -strict $value]} {
            error "clock: cannot read the clock-path slew limit in $file: $line"
        }
        if {$limit eq "" || $value < $limit} {
            set limit $value
            set limit_file [file tail $file]
        }
    }
    close $stream
}
foreach extra [expr {[info exists ::env(FLAT_EXTRA_SDC)] ? $::env(FLAT_EXTRA_SDC) : {}}] {
    set stream [open $extra]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^\s*set_max_transition\s+(\S+)\s.*-clock_path} $line -> value] && ($limit eq "" || $value < $limit)} {
            set limit $value
            set limit_file [file tail $extra]
        }
    }
    close $stream
}

if {$limit eq ""} {
    puts $report "\nNo constraint file sets set_max_transition -clock_path, so no clock-path slew is judged."
    puts "clock: no clock-path slew limit is set in any constraint file"
} else {
    puts $report [format "\nClock-path slew limit %.1f ps from %s, %d pins" $limit $limit_file [dict size $network]]
    foreach scene $scenes {
        set over 0
        set worst 0.0
        set worst_pin ""
        dict for {name pin} $network {
            with_output_to_variable text {report_slews -scenes $scene -digits 3 $pin}
            set slew 0.0
            foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $text] {
                set slew [expr {max($slew, $value)}]
            }
            if {$slew > $limit} {
                incr over
            }
            if {$slew > $worst} {
                set worst $slew
                set worst_pin $name
            }
        }
        if {$worst > $limit} {
            incr misses
        }
        puts $report [format "%-5s worst %.1f ps at %s, %d pins over" $scene $worst $worst_pin $over]
        puts [format "clock: %s %s clock-path slew %.1f ps (limit %.1f) at %s" $mode $scene $worst $limit $worst_pin]
    }
}
close $report

if {$misses} {
    error "clock: $misses misses in mode $mode, see $report_dir/clock_$mode.rpt"
}
puts "clock: mode $mode meets insertion, skew and clock-path slew"
