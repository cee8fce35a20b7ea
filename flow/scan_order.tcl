# Scan chain order by clock leaf, and delay cells on the links that miss hold

# A link between two leaves of the tree carries their skew and the on-chip
# variation of every buffer below the point where the leaves part, which
# pessimism removal only gives back down to that point. Once the tree is
# built, each chain is therefore ordered again so that its neighbours share
# a leaf net wherever it can.
set block [ord::get_db_block]
set db [ord::get_db]

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Chains as stitched, traced from each scan input port. The chain file of
# an earlier run of this stage may hold another order, so it is not read.
proc scan_load {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Placement repair can buffer a flop's output, the next scan input among
# its loads, so the links are also followed through buffers.
proc scan_load_behind {net {depth 0}} {
    set loads [scan_load $net]
    if {$depth >= 4} {
        return $loads
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A"
                && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set output [[[$iterm getInst] findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend loads {*}[scan_load_behind $output [expr {$depth + 1}]]
            }
        }
    }
    return $loads
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set traced 0
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    for {set depth 0} {$depth < 8 && ![llength [scan_load $net]]} {incr depth} {
        set buffer ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A"} {
                set buffer [$iterm getInst]
            }
        }
        if {$buffer eq ""} {
            error "scan_in\[$chain\] reaches no scan flop"
        }
        set net [[$buffer findITerm Y] getNet]
    }
    set stitched($chain) {}
    while {[llength [set loads [scan_load_behind $net]]]} {
        if {[llength $loads] > 1 || [llength $stitched($chain)] > $scan_flops} {
            error "scan chain $chain forks or loops at [$net getName]"
        }
        set flop [[lindex $loads 0] getInst]
        lappend stitched($chain) $flop
        set net [[$flop findITerm QN] getNet]
    }
    incr traced [llength $stitched($chain)]
}
if {$traced != $scan_flops} {
    error "$traced flops in the scan chains, $scan_flops scan flops"
}

set chain_path [file join $::env(RESULTS_DIR) scan_chains.tsv]
set chain_file [open $chain_path w]
puts $chain_file "# chain\tposition\tinstance"
foreach chain [lsort -integer [array names stitched]] {
    set flops $stitched($chain)

    # Units: a synchronizer's second stage rides with its first
    set units {}
    for {set index 0} {$index < [llength $flops]} {incr index} {
        set first [lindex $flops $index]
        set members [list $first]
        if {[string match *sync_first_q* [$first getName]]} {
            set second [lindex $flops [incr index]]
            if {$second eq "" || [$second getName] ne [string map {sync_first_q sync_second_q} [$first getName]]} {
                error "scan chain $chain: [$first getName] is not followed by its second stage"
            }
            lappend members $second
        }
        set leaf [[$first findITerm CLK] getNet]
        if {$leaf eq "NULL"} {
            error "[$first getName] has no clock"
        }
        lappend units [list [$leaf getName] $index $members]
    }

    # Groups by leaf net, in the order of their mean place in the stitched chain
    array unset group_units
    array unset group_place
    foreach unit $units {
        lassign $unit leaf index
        lappend group_units($leaf) $unit
        lappend group_place($leaf) $index
    }
    set groups {}
    foreach leaf [array names group_units] {
        set places $group_place($leaf)
        lappend groups [list $leaf [expr {[tcl::mathop::+ {*}$places] / double([llength $places])}]]
    }
    set groups [lsort -real -index 1 $groups]

    # Within a group, nearest neighbour from where the chain stands
    set input_net [[[lindex $flops 0] findITerm SI] getNet]
    if {$input_net eq "NULL"} {
        error "scan chain $chain: [[lindex $flops 0] getName] has no scan input"
    }
    set here [inst_centre [lindex $flops 0]]
    foreach iterm [$input_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set here [inst_centre [$iterm getInst]]
        }
    }
    set order {}
    foreach group $groups {
        set left $group_units([lindex $group 0])
        while {[llength $left]} {
            lassign $here x y
            set best 0
            set best_length ""
            for {set index 0} {$index < [llength $left]} {incr index} {
                lassign [inst_centre [lindex $left $index 2 0]] unit_x unit_y
                set length [expr {abs($unit_x - $x) + abs($unit_y - $y)}]
                if {$best_length eq "" || $length < $best_length} {
                    set best $index
                    set best_length $length
                }
            }
            set members [lindex $left $best 2]
            lappend order {*}$members
            set here [inst_centre [lindex $members end]]
            set left [lreplace $left $best $best]
        }
    }
    if {[llength $order] != [llength $flops]} {
        error "scan chain $chain: [llength $order] flops ordered of [llength $flops]"
    }

    # The scan output's load on the stitched chain's last flop, found back
    # from the port through its buffers
    set old_last [lindex $flops end]
    set output_net [[$old_last findITerm QN] getNet]
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set load ""
    for {set depth 0} {$depth < 8 && $net ne $output_net} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [set load [$driver findITerm A]] eq "NULL"} {
            error "scan chain $chain: scan_out\[$chain\] is not buffered from [$old_last getName]"
        }
        set net [$load getNet]
    }
    if {$net ne $output_net || $load eq ""} {
        error "scan chain $chain: scan_out\[$chain\] is not driven by [$old_last getName]"
    }

    # Rewiring
    # A buffer that served only a scan input is left without loads and goes.
    set emptied {}
    foreach flop $flops {
        set link_net [[$flop findITerm SI] getNet]
        [$flop findITerm SI] disconnect
        foreach iterm [$link_net getITerms] {
            if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                lappend emptied [$iterm getInst]
            }
        }
    }
    set previous_net $input_net
    foreach flop $order {
        [$flop findITerm SI] connect $previous_net
        set previous_net [[$flop findITerm QN] getNet]
    }
    set new_last [lindex $order end]
    if {$new_last ne $old_last} {
        $load disconnect
        $load connect $previous_net
    }
    if {[string match *sync_first_q* [$new_last getName]]} {
        error "scan chain $chain would end on a synchronizer's first stage"
    }
    foreach buffer [lsort -unique $emptied] {
        set output [[$buffer findITerm Y] getNet]
        if {[llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
        }
    }

    set position 0
    set leaves 0
    set previous_leaf ""
    foreach flop $order {
        puts $chain_file "$chain\t$position\t[$flop getName]"
        set leaf [[$flop findITerm CLK] getNet]
        if {$leaf ne $previous_leaf} {
            incr leaves
            set previous_leaf $leaf
        }
        incr position
    }
    set ordered($chain) $order
    puts "scan order: chain $chain, [llength $order] flops on [llength $groups] leaf nets, $leaves runs of one leaf"
}
close $chain_file

# Delay cells
# A link that still misses the hold margin gets one delay cell, the smallest
# hold buffer that covers it. The flow's dont-use list bars these cells
# (*xp*), so they are placed here by hand rather than freed for the whole
# of repair.
set hold_margin $::env(HOLD_SLACK_MARGIN)
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# A link from one leaf to another is held to 10 ps more. From the placement
# estimate to sign-off's extraction at FF, the skew between two branches of
# the tree moved by up to 10 ps (L41), while 99% of the links on one leaf lost
# 3.2 ps at most.
set leaf_change_margin 10.0
estimate_parasitics -placement

set delayed {}
foreach chain [lsort -integer [array names ordered]] {
    set previous ""
    set position 0
    foreach flop $ordered($chain) {
        if {$previous ne ""} {
            set scan_input [$flop findITerm SI]
            set aim $hold_margin
            if {[[$flop findITerm CLK] getNet] ne [[$previous findITerm CLK] getNet]} {
                set aim [expr {$hold_margin + $leaf_change_margin}]
            }
            if {[get_property [sta::db_to_sta_pin $scan_input] slack_min] < $aim} {
                set cell [odb::dbInst_create $block [$db findMaster [lindex $delay_cells 0]] "scan_delay_${chain}_$position"]
                set net [odb::dbNet_create $block "scan_link_${chain}_$position"]
                set link_net [$scan_input getNet]
                $scan_input disconnect
                [$cell findITerm A] connect $link_net
                [$cell findITerm Y] connect $net
                $scan_input connect $net
                $cell setLocation {*}[inst_centre $flop]
                $cell setPlacementStatus PLACED
                lappend delayed [list $cell $scan_input $aim]
            }
        }
        set previous $flop
        incr position
    }
}
estimate_parasitics -placement

# A cell that falls short gives way to the next larger one
for {set size 1} {$size < [llength $delay_cells]} {incr size} {
    set short 0
    foreach entry $delayed {
        lassign $entry cell scan_input aim
        if {[[$cell getMaster] getName] eq [lindex $delay_cells $size-1]
                && [get_property [sta::db_to_sta_pin $scan_input] slack_min] < $aim} {
            $cell swapMaster [$db findMaster [lindex $delay_cells $size]]
            incr short
        }
    }
    if {!$short} break
    estimate_parasitics -placement
}

set count [dict create]
set missed 0
foreach entry $delayed {
    lassign $entry cell scan_input aim
    dict incr count [[$cell getMaster] getName]
    if {[get_property [sta::db_to_sta_pin $scan_input] slack_min] < $aim} {
        incr missed
    }
}
puts "scan order: [llength $delayed] delay cells ([join [lmap {master number} $count {list $number $master}] {, }]),\
    $missed of them short of their aim"
