# ============================================================================
# cts.tcl : top clock trunk, own trees, balance and timing repair
# ============================================================================

set use_corners 1
source [file join [file dirname [info script]] setup.tcl]

read_db $build/5_place.odb
read_sdc $sdc
source $platform/setRC.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set row   0.270

# ============================================================================
# Partition latency
# ============================================================================

# The partitions' timing views give the delay of their own trees from the
# core_clk pin to their registers and macros, early and late, as a table over
# the slew at the pin (a placed view gives a single value). Each table is kept
# as {slews delays} of the rising edge.
proc view_latency {file} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    set at [string first {pin("core_clk")} $text]
    if {$at < 0} {
        error "cts: $file has no core_clk pin"
    }
    set pin [string range $text $at [string first {pin(} $text $at+10]]
    set found {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set start [string first "timing_type : $kind;" $pin]
        if {$start < 0} {
            error "cts: $file gives no $kind at core_clk"
        }
        set table [string range $pin $start end]
        if {![regexp {cell_rise\((\w+)\)[^"]*"([^"]+)"} $table -> template values]} {
            error "cts: $file has no rising delay for $kind"
        }
        set values [split $values ,]
        if {$template eq "scalar"} {
            lappend found [list {0} $values]
            continue
        }
        set start [string first "lu_table_template($template)" $text]
        if {$start < 0 || ![regexp {index_1\("([^"]+)"\)} [string range $text $start $start+300] -> slews]} {
            error "cts: $file has no template $template"
        }
        lappend found [list [split $slews ,] $values]
    }
    return $found
}

# The delay of a table at a slew, interpolated, and held at its ends.
proc table_at {table slew} {
    lassign $table slews values
    if {[llength $slews] == 1 || $slew <= [lindex $slews 0]} {
        return [lindex $values 0]
    }
    for {set index 1} {$index < [llength $slews]} {incr index} {
        set high [lindex $slews $index]
        if {$slew <= $high} {
            set low [lindex $slews $index-1]
            set share [expr {($slew - $low) / ($high - $low)}]
            return [expr {[lindex $values $index-1] + $share * ([lindex $values $index] - [lindex $values $index-1])}]
        }
    }
    return [lindex $values end]
}

foreach partition $partitions {
    foreach corner $corners {
        set latency($partition,$corner) [view_latency $views($partition)/${partition}_$corner.lib]
        puts [format "cts: %-16s tree %.1f to %.1f ps at a sharp edge, in its %s view" $partition \
            [table_at [lindex $latency($partition,$corner) 0] 0] [table_at [lindex $latency($partition,$corner) 1] 0] \
            $corner]
    }
}

# ============================================================================
# Trunk
# ============================================================================

# One spine along the north strip. The root stands under the core_clk pin at
# the middle of the north edge and drives a branch buffer in the middle of
# each half. Every partition's clock pin gets a tap buffer just above it, and
# the top's own registers of each half hang on a tap of that half's branch.
set die_width  [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set strip_y    [ord::dbu_to_microns [[[$block findInst u_slice0] getBBox] yMax]]
set spine_y    [expr {$strip_y + 14 * $row}]
set tap_y      [expr {$strip_y + 2 * $row}]

set clock_port [$block findBTerm core_clk]
set port_box   [$clock_port getBBox]
set root_x     [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]

proc place_clock_cell {name master x y} {
    global block db
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

# A net takes the name of its driver with "_net" added. A net and an instance
# of one name lose their parasitics in sign-off's timer, which then times
# the trunk with no wire.
proc clock_net {name} {
    global block
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    return $net
}

# ---------------------------------------------------------------- sinks of the top
# The top's core_clk registers are split by half at the root. Each half's tap
# stands at the middle of its registers.
set clock_input [$clock_port getNet]
foreach side {west east} {
    set sinks($side) {}
    set sum_x($side) 0.0
    set sum_y($side) 0.0
}
foreach iterm [$clock_input getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    set side [expr {$x < $root_x ? "west" : "east"}]
    lappend sinks($side) $iterm
    set sum_x($side) [expr {$sum_x($side) + $x}]
    set sum_y($side) [expr {$sum_y($side) + $y}]
}

# ---------------------------------------------------------------- taps
# {name x y side master driven}
set taps {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [[$inst findITerm core_clk] getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    lappend taps [list [$inst getName] $x $tap_y [expr {$x < $root_x ? "west" : "east"}] \
        BUFx12f_ASAP7_75t_L [$inst findITerm core_clk]]
}
foreach side {west east} {
    set count [llength $sinks($side)]
    if {!$count} continue
    lappend taps [list top_$side [expr {$sum_x($side) / $count}] [expr {$sum_y($side) / $count}] $side \
        BUFx8_ASAP7_75t_L $sinks($side)]
}

# ---------------------------------------------------------------- root and branches
set root [place_clock_cell clock_trunk_root BUFx16f_ASAP7_75t_L $root_x $spine_y]
[$root findITerm A] connect $clock_input
set root_net [clock_net clock_trunk_root]
[$root findITerm Y] connect $root_net

foreach side {west east} {
    set xs [lmap tap $taps { if {[lindex $tap 3] ne $side} continue; lindex $tap 1 }]
    set branch_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set branch [place_clock_cell clock_trunk_$side BUFx16f_ASAP7_75t_L $branch_x $spine_y]
    [$branch findITerm A] connect $root_net
    set branch_net($side) [clock_net clock_trunk_$side]
    [$branch findITerm Y] connect $branch_net($side)
    puts [format "cts: %s branch at x = %.1f um" $side $branch_x]
}

set tap_nets {}
set trunk_cells {clock_trunk_root clock_trunk_west clock_trunk_east}
foreach tap $taps {
    lassign $tap name x y side master driven
    set cell [place_clock_cell clock_tap_$name $master $x $y]
    [$cell findITerm A] connect $branch_net($side)
    set net [clock_net clock_tap_$name]
    [$cell findITerm Y] connect $net
    foreach iterm $driven {
        $iterm disconnect
        $iterm connect $net
    }
    dict set tap_nets $name $net
    lappend trunk_cells clock_tap_$name
}
detailed_placement

# ============================================================================
# Trees
# ============================================================================

# The top's own register trees grow from their taps, and fabric_clk gets a
# small tree of its own. The trunk and the partitions' taps stay as built.
#
# The tree builder skews sinks for timing up to its skew bound. At 20 ps
# the east tree spread the top's registers over 13.5 ps here, and routing
# added 3.2 ps, since the west tree's long upper nets route on M6 and come
# out about 5 ps earlier than the east tree's against the estimate: 16.7 ps
# flat against the top's 15 ps share (run 211). Bounded at 8 ps, the trees
# spread 5.6 ps here and 8.2 ps routed.
set_wire_rc -clock -layer M5
set tree_nets [list [dict get $tap_nets top_west] [dict get $tap_nets top_east] \
    [[$block findBTerm fabric_clk] getNet]]
clock_tree_synthesis \
    -clk_nets [lmap net $tree_nets { $net getName }] \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -root_buf BUFx12f_ASAP7_75t_L \
    -max_skew 8
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Balance
# ============================================================================

# Every group of sinks (a partition through its tap, or the top's registers of
# one half) is brought to the latest group's flat latency at the slow corner.
# A group's flat latency is the middle of its early and late arrivals at its
# registers, with the partition's own tree added behind its pin. Delay goes in
# as buffers between the branch and the tap.
proc arrival {pin {scene slow}} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "cts: no core_clk arrival at [get_full_name $pin]"
    }
    list $early $late
}

# The slew of a rising edge at a pin, at the slow corner unless named.
proc slew {pin {scene slow}} {
    with_output_to_variable text {report_slews -scenes $scene -digits 3 $pin}
    if {![regexp {([0-9.]+):([0-9.]+)} $text -> low high]} {
        error "cts: no slew at [get_full_name $pin]: $text"
    }
    return $high
}

# {group {early late}} of every group, at the slow corner unless named.
proc group_spans {{scene slow}} {
    global block latency sinks taps
    set spans {}
    foreach tap $taps {
        set name [lindex $tap 0]
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            set pin [get_pins $name/core_clk]
            lassign [arrival $pin $scene] early late
            lassign $latency([[$inst getMaster] getName],$scene) tree_min tree_max
            set slew [slew $pin $scene]
            dict set spans $name [list [expr {$early + [table_at $tree_min $slew]}] \
                [expr {$late + [table_at $tree_max $slew]}]]
            continue
        }
        set early 1e9
        set late -1e9
        foreach iterm $sinks([string range $name 4 end]) {
            lassign [arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $scene] \
                pin_early pin_late
            set early [expr {min($early, $pin_early)}]
            set late  [expr {max($late, $pin_late)}]
        }
        dict set spans $name [list $early $late]
    }
    return $spans
}

proc report_spans {spans stream} {
    puts $stream [format "%-18s %10s %10s %10s" group early late middle]
    dict for {name span} $spans {
        lassign $span early late
        puts $stream [format "%-18s %10.1f %10.1f %10.1f" $name $early $late [expr {($early + $late) / 2}]]
    }
}

# The latest group sets the target. A group within 7 ps of it stays, which
# keeps the groups' middles inside the trunk's 15 ps share once a BUFx2 of
# about 10 ps overshoots. A group that lags by 45 ps or more gets
# one BUFx4 for every 30 ps past the first 15, which stays short of the target
# since a BUFx4 adds about 25 ps there, and a group closer than that gets one
# BUFx2 a round. Every group is timed again
# after each round. The target stays where the first round set it, so a
# group that ends up to one BUFx2 past it does not move the others.
set tolerance 7.0
set pads {}
set pad_groups {}

proc balance {} {
    global block tolerance pads pad_groups
    set spans [group_spans]
    set target -1e9
    dict for {name span} $spans {
        set target [expr {max($target, ([lindex $span 0] + [lindex $span 1]) / 2)}]
    }
    for {set round 1} {$round <= 30} {incr round} {
        set middles [dict map {name span} $spans { expr {([lindex $span 0] + [lindex $span 1]) / 2} }]
        set lagging 0
        dict for {name middle} $middles {
            set lag [expr {$target - $middle}]
            if {$lag <= $tolerance} continue
            incr lagging
            if {$lag >= 45.0} {
                set count  [expr {int(($lag - 15.0) / 30.0)}]
                set master BUFx4_ASAP7_75t_L
            } else {
                set count  1
                set master BUFx2_ASAP7_75t_L
            }
            lassign [[$block findInst clock_tap_$name] getLocation] x y
            for {set index 0} {$index < $count} {incr index} {
                set pad [insert_buffer -buffer_cell $master -load_pins [get_pins clock_tap_$name/A] \
                    -buffer_name clock_pad_$name -net_name clock_pad_net_$name \
                    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
                lappend pads [get_name $pad]
                dict lappend pad_groups $name [get_name $pad]
            }
        }
        if {!$lagging} break
        detailed_placement
        estimate_parasitics -placement
        set spans [group_spans]
    }
    set ::balance_target $target
    puts [format "cts: balanced to %.1f ps in %d rounds, %d pad buffers in all" $target $round [llength $pads]]
    if {$lagging} {
        error "cts: $lagging groups still lag after 30 rounds"
    }
}

# ---------------------------------------------------------------- abutting ports
# A port that abuts a partition pin has no wire and no cell of the top, so
# hold on it rests on the partition's own margin. The port delays count from
# the early arrival at the top's registers and the partition checks at the
# late arrival of its own, and the derate on their separate branches can eat
# that margin at the fast corner. Each partition's clock is then moved, by a
# pad buffer more or less and by the sizes of its tap and pads, to where the
# smaller of its input and output hold on these ports is largest. The views
# read these ports 4 to 8 ps better than flat timing, so 10 ps are kept in
# hand.
set hold_margin 10.0

proc abutting_ports {instance direction} {
    global block
    set found {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne $direction || $net eq "NULL" || ![$net isDoNotTouch]} continue
        foreach iterm [$net getITerms] {
            if {[[$iterm getInst] getName] eq $instance} {
                lappend found [$bterm getName]
                break
            }
        }
    }
    return $found
}

proc worst_hold {from to} {
    set worst ""
    foreach path [find_timing_paths -path_delay min -scenes fast -from $from -to $to -group_path_count 1] {
        set slack [sta::time_sta_ui [$path slack]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# {input output} hold slack of the ports that abut the instance, at the fast
# corner; empty where it has none.
proc port_hold {instance} {
    set inputs  [abutting_ports $instance INPUT]
    set outputs [abutting_ports $instance OUTPUT]
    list [expr {[llength $inputs] ? [worst_hold [get_ports $inputs] [get_pins $instance/*]] : ""}] \
        [expr {[llength $outputs] ? [worst_hold [get_pins $instance/*] [get_ports $outputs]] : ""}]
}

# The flat skew at the slow corner is about the latest late arrival of any
# group less the earliest early one (flat timing reads it 1 to 2 ps less),
# which must stay under the 100 ps limit with 3 ps in hand. A move that takes
# it past that is not made.
set spread_limit 97.0

proc spread {} {
    set latest -1e9
    set earliest 1e9
    dict for {name span} [group_spans] {
        set earliest [expr {min($earliest, [lindex $span 0])}]
        set latest   [expr {max($latest, [lindex $span 1])}]
    }
    expr {$latest - $earliest}
}

# The middles of the groups, where the trunk lands each partition's window
# and the top's own registers, stay within the trunk's 15 ps share, with 1 ps
# in hand.
set middle_limit 14.0

proc middle_spread {} {
    set low 1e9
    set high -1e9
    dict for {name span} [group_spans] {
        set middle [expr {([lindex $span 0] + [lindex $span 1]) / 2}]
        set low  [expr {min($low, $middle)}]
        set high [expr {max($high, $middle)}]
    }
    expr {$high - $low}
}

proc port_score {instance} {
    global hold_margin
    set score 1e9
    foreach slack [port_hold $instance] {
        if {$slack ne ""} {
            set score [expr {min($score, $slack - $hold_margin)}]
        }
    }
    return $score
}

# A move is made in a trial and kept only if the partition's score rises and
# both spreads stay within their limits or shrink.
proc attempt {instance script} {
    global spread_limit middle_limit
    set before [port_score $instance]
    set spread_before [spread]
    set middle_before [middle_spread]
    trial_begin
    uplevel 1 $script
    estimate_parasitics -placement
    set after [port_score $instance]
    set spread_after [spread]
    set middle_after [middle_spread]
    if {$after > $before + 0.1 && ($spread_after <= $spread_limit || $spread_after <= $spread_before)
        && ($middle_after <= $middle_limit || $middle_after <= $middle_before)} {
        trial_keep
        return 1
    }
    trial_undo
    return 0
}

balance

# A BUFx2 pad moves a group by 15 to 20 ps here, so a padded group can end
# past the target by more than the trunk's share. Each group's tap and pads
# then take the sizes, and a group still late by over 7 ps loses its last
# pad, that bring its middle nearest the target.
set tap_sizes {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
    BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set pad_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L \
    BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}

proc group_offset {name} {
    set span [dict get [group_spans] $name]
    expr {([lindex $span 0] + [lindex $span 1]) / 2 - $::balance_target}
}

proc trim_sizes {name} {
    global pad_groups tap_sizes pad_sizes
    set cells [list clock_tap_$name $tap_sizes]
    if {[dict exists $pad_groups $name]} {
        foreach pad [dict get $pad_groups $name] {
            lappend cells $pad $pad_sizes
        }
    }
    foreach {cell sizes} $cells {
        set best_size   [get_property [get_cells $cell] ref_name]
        set best_offset [expr {abs([group_offset $name])}]
        foreach size $sizes {
            replace_cell [get_cells $cell] $size
            estimate_parasitics -placement
            set offset [expr {abs([group_offset $name])}]
            if {$offset < $best_offset - 0.2} {
                set best_size   $size
                set best_offset $offset
            }
        }
        replace_cell [get_cells $cell] $best_size
        estimate_parasitics -placement
    }
}

foreach tap $taps {
    set name [lindex $tap 0]
    set before [group_offset $name]
    trim_sizes $name
    if {[group_offset $name] > 7.0 && [dict exists $pad_groups $name] && [llength [dict get $pad_groups $name]]} {
        set pad [lindex [dict get $pad_groups $name] end]
        remove_buffers [get_cells $pad]
        dict set pad_groups $name [lrange [dict get $pad_groups $name] 0 end-1]
        set pads [lmap kept $pads { if {$kept eq $pad} continue; set kept }]
        estimate_parasitics -placement
        trim_sizes $name
    }
    puts [format "cts: %s %+.1f ps from the target before trimming, %+.1f ps after" $name $before [group_offset $name]]
}
detailed_placement
estimate_parasitics -placement

# Port delays from here on count from the mean register arrival.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The port delays count from the top's own registers, so these are made
# later, one BUFx2 on each of their taps at a time, while some partition's
# outputs have clearly more hold in hand than its inputs and the spread
# allows. Each partition then follows by its own pads.
proc imbalance {} {
    global block taps
    set worst -1e9
    foreach tap $taps {
        set name [lindex $tap 0]
        if {[$block findInst $name] eq "NULL"} continue
        lassign [port_hold $name] input output
        if {$input ne "" && $output ne ""} {
            set worst [expr {max($worst, ($output - $input) / 2)}]
        }
    }
    return $worst
}

for {set step 0} {$step < 4 && [imbalance] > 6.0} {incr step} {
    trial_begin
    set made {}
    foreach side {west east} {
        if {![dict exists $tap_nets top_$side]} continue
        lassign [[$block findInst clock_tap_top_$side] getLocation] x y
        lappend made top_$side [get_name [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L \
            -load_pins [get_pins clock_tap_top_$side/A] -buffer_name clock_pad_top_$side \
            -net_name clock_pad_net_top_$side -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]]
    }
    estimate_parasitics -placement
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    if {[spread] > $spread_limit || [middle_spread] > $middle_limit} {
        trial_undo
        puts [format "cts: the top's registers stay, since a BUFx2 more would spread the groups over %.0f ps or their middles over %.0f ps" \
            $spread_limit $middle_limit]
        break
    }
    trial_keep
    foreach {group pad} $made {
        lappend pads $pad
        dict lappend pad_groups $group $pad
    }
    puts [format "cts: the top's registers one BUFx2 later, imbalance %.1f ps, spread %.1f ps" [imbalance] [spread]]
}

foreach tap $taps {
    set name [lindex $tap 0]
    if {[$block findInst $name] eq "NULL"} continue
    lassign [port_hold $name] input output
    puts [format "cts: %s abutting ports at the fast corner before, hold %s ps in, %s ps out" $name $input $output]

    # earlier by its pads, one at a time, or later by new ones
    while {[dict exists $pad_groups $name] && [llength [dict get $pad_groups $name]]} {
        set pad [lindex [dict get $pad_groups $name] end]
        if {![attempt $name { remove_buffers [get_cells $pad] }]} break
        dict set pad_groups $name [lrange [dict get $pad_groups $name] 0 end-1]
        set pads [lmap kept $pads { if {$kept eq $pad} continue; set kept }]
    }
    for {set added 0} {$added < 3} {incr added} {
        lassign [[$block findInst clock_tap_$name] getLocation] x y
        set made ""
        if {![attempt $name {
            set made [get_name [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L \
                -load_pins [get_pins clock_tap_$name/A] -buffer_name clock_pad_$name -net_name clock_pad_net_$name \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]]
        }]} break
        lappend pads $made
        dict lappend pad_groups $name $made
    }

    # then the size of its tap and of each pad
    foreach size $tap_sizes {
        attempt $name { replace_cell [get_cells clock_tap_$name] $size }
    }
    if {[dict exists $pad_groups $name]} {
        foreach pad [dict get $pad_groups $name] {
            foreach size $pad_sizes {
                attempt $name { replace_cell [get_cells $pad] $size }
            }
        }
    }
    lassign [port_hold $name] input output
    puts [format "cts: %s abutting ports at the fast corner after, hold %s ps in, %s ps out, tap %s" \
        $name $input $output [get_property [get_cells clock_tap_$name] ref_name]]
}
detailed_placement
estimate_parasitics -placement

puts [format "cts: groups spread over %.1f ps, their middles over %.1f ps" [spread] [middle_spread]]

set stream [open $build/6_cts.balance.rpt w]
foreach corner $corners {
    puts $stream "Flat latency of each group at the $corner corner after the balance, ps"
    report_spans [group_spans $corner] $stream
    puts $stream ""
}
close $stream

# ---------------------------------------------------------------- keep
# Repairs may resize or remove buffers that were put in by hand, which would
# undo the balance.
set_dont_touch [get_cells [concat $trunk_cells $pads]]
foreach net [concat [list $root_net $branch_net(west) $branch_net(east)] [dict values $tap_nets]] {
    set_dont_touch [get_nets [$net getName]]
}

# ============================================================================
# Timing repair
# ============================================================================

estimate_parasitics -placement
puts "cts: before repair"
report_worst_slack -max
report_worst_slack -min

# Hold is padded 10 ps past zero at both corners, to cover extraction and the
# flat timing, which reads a partition's paths a few ps worse than its view.
repair_design
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
set stream [open $build/6_cts.balance.rpt a]
foreach corner $corners {
    puts $stream "After timing repair, $corner corner"
    report_spans [group_spans $corner] $stream
    puts $stream ""
}
close $stream

foreach corner $corners {
    puts "cts: $corner"
    report_checks -path_delay max -scenes $corner -format end -group_path_count 1
    report_checks -path_delay min -scenes $corner -format end -group_path_count 1
}
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_clock_latency -include_internal_latency
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build/6_cts.setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $build/6_cts.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/6_cts.limits.rpt
report_design_area

write_db  $build/6_cts.odb
write_def $build/6_cts.def
