# ============================================================================
# eco_paths.tcl : slack of the paths that ECO 2 joins
# ============================================================================

source [file join [file dirname [info script]] flat_design.tcl]

set report_dir $::env(FLAT_REPORTS)
file mkdir $report_dir
set report [open $report_dir/paths_$mode.rpt w]

# ---------------------------------------------------------------- paths
# {name from through to}, each list of pins or ports, empty where free. The
# count takes the decoder's conflict pins, acknowledge_data[0] the read word
# and address_core the AHB address phase. The spare flop of the ECO adds its
# own paths once its clock has left the group's tie.
proc pins {pattern} {
    get_pins -quiet $pattern
}
set paths [list \
    "conflict pins into the count" {} [pins {u_decoder/conflict_*}] [pins {u_core_registers.conflict_count*/D}] \
    "read word into acknowledge_data\[0\]" {} {} [pins {u_core_registers.acknowledge_data?0?*/D}] \
    "AHB address phase into address_core" [get_ports {ahb_haddr* ahb_hready}] {} \
        [pins {u_ahb_slave.address_core*/D}]]
set control [get_pins -quiet spare_50_flop0/CLK]
if {[llength $control] && ![string match spare_*_low [get_full_name [get_nets -of_objects $control]]]} {
    lappend paths "into READ_CONFLICTS" {} {} [get_pins spare_50_flop0/D] \
        "from READ_CONFLICTS" [get_pins spare_50_flop0/CLK] {} {} \
        "scan into READ_CONFLICTS" {} {} [get_pins spare_50_flop0/SI]
}

proc worst {delay scene from through to} {
    set options [list -path_delay $delay -scenes $scene -group_path_count 1]
    if {[llength $from]} {
        lappend options -from $from
    }
    if {[llength $through]} {
        lappend options -through $through
    }
    if {[llength $to]} {
        lappend options -to $to
    }
    set found ""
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
        return {none - -}
    }
    list [format %.1f [expr {[$path slack] * 1e12}]] [get_full_name [[$path startpoint] pin]] \
        [get_full_name [[$path endpoint] pin]]
}

# ---------------------------------------------------------------- report
set failed 0
foreach {name from through to} $paths {
    if {![llength $from] && ![llength $through] && ![llength $to]} {
        puts "paths: $mode $name: no pin matches"
        incr failed
        continue
    }
    lassign [describe [worst max slow $from $through $to]] setup setup_start setup_end
    lassign [describe [worst min fast $from $through $to]] hold hold_start hold_end
    puts [format "paths: %-5s %-38s setup SS %8s ps  hold FF %8s ps  (%s -> %s)" $mode $name $setup $hold \
        $setup_start $setup_end]
    puts $report [format "%-38s setup %8s ps %s -> %s\n%-38s hold  %8s ps %s -> %s" $name $setup $setup_start \
        $setup_end "" $hold $hold_start $hold_end]
    if {$setup eq "none" && $hold eq "none"} {
        incr failed
    }
}
close $report
if {$failed} {
    error "paths: $failed path classes have no constrained path"
}
