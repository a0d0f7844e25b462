# ============================================================================
# eco.tcl : CONFLICT_CONTROL wired from spare cells, metal only
# ============================================================================

set use_corners 1
source [file join [file dirname [info script]] .. top setup.tcl]

read_db $::env(FROZEN_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

# ============================================================================
# Start state
# ============================================================================

proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    return $states
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    lsort $pins
}

set start_cells [cell_states]
set start_nets  {}
foreach net [$block getNets] {
    dict set start_nets [$net getName] [net_pins $net]
}

# ============================================================================
# Lookups
# ============================================================================

proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "eco: no cell $name in the routed top"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    $iterm getNet
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc master_of {inst} {
    [$inst getMaster] getName
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    return $nets
}

# Every copy of a signal through buffers and inverters, as net and polarity
# (1 where the net carries the signal, 0 where it carries its complement).
proc copies {net polarity} {
    set found [list $net $polarity]
    set stack [list $net $polarity]
    while {[llength $stack]} {
        set stack [lassign $stack here sense]
        foreach iterm [$here getITerms] {
            if {![$iterm isInputSignal]} continue
            set cell [$iterm getInst]
            set kind [master_of $cell]
            if {[string match BUF* $kind]} {
                set next $sense
            } elseif {[string match INV* $kind]} {
                set next [expr {!$sense}]
            } else {
                continue
            }
            set output [pin_net $cell Y]
            lappend found $output $next
            lappend stack $output $next
        }
    }
    return $found
}

# A register's value is the complement of its QN pin.
proc register_copies {name} {
    copies [pin_net [find_inst $name] QN] 0
}

proc nets_of {copies polarity} {
    set nets {}
    foreach {net sense} $copies {
        if {$sense == $polarity} {
            lappend nets $net
        }
    }
    return $nets
}

# The copy whose driver stands nearest to a point
proc nearest_net {nets point} {
    set best ""
    set best_distance 1e30
    foreach net $nets {
        set cell [driver $net]
        if {$cell eq ""} continue
        set here [distance [centre $cell] $point]
        if {$here < $best_distance} {
            set best_distance $here
            set best $net
        }
    }
    if {$best eq ""} {
        error "eco: no driven copy among [llength $nets] nets"
    }
    return $best
}

# The cell of a master that reads exactly these nets, one input each
proc cell_reading {kind nets} {
    set wanted [lsort [lmap net $nets { $net getName }]]
    foreach iterm [[lindex $nets 0] getITerms] {
        set cell [$iterm getInst]
        if {![string match $kind [master_of $cell]]} continue
        set read [lsort [lmap net [dict values [input_nets $cell]] { $net getName }]]
        if {$read eq $wanted} {
            return $cell
        }
    }
    error "eco: no $kind cell reads [join $wanted {, }]"
}

# ============================================================================
# Spare groups
# ============================================================================

set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> group cell]} {
        dict set groups $group $cell $inst
    }
}

proc group_centre {group} {
    global groups
    set sum_x 0.0
    set sum_y 0.0
    set cells [dict values [dict get $groups $group]]
    foreach inst $cells {
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [expr {round($sum_x / [llength $cells])}] [expr {round($sum_y / [llength $cells])}]
}

# A spare other than the tie is unused while every input is on its group's
# tie net and no output is connected.
proc spare_unused {group cell} {
    global groups
    set inst [dict get $groups $group $cell]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne "spare_${group}_low"} {
                return 0
            }
        } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

proc group_unused {group} {
    global groups
    foreach cell [dict keys [dict get $groups $group]] {
        if {$cell ne "tie" && ![spare_unused $group $cell]} {
            return 0
        }
    }
    return 1
}

# The nearest unused group to a point. Groups within 15 um of one already in
# use are passed over where another stands within reach, so that a used pair
# leaves no placed cell beyond 25 um of a group with no used cell.
set used_groups {}
proc choose_group {point reach} {
    global groups used_groups dbu
    set candidates {}
    foreach group [dict keys $groups] {
        if {![group_unused $group]} continue
        set centre [group_centre $group]
        set near_used 0
        foreach used $used_groups {
            if {[distance $centre [group_centre $used]] < 15 * $dbu} {
                set near_used 1
            }
        }
        lappend candidates [list $group [distance $centre $point] $near_used]
    }
    set candidates [lsort -real -index 1 $candidates]
    set chosen ""
    foreach candidate $candidates {
        lassign $candidate group span near_used
        if {!$near_used && $span <= $reach * $dbu} {
            set chosen $group
            break
        }
    }
    if {$chosen eq ""} {
        set chosen [lindex $candidates 0 0]
        puts "eco: no group within $reach um stands apart from those in use; group $chosen is taken"
    }
    lappend used_groups $chosen
    return $chosen
}

# A spare taken into use loses dont_touch until its wiring is done, since
# the database refuses to connect a pin of a held cell.
set used_cells {}
proc take {group cell} {
    global groups used_cells
    if {![dict exists $groups $group $cell]} {
        error "eco: group $group has no $cell"
    }
    if {![spare_unused $group $cell]} {
        error "eco: spare_${group}_$cell is in use already"
    }
    set inst [dict get $groups $group $cell]
    dict set used_cells [$inst getName] [list $inst [$inst isDoNotTouch]]
    $inst setDoNotTouch 0
    return $inst
}

proc wire {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

set new_nets {}
proc new_net {name} {
    global block new_nets
    set net [odb::dbNet_create $block eco2_$name]
    if {$net eq "NULL"} {
        error "eco: net eco2_$name could not be created"
    }
    lappend new_nets $net
    return $net
}

# A spare gate: inputs from the given nets, output onto a new net
proc gate {inst inputs name} {
    dict for {pin net} $inputs {
        wire $inst $pin $net
    }
    set output [new_net $name]
    wire $inst Y $output
    return $output
}

# Every load of a net moves onto another
proc move_loads {from to} {
    foreach iterm [$from getITerms] {
        if {![$iterm isInputSignal]} continue
        set cell [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        $iterm disconnect
        [$cell findITerm $pin] connect $to
    }
}

# ============================================================================
# Nets of release 2.0
# ============================================================================

# ---------------------------------------------------------------- AHB side
proc port_net {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [master_of [$iterm getInst]]]} {
            return [pin_net [$iterm getInst] Y]
        }
    }
    return $net
}
foreach bit {2 3 4 5} {
    set haddr($bit) [port_net "ahb_haddr\[$bit\]"]
}

# (haddr[3] | haddr[4]) & haddr[5] rules 0x0020 to 0x003C out of the core
# registers; 0x0020 and 0x0024 come back in through the other terms of the
# decode. The new term keeps 0x0028 in: (haddr[4] | haddr[2]) & the old one.
set ahb_range [cell_reading OA21* [list $haddr(3) $haddr(4) $haddr(5)]]
if {[pin_net $ahb_range B] ne $haddr(5)} {
    error "eco: [$ahb_range getName] does not take haddr\[5\] on B"
}
set ahb_range_net [pin_net $ahb_range Y]
set address_core  [find_inst {u_ahb_slave.address_core$_DFFE_PP_}]

# ---------------------------------------------------------------- core side
set address_2 [register_copies {u_core_registers.access_address[2]$_DFFE_PP_}]
set address_3 [register_copies {u_core_registers.access_address[3]$_DFFE_PP_}]
set address_4 [register_copies {u_core_registers.access_address[4]$_DFFE_PP_}]

# CONFLICT_STATUS's select: both upper terms and the complements of bits 3
# and 2. The upper terms cover bits 15 to 4, with bit 5 high.
set status_select ""
foreach net_3 [nets_of $address_3 0] {
    foreach net_2 [nets_of $address_2 0] {
        foreach iterm [$net_3 getITerms] {
            set cell [$iterm getInst]
            if {![string match AND4* [master_of $cell]]} continue
            set read [dict values [input_nets $cell]]
            if {$net_2 in $read} {
                set status_select $cell
                set upper [lmap net $read { expr {$net eq $net_2 || $net eq $net_3 ? [continue] : $net} }]
            }
        }
    }
}
if {$status_select eq "" || [llength $upper] != 2} {
    error "eco: no select of CONFLICT_STATUS with two upper terms"
}

# The base index decode's term for index 2 is low for bits [4:2] = 010.
set index_2_n ""
foreach net_2 [nets_of $address_2 1] {
    foreach net_3 [nets_of $address_3 0] {
        foreach net_4 [nets_of $address_4 1] {
            if {![catch {cell_reading OR3* [list $net_2 $net_3 $net_4]} cell]} {
                set index_2_n [pin_net $cell Y]
            }
        }
    }
}
if {$index_2_n eq ""} {
    error "eco: no decode of base index 2"
}

set act [pin_net [cell_reading NOR2* [list \
    [pin_net [find_inst {u_core_registers.u_request_sync.data_out$_SDFF_PP0_}] QN] \
    [pin_net [find_inst {u_core_registers.access_pending$_SDFF_PP0_}] QN]]] Y]
set write_n [pin_net [find_inst {u_core_registers.access_write$_DFFE_PP_}] QN]

# ---------------------------------------------------------------- count event
# The event is the decoder's valid with any kind. Its count-only loads are
# those whose cone reaches conflict_count registers alone.
set decoder    [find_inst u_decoder]
set valid      [pin_net $decoder conflict_valid]
set kind_read  [pin_net $decoder {conflict_kind[0]}]
set kinds      [list $valid $valid $valid [pin_net $decoder {conflict_kind[0]}] \
                    [pin_net $decoder {conflict_kind[1]}] [pin_net $decoder {conflict_kind[2]}]]
set event_cell [cell_reading OA33* $kinds]
set count_event [pin_net $event_cell Y]

proc reached_registers {net} {
    set registers {}
    set seen {}
    set stack [list $net]
    while {[llength $stack]} {
        set stack [lassign $stack here]
        if {[dict exists $seen [$here getName]]} continue
        dict set seen [$here getName] 1
        foreach iterm [$here getITerms] {
            if {![$iterm isInputSignal]} continue
            set cell [$iterm getInst]
            if {[string match SDFH* [master_of $cell]]} {
                dict set registers [$cell getName] 1
                continue
            }
            foreach output [$cell getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend stack [$output getNet]
                }
            }
        }
    }
    dict keys $registers
}

proc count_only {net} {
    set registers [reached_registers $net]
    if {![llength $registers]} {
        return 0
    }
    foreach name $registers {
        if {![string match {u_core_registers.conflict_count*} $name]} {
            return 0
        }
    }
    return 1
}

# Down a repeater that feeds the count alone, so that the new gate stands
# among the count's own loads.
set count_loads {}
foreach iterm [$count_event getITerms] {
    if {[$iterm isInputSignal]} {
        set cell [$iterm getInst]
        set output [lindex [lmap pin [$cell getITerms] { expr {[$pin isOutputSignal] ? [$pin getNet] : [continue]} }] 0]
        if {$output ne "" && $output ne "NULL" && [count_only $output]} {
            lappend count_loads $cell
        }
    }
}
if {[llength $count_loads] != 1 || ![string match BUF* [master_of [lindex $count_loads 0]]]} {
    error "eco: the count's loads of [$count_event getName] are not one repeater: [lmap cell $count_loads { $cell getName }]"
}
set count_net [pin_net [lindex $count_loads 0] Y]
if {![count_only $count_net]} {
    error "eco: [$count_net getName] reaches registers other than the count"
}

# ---------------------------------------------------------------- read word
# acknowledge_data[0] loads bit 0 of the read word through A2 and A3 of its
# input gate; the word's old value is 0 for an access to 0x0028.
set acknowledge_0 [find_inst {u_core_registers.acknowledge_data[0]$_DFFE_PP_}]
set load_gate [driver [pin_net $acknowledge_0 D]]
if {![string match AO32* [master_of $load_gate]] || [pin_net $load_gate A2] ne [pin_net $load_gate A3]} {
    error "eco: [$load_gate getName] is not the load gate of acknowledge_data\[0\]"
}
set word_0 [pin_net $load_gate A2]

# ---------------------------------------------------------------- clock and reset
set count_0    [find_inst {u_core_registers.conflict_count[0]$_SDFFE_PP0P_}]
set count_leaf [pin_net $count_0 CLK]
set count_centre [centre $count_0]
set reset_sync [find_inst u_core_reset_sync.u_cell]

puts "eco: 2.0 nets: address range [$ahb_range_net getName], upper terms [lmap net $upper { $net getName }],\
index 2 low [$index_2_n getName], act [$act getName], write low [$write_n getName], count event\
[$count_event getName] into the count as [$count_net getName], read conflict [$kind_read getName],\
read word bit 0 [$word_0 getName], count leaf [$count_leaf getName]"

# ============================================================================
# Groups
# ============================================================================

# The access group stands among the select's inputs and the AHB decode, the
# register group among the count's loads, which its flop and both of its
# outputs' gates join.
set access_point [centre $status_select]
set access_group [choose_group $access_point 20]
set register_point [centre [driver $count_net]]
lassign $register_point rx ry
lassign [centre $load_gate] lx ly
lassign $count_centre cx cy
set register_point [list [expr {($rx + $lx + $cx) / 3}] [expr {($ry + $ly + $cy) / 3}]]
set register_group [choose_group $register_point 25]
puts "eco: access group $access_group at [lmap v [group_centre $access_group] { expr {$v / double($dbu)} }],\
register group $register_group at [lmap v [group_centre $register_group] { expr {$v / double($dbu)} }]"

# ============================================================================
# Wiring
# ============================================================================

# ---------------------------------------------------------------- AHB decode
set decode_term [gate [take $access_group oa21] [list A1 $haddr(4) A2 $haddr(2) B $ahb_range_net] decode_range]
set range_loads [lmap iterm [$ahb_range_net getITerms] { expr {[$iterm isInputSignal] && [$iterm getInst] ne [dict get $groups $access_group oa21] ? $iterm : [continue]} }]
if {[llength $range_loads] != 1} {
    error "eco: [$ahb_range_net getName] has [llength $range_loads] loads besides the new term"
}
set range_load [lindex $range_loads 0]
set range_cell [$range_load getInst]
set range_pin  [[$range_load getMTerm] getName]
$range_load disconnect
[$range_cell findITerm $range_pin] connect $decode_term

# ---------------------------------------------------------------- select and write
set upper_n   [gate [take $access_group nand0] [list A [lindex $upper 0] B [lindex $upper 1]] select_upper_n]
set select    [gate [take $access_group nor0]  [list A $upper_n B $index_2_n] select_control]
set act_n     [gate [take $access_group nand1] [list A $select B $act] select_act_n]
set write     [gate [take $access_group nor1]  [list A $act_n B $write_n] control_write]
set write_n_2 [gate [take $access_group inv0]  [list A $write] control_write_n]

# ---------------------------------------------------------------- register
# The register keeps its value unless written, and resets on D.
set flop       [take $register_group flop0]
set control_qn [new_net control_qn]
wire $flop QN $control_qn
wire $flop CLK $count_leaf
set control    [gate [take $register_group inv0] [list A $control_qn] control]
set data_0     [nearest_net [nets_of [register_copies {u_core_registers.access_data[0]$_DFFE_PP_}] 1] \
                    [group_centre $register_group]]
set reset_n    [nearest_net [nets_of [copies [pin_net $reset_sync Y] 1] 1] [group_centre $register_group]]
set reset      [gate [take $register_group inv1] [list A $reset_n] control_reset]
set next_n     [gate [take $register_group aoi22] [list A1 $write A2 $data_0 B1 $write_n_2 B2 $control] control_next_n]
set next       [gate [take $register_group nor0] [list A $next_n B $reset] control_next]
wire $flop D $next

# ---------------------------------------------------------------- count event
# With READ_CONFLICTS set, a bundle counts only with a read conflict:
# event & (!READ_CONFLICTS | kind[0]), on the count's loads alone.
set counted [new_net count_event]
move_loads $count_net $counted
set counted_gate [take $register_group oa21]
wire $counted_gate A1 $control_qn
wire $counted_gate A2 $kind_read
wire $counted_gate B  $count_net
wire $counted_gate Y  $counted

# ---------------------------------------------------------------- read word
# The term is READ_CONFLICTS & select & act, from the write's own NAND. A
# select with act implies no debug read, so the term is 0 whenever the
# register does not load the read word, as the RTL's mux has it.
set word_and  [gate [take $register_group nor1] [list A $act_n B $control_qn] read_word_term]
set word_term [gate [take $register_group ao21] [list A1 $word_and A2 $control B $word_0] read_word_0]
[$load_gate findITerm A2] disconnect
[$load_gate findITerm A3] disconnect
[$load_gate findITerm A2] connect $word_term
[$load_gate findITerm A3] connect $word_term

# ============================================================================
# Scan
# ============================================================================

# The flop joins the core_clk chain between the pair of linked registers on
# the count's leaf that stands nearest to it.
set flop_centre [centre $flop]
set best ""
set best_distance 1e30
foreach iterm [$count_leaf getITerms] {
    set after [$iterm getInst]
    if {$after eq $flop || ![string match SDFH* [master_of $after]]} continue
    set link [[$after findITerm SI] getNet]
    if {$link eq "NULL"} continue
    set before [driver $link]
    if {$before eq "" || ![string match SDFH* [master_of $before]]} continue
    if {[[$before findITerm CLK] getNet] ne $count_leaf} continue
    set here [expr {[distance [centre $before] $flop_centre] + [distance [centre $after] $flop_centre]}]
    if {$here < $best_distance} {
        set best_distance $here
        set best [list $before $after]
    }
}
if {$best eq ""} {
    error "eco: no scan link between two registers of [$count_leaf getName]"
}
lassign $best chain_before chain_after
wire $flop SI [pin_net $chain_before QN]
wire $flop SE [pin_net $chain_after SE]
wire $chain_after SI $control_qn
puts [format "eco: chain spliced between %s and %s, %.1f um of links" [$chain_before getName] \
    [$chain_after getName] [expr {$best_distance / double($dbu)}]]

set stream [open $::env(FROZEN_CHAINS)]
set lines [split [read $stream] "\n"]
close $stream
set after_line [lsearch -exact $lines "  [$chain_before getName]"]
if {$after_line < 0 || [lindex $lines [expr {$after_line + 1}]] ne "  [$chain_after getName]"} {
    error "eco: [$chain_before getName] and [$chain_after getName] are not neighbours in the chain record"
}
set lines [linsert $lines [expr {$after_line + 1}] "  [$flop getName]"]
for {set line $after_line} {$line >= 0} {incr line -1} {
    if {[regexp {^chain (\d+) } [lindex $lines $line] -> chain_index]} break
}
set header [lsearch -regexp $lines "^$chain_index +\\S+ +\\d+ "]
regexp {^(\d+) +(\S+) +(\d+) +(.*)$} [lindex $lines $header] -> index clock length ends
set length [expr {$length + 1}]
set lines [lreplace $lines $header $header [format "%-6d %-11s %6d  %s" $index $clock $length $ends]]
set stream [open $build/scan_chains.txt w]
puts -nonewline $stream [join $lines "\n"]
close $stream
puts "eco: chain $chain_index now holds $length registers"

# ============================================================================
# Used cells
# ============================================================================

# Every used gate is held again. Each input of a used cell must have left
# the tie.
dict for {name entry} $used_cells {
    lassign $entry inst held
    $inst setDoNotTouch $held
    regexp {^spare_(\d+)_} $name -> group
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] eq "spare_${group}_low")} {
            error "eco: $name/[[$iterm getMTerm] getName] is still tied"
        }
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend pins "[[$iterm getMTerm] getName]=[$net getName]"
        }
    }
    puts "eco: used $name ([master_of $inst]) of group $group, dont_touch [$inst isDoNotTouch]: [join $pins {, }]"
}
puts "eco: [dict size $used_cells] spare cells used in groups [lsort -integer $used_groups]"

# ============================================================================
# Timing before the route
# ============================================================================

set changed_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
        dict set changed_nets $name $net
    }
}
puts "eco: [dict size $changed_nets] nets changed: [lsort [dict keys $changed_nets]]"

proc worst_through {net delay corner} {
    set worst ""
    foreach path [find_timing_paths -through [get_nets [$net getName]] -path_delay $delay -scenes $corner \
                      -group_path_count 1] {
        if {[$path is_unconstrained]} continue
        if {$worst eq "" || [$path slack] < $worst} {
            set worst [$path slack]
        }
    }
    return $worst
}

proc report_changed {stage} {
    global changed_nets sdc
    foreach mode {func shift} {
        set ::env(SIGNOFF_MODE) $mode
        read_sdc $sdc
        set_propagated_clock [all_clocks]
        set worst_hold ""
        dict for {name net} [lsort -stride 2 -index 0 $changed_nets] {
            if {[$net getSigType] eq "CLOCK" || [string match spare_*_low $name]} continue
            set setup [worst_through $net max slow]
            set hold  [worst_through $net min fast]
            puts [format "eco: %s %-5s %-44s setup SS %8s ps  hold FF %8s ps" $stage $mode $name \
                [expr {$setup eq "" ? "none" : [format %.1f [expr {$setup * 1e12}]]}] \
                [expr {$hold eq "" ? "none" : [format %.1f [expr {$hold * 1e12}]]}]]
            if {$hold ne "" && ($worst_hold eq "" || $hold < $worst_hold)} {
                set worst_hold $hold
            }
        }
        puts [format "eco: %s %s least hold at FF on the changed nets %.1f ps" $stage $mode [expr {$worst_hold * 1e12}]]
    }
    unset ::env(SIGNOFF_MODE)
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Route
# ============================================================================

# The changed nets lose their wires, and the incremental global route gives
# them new guides, as it does every net without a detailed wire.
foreach net [dict values $changed_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_changed global

# The router moves the wires of other nets to make way for new ones. Every
# net that keeps its wires is special during the route, so that they stand.
set held_wires {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    $net setSpecial
    dict set held_wires [$net getName] $net
}
puts "eco: [dict size $held_wires] nets hold their wires"

detailed_route \
    -output_drc $build/eco.drc.rpt \
    -bottom_routing_layer M1 \
    -top_routing_layer M7 \
    -verbose 1

# Where a changed net cannot pass a held one, the router leaves a marker.
# The held nets of each marker are freed and the changed ones routed again,
# in at most four more rounds.
set freed {}
for {set round 1} {$round <= 4} {incr round} {
    set stream [open $build/eco.drc.rpt]
    set text [read $stream]
    close $stream
    set names {}
    foreach {all name} [regexp -all -inline {net:(\S+)} $text] {
        if {$name ni {VDD VSS}} {
            dict set names $name 1
        }
    }
    if {![dict size $names]} {
        break
    }
    set again {}
    foreach name [dict keys $names] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        if {[dict exists $held_wires $name]} {
            $net clearSpecial
            dict unset held_wires $name
            dict set freed $name 1
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend again $name
    }
    puts "eco: round $round frees [dict size $freed] held nets and routes [llength $again] again"
    global_route -start_incremental
    global_route -end_incremental
    detailed_route -output_drc $build/eco.drc.rpt -bottom_routing_layer M1 -top_routing_layer M7 -verbose 1
}
puts "eco: [dict size $freed] held nets freed for the router: [lsort [dict keys $freed]]"
dict for {name net} $held_wires {
    $net clearSpecial
}

# ============================================================================
# Timing of the routed change
# ============================================================================

extract_parasitics -ext_model_file $rc_rules
write_spef $build/eco.spef
read_spef $build/eco.spef
report_changed routed

proc worst_slack {delay corner} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
        if {[$path is_unconstrained]} continue
        if {$worst eq "" || [$path slack] < $worst} {
            set worst [$path slack]
        }
    }
    return $worst
}

set through [get_cells [lmap name [dict keys $used_cells] { db_name $name }]]
foreach mode {func shift} {
    set ::env(SIGNOFF_MODE) $mode
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    foreach corner $corners {
        puts [format "eco: %s %s setup %.1f ps, hold %.1f ps" $mode $corner \
            [expr {[worst_slack max $corner] * 1e12}] [expr {[worst_slack min $corner] * 1e12}]]
    }
    foreach delay {max min} {
        set corner [dict get {max slow min fast} $delay]
        report_checks -path_delay $delay -scenes $corner -group_path_count 5 -format full_clock_expanded \
            -through $through > $build/eco.$mode.$delay.rpt
    }
}
unset ::env(SIGNOFF_MODE)
read_sdc $sdc
set_propagated_clock [all_clocks]
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ============================================================================
# Checks and counts
# ============================================================================

set faults [wiring_faults]
if {$faults} {
    error "eco: the wiring check finds $faults faults"
}
detailed_route -check_only -output_drc $build/final.drc.rpt

set added 0
set resized 0
set moved 0
set removed 0
set final_cells [cell_states]
dict for {name state} $final_cells {
    if {![dict exists $start_cells $name]} {
        incr added
        continue
    }
    lassign [dict get $start_cells $name] location orient master_name
    if {$master_name ne [lindex $state 2]} {
        incr resized
    }
    if {$location ne [lindex $state 0] || $orient ne [lindex $state 1]} {
        incr moved
    }
}
dict for {name state} $start_cells {
    if {![dict exists $final_cells $name]} {
        incr removed
    }
}
set rerouted [expr {[dict size $changed_nets] + [llength [lmap name [dict keys $freed] { expr {[dict exists $changed_nets $name] ? [continue] : $name} }]]}]
puts "eco: cells added $added, removed $removed, resized $resized, moved $moved; nets routed again $rerouted"
if {$added || $removed || $resized || $moved} {
    error "eco: the change must leave every cell as it stands"
}

write_db  $build/final.odb
write_def $build/final.def
