# ============================================================================
# trips.tcl : broadcast and return trips across the partition row
# ============================================================================

# The partitions' views are written from their placed databases, so a path
# through them is the sum of each level's placed delays: launch and feedthrough
# arcs inside the partitions, the top's wires in the channels, and the
# capturing partition's setup at its tap.
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. .. scripts spare_cells.tcl]

read_db $build/5_place.odb
read_sdc $sdc
source $platform/setRC.tcl
estimate_parasitics -placement

set report $build/5_place.trips.rpt
set stream [open $report w]

# Worst path of a trip, by the pins that it must reach and pass.
proc trip {name to through} {
    global stream
    set paths [find_timing_paths -path_delay max -to $to -through $through -group_path_count 1]
    if {![llength $paths]} {
        error "trips: no path for $name"
    }
    set path [lindex $paths 0]
    set arrival [sta::format_time [$path data_arrival_time] 1]
    set slack [sta::format_time [$path slack] 1]
    set line [format "%-30s %8s %8s  %s" $name $arrival $slack [get_full_name [$path pin]]]
    puts $stream $line
    puts $line
    return $path
}

puts $stream [format "%-30s %8s %8s  %s" trip arrival slack endpoint]

# ---------------------------------------------------------------- broadcast, E3 to E4
trip "broadcast to slice 0"  [get_pins u_slice0/bcast_in*]  [get_pins u_decoder/bcast_out*]
trip "broadcast to slice 3"  [get_pins u_slice3/bcast_in*]  [get_pins u_slice2/bcast_out*]

# Register data pins, unused spares left out
set data_pins {}
set spare_pins {unused 0 used 0}
foreach pin [all_registers -data_pins] {
    set state [spare_pin_state $pin]
    if {$state ne "none"} {
        dict incr spare_pins $state
    }
    if {$state eq "unused"} {
        continue
    }
    lappend data_pins $pin
}
puts "trips: [dict get $spare_pins unused] unused spare data pins left out, [dict get $spare_pins used] used spare data pins kept"
trip "broadcast to the east column" $data_pins [get_pins u_slice3/bcast_out*]

# ---------------------------------------------------------------- return, R1 to R2
trip "return to slice 3"     [get_pins u_slice3/ret_in_*]   [get_pins u_slice3/ret_in_*]
trip "return to slice 0"     [get_pins u_slice0/ret_in_*]   [get_pins u_slice1/ret_out_*]
trip "return to the decoder" [get_pins u_decoder/ret_ctrl*] [get_pins u_slice0/ret_out_ctrl*]
close $stream

foreach name {u_slice3/bcast_in u_slice0/ret_in u_decoder/ret_ctrl} {
    report_checks -path_delay max -to [get_pins $name*] -format full_clock_expanded -fields {fanout cap} \
        >> $report
}
