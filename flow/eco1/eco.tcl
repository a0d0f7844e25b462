# ============================================================================
# eco.tcl : conflict count added to the routed top
# ============================================================================

set use_corners 1
source [file join [file dirname [info script]] .. top setup.tcl]

read_db $::env(FROZEN_DB)
set block [ord::get_db_block]
set db    [ord::get_db]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

# The names of the new registers, from the resynthesized netlist
source $::env(ECO_REGISTERS)

# ============================================================================
# Start state
# ============================================================================

remove_fillers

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
set start_status {}
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}

# ============================================================================
# Lookups
# ============================================================================

# Names of the routed database escape the brackets of a bus bit.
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

proc master {name} {
    set found [[ord::get_db] findMaster $name]
    if {$found eq "NULL"} {
        error "eco: no cell master $name"
    }
    return $found
}

# A port's own net ends at its input buffer; logic taps the buffer's output.
proc port_net {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    return $net
}

# ============================================================================
# New cells
# ============================================================================

set new_cells {}
set new_nets  {}

proc new_net {name} {
    global block new_nets
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        lappend new_nets $name
    }
    return $net
}

proc new_cell {name master_name} {
    global block new_cells
    set inst [odb::dbInst_create $block [master $master_name] $name]
    if {$inst eq "NULL"} {
        error "eco: cell $name could not be created"
    }
    lappend new_cells $inst
    return $inst
}

proc gate {name master_name inputs} {
    set cell [new_cell $name $master_name]
    dict for {pin net} $inputs {
        [$cell findITerm $pin] connect $net
    }
    set output [new_net ${name}_net]
    [$cell findITerm Y] connect $output
    return $output
}

proc qn {name} {
    pin_net [find_inst $name] QN
}

# A net through its non-inverting repeaters: the copy whose driver stands
# nearest to a point, so that a new load far from the root taps a repeater.
proc nearest_copy {net x y} {
    set best $net
    set driver [driver $net]
    set best_distance 1e30
    if {$driver ne ""} {
        lassign [$driver getLocation] dx dy
        set best_distance [expr {abs($dx - $x) + abs($dy - $y)}]
    }
    set stack [list $net]
    while {[llength $stack]} {
        set stack [lassign $stack here]
        foreach iterm [$here getITerms] {
            if {![$iterm isInputSignal]} continue
            set cell [$iterm getInst]
            if {![string match BUF* [[$cell getMaster] getName]]} continue
            set copy [pin_net $cell Y]
            lassign [$cell getLocation] cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $copy
            }
            lappend stack $copy
        }
    }
    return $best
}

# ---------------------------------------------------------------- where
# The count stands beside the acknowledge_data registers of bits [15:0],
# which its bits feed, 100 to 150 um east of the access registers. Only the
# select, the clear and the event then run that far.
set read_targets {}
set sum_x 0.0
set sum_y 0.0
for {set bit 0} {$bit < 16} {incr bit} {
    set target [find_inst "u_core_registers.acknowledge_data\[$bit\]\$_DFFE_PP_"]
    dict set read_targets $bit $target
    lassign [$target getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set count_x [expr {round($sum_x / 16)}]
set count_y [expr {round($sum_y / 16)}]

# ---------------------------------------------------------------- select
# Register outputs are inverted, so an address bit that must be 0 reads 1.
set address {}
for {set bit 2} {$bit <= 15} {incr bit} {
    dict set address $bit [qn "u_core_registers.access_address\[$bit\]\$_DFFE_PP_"]
}
set pending_n [qn {u_core_registers.access_pending$_SDFF_PP0_}]
set seen_n    [qn {u_core_registers.u_request_sync.data_out$_SDFF_PP0_}]
set write_n   [qn {u_core_registers.access_write$_DFFE_PP_}]

set high_a [gate eco1_select_high_a AND5x1_ASAP7_75t_L [list A [dict get $address 15] B [dict get $address 14] \
    C [dict get $address 13] D [dict get $address 12] E [dict get $address 11]]]
set high_b [gate eco1_select_high_b AND5x1_ASAP7_75t_L [list A [dict get $address 10] B [dict get $address 9] \
    C [dict get $address 8] D [dict get $address 7] E [dict get $address 6]]]
set low    [gate eco1_select_low AND4x1_ASAP7_75t_L [list A $high_a B $high_b C [dict get $address 4] \
    D [dict get $address 3]]]
set ones   [gate eco1_select_ones NOR2x1_ASAP7_75t_L [list A [dict get $address 5] B [dict get $address 2]]]
set act    [gate eco1_act NOR2x1_ASAP7_75t_L [list A $pending_n B $seen_n]]
set load   [gate eco1_count_load AND3x1_ASAP7_75t_L [list A $low B $ones C $act]]
set clear  [gate eco1_count_clear AND2x2_ASAP7_75t_L [list A $load B $write_n]]

# ---------------------------------------------------------------- event
# A bundle counts when its E2 check sets any bit of CONFLICT_STATUS.
set decoder [find_inst u_decoder]
set kinds  [gate eco1_event_kind OR3x1_ASAP7_75t_L [list A [pin_net $decoder {conflict_kind[0]}] \
    B [pin_net $decoder {conflict_kind[1]}] C [pin_net $decoder {conflict_kind[2]}]]]
set event  [gate eco1_event AND2x2_ASAP7_75t_L [list A [pin_net $decoder conflict_valid] B $kinds]]

# ---------------------------------------------------------------- count
# The synchronized core reset as the core registers see it, from its
# repeater nearest to the count
set reset_n [nearest_copy [pin_net [find_inst u_core_reset_sync.u_cell] Y] $count_x $count_y]

set count_flops {}
set count_qn {}
foreach name $eco_registers {
    regexp {\[(\d+)\]} $name -> bit
    set flop [new_cell [db_name $name] SDFHx1_ASAP7_75t_L]
    dict set count_flops $bit $flop
    set output [new_net eco1_count_qn_$bit]
    [$flop findITerm QN] connect $output
    dict set count_qn $bit $output
}
if {[dict size $count_flops] != 16} {
    error "eco: [dict size $count_flops] count registers in the new netlist, 16 expected"
}

# Carries from the inverted outputs: below(i) is 1 while any bit under i is
# 0, and below(16) is the inverted full flag.
set below [dict create 1 [dict get $count_qn 0]]
for {set bit 1} {$bit < 16} {incr bit} {
    dict set below [expr {$bit + 1}] [gate eco1_carry_$bit OR2x2_ASAP7_75t_L \
        [list A [dict get $below $bit] B [dict get $count_qn $bit]]]
}
set clear_n [gate eco1_clear_n INVx1_ASAP7_75t_L [list A $clear]]
set step_n  [gate eco1_step_n NAND3x1_ASAP7_75t_L [list A $event B [dict get $below 16] C $clear_n]]
set step    [gate eco1_step INVx1_ASAP7_75t_L [list A $step_n]]
set keep    [gate eco1_keep AND2x2_ASAP7_75t_L [list A $reset_n B $clear_n]]

# Bit 0 takes the event at a clearing read; the others clear.
set flip_0  [gate eco1_flip_0 XNOR2x1_ASAP7_75t_L [list A [dict get $count_qn 0] B $step]]
set pick_0  [gate eco1_pick_0 AO22x1_ASAP7_75t_L [list A1 $clear A2 $event B1 $clear_n B2 $flip_0]]
set next_0  [gate eco1_next_0 AND2x2_ASAP7_75t_L [list A $reset_n B $pick_0]]
[[dict get $count_flops 0] findITerm D] connect $next_0
for {set bit 1} {$bit < 16} {incr bit} {
    set toggle [gate eco1_toggle_$bit NOR2x1_ASAP7_75t_L [list A $step_n B [dict get $below $bit]]]
    set flip   [gate eco1_flip_$bit XNOR2x1_ASAP7_75t_L [list A [dict get $count_qn $bit] B $toggle]]
    set next   [gate eco1_next_$bit AND2x2_ASAP7_75t_L [list A $keep B $flip]]
    [[dict get $count_flops $bit] findITerm D] connect $next
}
puts "eco: [dict size $count_flops] count registers and their logic"

# ============================================================================
# Read word
# ============================================================================

# The count goes into bits [15:0] of the read word at the acknowledge_data
# registers' inputs. An access to 0x0024 selects nothing else of the word,
# so the old input is 0 there and an OR of the count term suffices.
set load_n [gate eco1_count_load_n INVx1_ASAP7_75t_L [list A $load]]
set read_terms {}
for {set bit 0} {$bit < 16} {incr bit} {
    set target [dict get $read_targets $bit]
    set term [gate eco1_read_term_$bit NOR2x1_ASAP7_75t_L [list A $load_n B [dict get $count_qn $bit]]]
    set old_input [pin_net $target D]
    [$target findITerm D] disconnect
    set input [gate eco1_read_$bit OR2x2_ASAP7_75t_L [list A $old_input B $term]]
    [$target findITerm D] connect $input
    lappend read_terms [list eco1_read_$bit $target]
}

# ============================================================================
# AHB decode
# ============================================================================

# address_core takes 0x0024 as a core register too. While HREADY is low the
# register holds, so the term is gated by HREADY.
set haddr {}
for {set bit 2} {$bit <= 15} {incr bit} {
    dict set haddr $bit [port_net "ahb_haddr\[$bit\]"]
}
set hready [port_net ahb_hready]

set upper_a [gate eco1_decode_upper_a OR5x1_ASAP7_75t_L [list A [dict get $haddr 15] B [dict get $haddr 14] \
    C [dict get $haddr 13] D [dict get $haddr 12] E [dict get $haddr 11]]]
set upper_b [gate eco1_decode_upper_b OR5x1_ASAP7_75t_L [list A [dict get $haddr 10] B [dict get $haddr 9] \
    C [dict get $haddr 8] D [dict get $haddr 7] E [dict get $haddr 6]]]
set zeros   [gate eco1_decode_zeros OR4x1_ASAP7_75t_L [list A $upper_a B $upper_b C [dict get $haddr 4] \
    D [dict get $haddr 3]]]
set ones_n  [gate eco1_decode_ones NAND3x1_ASAP7_75t_L [list A [dict get $haddr 5] B [dict get $haddr 2] C $hready]]
set count_address [gate eco1_decode_count NOR2x1_ASAP7_75t_L [list A $zeros B $ones_n]]

set address_core [find_inst {u_ahb_slave.address_core$_DFFE_PP_}]
set old_input [pin_net $address_core D]
[$address_core findITerm D] disconnect
set term [gate eco1_decode_core OR2x2_ASAP7_75t_L [list A $old_input B $count_address]]
[$address_core findITerm D] connect $term
set decode_cells {eco1_decode_upper_a eco1_decode_upper_b eco1_decode_zeros eco1_decode_ones eco1_decode_count eco1_decode_core}

# ============================================================================
# Clock leaf
# ============================================================================

# The count registers get a leaf buffer of their own on the ungated net that
# feeds the leaf of the acknowledge_data registers nearest to the count, so
# that no existing leaf gains load. The new leaf stands beside that one.
set leaf_driver ""
set best_distance 1e30
dict for {bit target} $read_targets {
    set candidate [driver [pin_net $target CLK]]
    lassign [$candidate getLocation] x y
    set distance [expr {abs($x - $count_x) + abs($y - $count_y)}]
    if {$distance < $best_distance} {
        set best_distance $distance
        set leaf_driver $candidate
    }
}
set parent_net [pin_net $leaf_driver A]
for {set net $parent_net} {[driver $net] ne ""} {set net [pin_net [driver $net] A]} {
    if {![string match BUF* [[[driver $net] getMaster] getName]]} {
        error "eco: [[driver $net] getName] stands between the count's leaf and the clock port"
    }
}
set leaf        [new_cell clkbuf_eco1_conflict_count [[$leaf_driver getMaster] getName]]
[$leaf findITerm A] connect $parent_net
set leaf_net    [new_net clknet_eco1_conflict_count]
[$leaf findITerm Y] connect $leaf_net
dict for {bit flop} $count_flops {
    [$flop findITerm CLK] connect $leaf_net
}
puts "eco: leaf [$leaf getName] ([[$leaf getMaster] getName]) on [$parent_net getName], beside [$leaf_driver getName]"

# ============================================================================
# First positions
# ============================================================================

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set is_new {}
foreach inst $new_cells {
    dict set is_new [$inst getName] 1
}
set position {}

# Sink-end terms start on their register, the decode on address_core, and
# the count with its leaf in the middle of the registers that it feeds
foreach entry $read_terms {
    lassign $entry name target
    dict set position $name [centre $target]
    dict set position [string map {read_ read_term_} $name] [centre $target]
}
foreach name $decode_cells {
    dict set position $name [centre $address_core]
}
dict set position [$leaf getName] [centre $leaf_driver]
set select_cells {eco1_select_high_a eco1_select_high_b eco1_select_low eco1_select_ones eco1_act
    eco1_count_load eco1_count_clear eco1_event_kind eco1_event}
foreach inst $new_cells {
    set name [$inst getName]
    if {![dict exists $position $name] && $name ni $select_cells} {
        dict set position $name [list $count_x $count_y]
    }
}

# The select and the event settle among their inputs: on a net the routed
# top drives, only its driver's pin pulls (a partition's pin, not its
# middle); on a new net, every other pin of the select, but not the count
# far east.
set fixed $position
set free {}
foreach inst $new_cells {
    if {![dict exists $position [$inst getName]]} {
        lappend free $inst
        dict set position [$inst getName] [centre [find_inst {u_core_registers.access_pending$_SDFF_PP0_}]]
    }
}
for {set round 0} {$round < 40} {incr round} {
    foreach inst $free {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {$net eq $leaf_net || $net eq $parent_net} continue
            set is_new_net [expr {[lsearch -exact $new_nets [$net getName]] >= 0}]
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell eq $inst} continue
                set name [$cell getName]
                if {[dict exists $fixed $name]} {
                    continue
                } elseif {[dict exists $is_new $name]} {
                    lassign [dict get $position $name] x y
                } elseif {$is_new_net || [$other isOutputSignal]} {
                    set pin [$other getBBox]
                    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
                    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
                } else {
                    continue
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} {
            dict set position [$inst getName] [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
        }
    }
}

foreach inst $new_cells {
    lassign [dict get $position [$inst getName]] x y
    $inst setLocation $x $y
    $inst setOrient R0
    $inst setPlacementStatus PLACED
}

# ============================================================================
# Scan
# ============================================================================

# The count registers join the chain between two core registers on leaves of
# the same parent, the pair nearest to the count.
set leaves {}
foreach iterm [$parent_net getITerms] {
    if {[$iterm isInputSignal]} {
        dict set leaves [[pin_net [$iterm getInst] Y] getName] 1
    }
}
dict unset leaves [$leaf_net getName]
lassign [dict get $position [$leaf getName]] aim_x aim_y

set best ""
set best_distance 1e30
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $is_new [$inst getName]]} continue
    if {![dict exists $leaves [[pin_net $inst CLK] getName]]} continue
    set scan_net [[$inst findITerm SI] getNet]
    if {$scan_net eq "NULL"} continue
    set previous [driver $scan_net]
    if {$previous eq "" || ![string match SDFH* [[$previous getMaster] getName]]} continue
    if {![dict exists $leaves [[pin_net $previous CLK] getName]]} continue
    if {[llength [$scan_net getITerms]] != 2 && [[$previous findITerm QN] getNet] ne $scan_net} continue
    lassign [centre $inst] x y
    set distance [expr {abs($x - $aim_x) + abs($y - $aim_y)}]
    if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $previous $inst]
    }
}
if {$best eq ""} {
    error "eco: no scan link between two registers of the parent's leaves"
}
lassign $best chain_before chain_after

# Nearest first from the register before
set order {}
set left [dict values $count_flops]
lassign [centre $chain_before] here_x here_y
while {[llength $left]} {
    set best_index 0
    set best_distance 1e30
    set index 0
    foreach flop $left {
        lassign [dict get $position [$flop getName]] x y
        set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best_index $index
        }
        incr index
    }
    set flop [lindex $left $best_index]
    set left [lreplace $left $best_index $best_index]
    lappend order $flop
    lassign [dict get $position [$flop getName]] here_x here_y
}

# scan_en reaches the count registers through a buffer of their own, so
# that the scan_en net of the chain's neighbours gains one load alone.
set scan_enable [pin_net $chain_after SE]
set enable_buffer [new_cell eco1_scan_enable BUFx2_ASAP7_75t_L]
[$enable_buffer findITerm A] connect $scan_enable
set count_enable [new_net eco1_scan_enable_net]
[$enable_buffer findITerm Y] connect $count_enable
set link [pin_net $chain_before QN]
[$chain_after findITerm SI] disconnect
foreach flop $order {
    [$flop findITerm SI] connect $link
    [$flop findITerm SE] connect $count_enable
    set link [pin_net $flop QN]
}
dict set position eco1_scan_enable [dict get $position [$leaf getName]]
$enable_buffer setLocation {*}[dict get $position [$leaf getName]]
$enable_buffer setPlacementStatus PLACED
[$chain_after findITerm SI] connect $link
puts "eco: chain spliced between [$chain_before getName] and [$chain_after getName]"

# The chain record of the routed top, with the count registers in place
set stream [open $::env(FROZEN_CHAINS)]
set chain_text [read $stream]
close $stream
set lines [split $chain_text "\n"]
set after_line [lsearch -exact $lines "  [$chain_before getName]"]
if {$after_line < 0} {
    error "eco: [$chain_before getName] is in no chain of the record"
}
set inserted [lmap flop $order { string cat "  " [$flop getName] }]
set lines [linsert $lines [expr {$after_line + 1}] {*}$inserted]
set chain_index -1
for {set line [expr {$after_line}]} {$line >= 0} {incr line -1} {
    if {[regexp {^chain (\d+) } [lindex $lines $line] -> chain_index]} break
}
set header [lsearch -regexp $lines "^$chain_index +\\S+ +\\d+ "]
regexp {^(\d+ +\S+ +)(\d+)(.*)$} [lindex $lines $header] -> head length tail
set lines [lreplace $lines $header $header [format "%-6d %-11s %6d  %s" $chain_index [lindex $head 1] \
    [expr {$length + 16}] [string trim $tail]]]
set stream [open $build/scan_chains.txt w]
puts -nonewline $stream [join $lines "\n"]
close $stream
puts "eco: chain $chain_index now holds [expr {$length + 16}] registers"

global_connect

# ============================================================================
# Legalization
# ============================================================================

# The layout tool's legalizer shifts locked neighbours by a site or two, so
# each new cell takes the nearest free run of sites itself, and no cell of
# the routed top moves.
proc row_spans {} {
    global block
    set spans {}
    set blocks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend blocks [$inst getBBox]
        }
    }
    foreach row [$block getRows] {
        lassign [$row getOrigin] x y
        set site [[$row getSite] getWidth]
        set height [[$row getSite] getHeight]
        set x_end [expr {$x + [$row getSiteCount] * $site}]
        set clear 1
        foreach box $blocks {
            if {$y < [$box yMax] && $y + $height > [$box yMin] && $x < [$box xMax] && $x_end > [$box xMin]} {
                set clear 0
            }
        }
        if {$clear} {
            lappend spans [list $y $x $x_end $site $height [$row getOrient]]
        }
    }
    return $spans
}

proc occupied {skip} {
    global block
    set taken {}
    foreach inst [$block getInsts] {
        if {[dict exists $skip [$inst getName]] || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y 270} {
            dict lappend taken $y [list [$box xMin] [$box xMax]]
        }
    }
    return $taken
}

proc nearest_site {spans taken width x y} {
    set best ""
    set best_cost 1e30
    foreach span $spans {
        lassign $span row_y row_x row_end site height orient
        set dy [expr {abs($row_y - $y)}]
        if {$dy >= $best_cost} continue
        set busy [lsort -integer -index 0 [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]]
        set gap_start $row_x
        foreach interval [concat $busy [list [list $row_end $row_end]]] {
            lassign $interval busy_start busy_end
            set gap_end [expr {min($busy_start, $row_end)}]
            if {$gap_end - $gap_start >= $width} {
                set want [expr {min(max($x, $gap_start), $gap_end - $width)}]
                set place [expr {$row_x + int(ceil(double($want - $row_x) / $site)) * $site}]
                if {$place + $width > $gap_end} {
                    set place [expr {$place - $site}]
                }
                if {$place >= $gap_start} {
                    set cost [expr {abs($place - $x) + $dy}]
                    if {$cost < $best_cost} {
                        set best_cost $cost
                        set best [list $place $row_y $orient]
                    }
                }
            }
            set gap_start [expr {max($gap_start, $busy_end)}]
        }
    }
    return $best
}

proc legalize {cells} {
    set skip {}
    foreach inst $cells {
        dict set skip [$inst getName] 1
    }
    set spans [row_spans]
    set taken [occupied $skip]
    set far 0
    foreach inst $cells {
        lassign [$inst getLocation] x y
        set width [[$inst getMaster] getWidth]
        set spot [nearest_site $spans $taken $width $x $y]
        if {$spot eq ""} {
            error "eco: no free sites for [$inst getName]"
        }
        lassign $spot place row_y orient
        $inst setOrient $orient
        $inst setLocation $place $row_y
        $inst setPlacementStatus PLACED
        dict lappend taken $row_y [list $place [expr {$place + $width}]]
        set far [expr {max($far, abs($place - $x) + abs($row_y - $y))}]
    }
    return [expr {$far / 1000.0}]
}

proc unplaced_new {} {
    global block start_status legal
    set cells {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_status $name] || [dict exists $legal $name]} continue
        lappend cells $inst
    }
    return $cells
}

set legal {}
set far [legalize $new_cells]
foreach inst $new_cells {
    dict set legal [$inst getName] 1
}
check_placement -verbose

puts [format "eco: new cells legalized at most %.1f um from their first positions" $far]

# ============================================================================
# Repair on the changed nets
# ============================================================================

# Every existing cell, and every net that the change does not touch, is held,
# so that repair buffers and sizes the new nets and cells alone.
set changed_nets {}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed_nets [$net getName] 1
        }
    }
}
foreach name [list [$chain_after getName] [$address_core getName]] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed_nets [$net getName] 1
        }
    }
}
foreach entry $read_terms {
    lassign $entry name target
    dict set changed_nets [[pin_net $target D] getName] 1
}

set held_cells {}
set held_nets  {}
foreach inst [$block getInsts] {
    if {[dict exists $is_new [$inst getName]] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend held_cells $inst
}
foreach net [$block getNets] {
    if {[dict exists $changed_nets [$net getName]] || [$net isDoNotTouch]} continue
    if {[$net getSigType] in {POWER GROUND}} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}

# Clock, leaf and scan_en nets stay as built
foreach net [list $parent_net $leaf_net $scan_enable] {
    $net setDoNotTouch 1
}
$leaf setDoNotTouch 1

# New nets that run far, most of them from the count to the acknowledge_data
# registers 100 to 150 um east, keep to M2 to M5. The clock trunk runs along
# the north strip on M6, and these nets beside it on M6 and M7 added enough
# coupling to make the west trunk 13 ps slower, so the trunk spread rose from
# 13.7 to 19.9 ps and the top's register spread to 31.1 ps.
proc net_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] < 2} {
        return 0
    }
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc long_new_nets {} {
    global block start_nets
    set long {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [dict exists $start_nets [$net getName]]} continue
        if {[net_span $net] > 40 * [$block getDbUnitsPerMicron]} {
            lappend long [$net getName]
        }
    }
    return $long
}

set long [long_new_nets]
puts "eco: [llength $long] long new nets on M2 to M5"
route_nets_on_layers M2-M5 [get_nets $long]

global_route -start_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 8
set_dont_use $delay_cells

# Repair places its buffers legally by moving neighbours a site or two.
# Those go back, and every new cell is placed again, those placed before
# first, each staying where it stands if it still fits.
set restored 0
dict for {name state} $start_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [string match FILLER* [lindex $state 2]]} continue
    if {[list [$inst getLocation] [$inst getOrient]] ne [lrange $state 0 1]} {
        $inst setOrient [lindex $state 1]
        $inst setLocation {*}[lindex $state 0]
        incr restored
    }
}
puts "eco: $restored cells that repair moved put back"
set repair_cells [unplaced_new]

# Repair names its buffers as it does in the flow; here they take the ECO's
# prefix, so that the sign-off's list of new cells can name them.
set serial 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $repair_cells] {
    $inst rename eco1_repair_$serial
    incr serial
}
set far [legalize [concat $new_cells $repair_cells]]
puts [format "eco: %d repair cells added; new cells legalized at most %.1f um from where they stood" [llength $repair_cells] $far]
check_placement -verbose
set long [long_new_nets]
puts "eco: [llength $long] long new nets on M2 to M5 after repair"
route_nets_on_layers M2-M5 [get_nets $long]
global_route -end_incremental

foreach inst $held_cells {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
foreach net [list $parent_net $leaf_net $scan_enable] {
    $net setDoNotTouch 0
}
$leaf setDoNotTouch 0

# ============================================================================
# Routing of the changed nets
# ============================================================================

# A net is routed again when its pins changed, or when one of its cells was
# sized or placed by repair.
set rerouted 0
set end_cells [cell_states]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set changed [expr {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]}]
    if {!$changed} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "eco: $rerouted nets to route"

# The router moves the wires of other nets to make way for new ones, those
# of the clock trunk too, which made every clock arrive up to 10 ps later.
# Every net that keeps its wires is marked special for the route, so that
# they stand as they are, and is unmarked after it.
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

# Where a new wire cannot pass a held one, the router leaves a marker. The
# held nets of the markers are freed, so that the router may move them, and
# the new nets of the markers are routed again from scratch, in at most four
# more rounds.
# Where a marker between new nets alone outlasts the first round, the held
# signal nets of the cells within 1 um of it are freed too, since their wires
# close the ways in.
proc cells_near {box} {
    global block
    lassign $box x1 y1 x2 y2
    set dbu [$block getDbUnitsPerMicron]
    set found {}
    foreach inst [$block getInsts] {
        set cell [$inst getBBox]
        if {[$cell xMax] < ($x1 - 1.0) * $dbu || [$cell xMin] > ($x2 + 1.0) * $dbu} continue
        if {[$cell yMax] < ($y1 - 1.0) * $dbu || [$cell yMin] > ($y2 + 1.0) * $dbu} continue
        lappend found $inst
    }
    return $found
}

set freed {}
for {set round 1} {$round <= 4} {incr round} {
    set stream [open $build/eco.drc.rpt]
    set text [read $stream]
    close $stream
    set names {}
    foreach marker [regexp -all -inline {srcs:[^\n]*\n\s*bbox = \([^\n]*} $text] {
        set marker_nets {}
        foreach {all name} [regexp -all -inline {net:(\S+)} $marker] {
            if {$name ni {VDD VSS}} {
                dict set names $name 1
                lappend marker_nets $name
            }
        }
        if {$round == 1} continue
        if {[llength [lmap name $marker_nets { expr {[dict exists $held_wires $name] ? $name : [continue]} }]]} continue
        if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $marker -> x1 y1 x2 y2]} continue
        foreach inst [cells_near [list $x1 $y1 $x2 $y2]] {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                if {[dict exists $held_wires [$net getName]]} {
                    dict set names [$net getName] 1
                }
            }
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
        } else {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            lappend again $name
        }
    }
    puts "eco: round $round frees [expr {[dict size $names] - [llength $again]}] held nets and routes [llength $again] again"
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
            -through [get_cells {eco1_* u_core_registers.conflict_count*}] > $build/eco.$mode.$delay.rpt
    }
}
unset ::env(SIGNOFF_MODE)
read_sdc $sdc
set_propagated_clock [all_clocks]
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ============================================================================
# Fill and checks
# ============================================================================

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL \
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose

set faults [wiring_faults]
if {$faults} {
    error "eco: the wiring check finds $faults faults"
}
detailed_route -check_only -output_drc $build/final.drc.rpt

# ============================================================================
# Counts
# ============================================================================

set added 0
set resized 0
set moved 0
set removed 0
set final_cells [cell_states]
dict for {name state} $final_cells {
    if {[string match FILLER* [lindex $state 2]]} continue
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
    if {[string match FILLER* [lindex $state 2]]} continue
    if {![dict exists $final_cells $name]} {
        incr removed
    }
}
puts "eco: cells added $added, removed $removed, resized $resized, moved $moved; nets routed again $rerouted"

report_design_area
write_db  $build/final.odb
write_def $build/final.def
