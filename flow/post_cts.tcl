# After the clock tree: SRAM clocks, then timing repair

# The port budgets count from the mean arrival of the built tree, so the
# constraints are read again now that the tree is there.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins on the register tree
# Each SRAM clock runs ahead of the registers that talk to it by
# sram_clock_advance at SS. The macros want 50 ps of hold at every corner:
# on time with their registers, nearly every one of their 1,726 inputs took
# a hold buffer, all of them at the channel mouths. Their inputs have 100 ps
# of setup slack and more, their read paths over 400 ps.
set sram_clock_advance 40.0
set sram_clock_buffer BUFx12f_ASAP7_75t_L
# A macro's gate drives its 25 fF clock pin. ICGx1 took 148 ps to do so at
# SS with a 316 ps edge; ICGx4 in SLVT takes about 45.
set sram_clock_gate ICGx4_ASAP7_75t_SL

proc arrival {iterm} {
    get_property [sta::db_to_sta_pin $iterm] arrival_max_rise
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Register tree nets: clk, no gate, no inversion on the way
proc tree_net {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq "clk"}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

set taps {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![tree_net $net]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [centre [[$iterm getInst] getBBox]] x y
            lappend taps [list $net [arrival $iterm] $x $y]
        }
    }
}
if {![llength $taps]} {
    error "no register tree nets of clk"
}

# Mean arrival at the registers that launch an SRAM's inputs or take its data
proc register_mean {macro} {
    set name [get_full_name [sta::db_to_sta_inst $macro]]
    set pins [get_pins [list $name/addr_in* $name/wd_in* $name/ce_in $name/we_in]]
    set cells [concat [get_fanin -to $pins -startpoints_only -only_cells] \
        [get_fanout -from [get_pins $name/rd_out*] -endpoints_only -only_cells]]
    set sum 0.0
    set count 0
    foreach cell [lsort -unique $cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL" || [$inst getName] eq ""} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [[$inst getMaster] isBlock]} continue
        set sum [expr {$sum + [arrival $clock_pin]}]
        incr count
    }
    if {!$count} {
        error "no registers around [$macro getName]"
    }
    expr {$sum / $count}
}

# Two buffers from a tap to the pin
# One stands beside the tap's driver and one in the channel beside the pin,
# so that the long wire between them loads neither the tree nor the pin.
# A macro's clock gate stands in the second buffer's place, right at the
# pin, and the first buffer drives the gate's clock pin.
proc hang {macro tap_net} {
    upvar db db block block dbu dbu sram_clock_buffer buffer_cell
    set pin [$macro findITerm clk]
    set wrapper [lindex [split [$macro getName] ./] 0]
    set master [$db findMaster $buffer_cell]
    set driver ""
    foreach iterm [$tap_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    set near_tap [odb::dbInst_create $block $master "${wrapper}_clock_tap"]
    set near_pin [odb::dbInst_create $block $master "${wrapper}_clock_pin"]
    set trunk [odb::dbNet_create $block "${wrapper}_clock_trunk"]
    set leaf [odb::dbNet_create $block "${wrapper}_clock"]
    foreach net [list $trunk $leaf] {
        $net setSigType CLOCK
    }
    [$near_tap findITerm A] connect $tap_net
    [$near_tap findITerm Y] connect $trunk
    [$near_pin findITerm A] connect $trunk
    [$near_pin findITerm Y] connect $leaf
    $pin connect $leaf
    set box [$driver getBBox]
    $near_tap setLocation [$box xMax] [$box yMin]
    set box [$macro getBBox]
    lassign [$pin getAvgXY] - - y
    if {[$macro getOrient] eq "MY"} {
        set x [expr {[$box xMax] + round(2.5 * $dbu)}]
    } else {
        set x [expr {[$box xMin] - round(2.5 * $dbu) - [$master getWidth]}]
    }
    $near_pin setLocation $x [expr {min($y, [[$block getCoreArea] yMax] - [$master getHeight])}]
    foreach inst [list $near_tap $near_pin] {
        $inst setPlacementStatus PLACED
    }
    list $near_tap $near_pin
}

proc hang_gate {macro gate tap_net} {
    upvar db db block block dbu dbu sram_clock_buffer buffer_cell
    set wrapper [lindex [split [$macro getName] ./] 0]
    set driver ""
    foreach iterm [$tap_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    set near_tap [odb::dbInst_create $block [$db findMaster $buffer_cell] "${wrapper}_clock_tap"]
    set trunk [odb::dbNet_create $block "${wrapper}_clock_trunk"]
    $trunk setSigType CLOCK
    [$near_tap findITerm A] connect $tap_net
    [$near_tap findITerm Y] connect $trunk
    [$gate findITerm CLK] connect $trunk
    set box [$driver getBBox]
    $near_tap setLocation [$box xMax] [$box yMin]
    set box [$macro getBBox]
    set master [$gate getMaster]
    lassign [[$macro findITerm clk] getAvgXY] - - y
    if {[$macro getOrient] eq "MY"} {
        set x [expr {[$box xMax] + round(2.5 * $dbu)}]
    } else {
        set x [expr {[$box xMin] - round(2.5 * $dbu) - [$master getWidth]}]
    }
    $gate setLocation $x [expr {min($y, [[$block getCoreArea] yMax] - [$master getHeight])}]
    foreach inst [list $near_tap $gate] {
        $inst setPlacementStatus PLACED
    }
    list $near_tap
}

proc hang_either {macro gate tap_net} {
    if {$gate eq ""} {
        uplevel 1 [list hang $macro $tap_net]
    } else {
        uplevel 1 [list hang_gate $macro $gate $tap_net]
    }
}

proc unhang {pin buffers} {
    $pin disconnect
    foreach inst $buffers {
        set net [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

# Tap choice
# A tap's arrival plus a + b d^2 for the two buffers and the wire, over the
# Manhattan length d, should meet the aim; each try corrects a.
set sram_file [open [file join $::env(RESULTS_DIR) sram_clocks.tsv]]
set hung 0
while {[gets $sram_file line] >= 0} {
    if {[string match "#*" $line]} continue
    lassign [split $line "\t"] macro_name - gate_name
    set macro [$block findInst $macro_name]
    if {$macro eq "NULL"} {
        error "no SRAM $macro_name"
    }
    set gate ""
    set hung_pin [$macro findITerm clk]
    if {$gate_name ne ""} {
        set gate [$block findInst $gate_name]
        if {$gate eq "NULL"} {
            error "no clock gate $gate_name"
        }
        $gate swapMaster [$db findMaster $sram_clock_gate]
        set hung_pin [$gate findITerm CLK]
    }
    set pin [$macro findITerm clk]
    lassign [$pin getAvgXY] - pin_x pin_y
    set target [expr {[register_mean $macro] - $sram_clock_advance}]
    set offset 30.0
    set slope [expr {0.5 * 19.3 * 0.172e-3}]
    set best {}
    set tried {}
    for {set try 0} {$try < 6} {incr try} {
        set pick {}
        foreach tap $taps {
            lassign $tap net tap_arrival x y
            if {[lsearch -exact $tried $net] >= 0} continue
            set length [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
            set miss [expr {abs($tap_arrival + $offset + $slope * $length * $length - $target)}]
            if {![llength $pick] || $miss < [lindex $pick 1]} {
                set pick [list $net $miss $tap_arrival $length]
            }
        }
        lassign $pick net - tap_arrival length
        lappend tried $net
        set buffers [hang_either $macro $gate $net]
        estimate_parasitics -placement
        set reached [arrival $pin]
        set offset [expr {$reached - $tap_arrival - $slope * $length * $length}]
        if {![llength $best] || abs($reached - $target) < abs([lindex $best 1])} {
            set best [list $net [expr {$reached - $target}]]
        }
        unhang $hung_pin $buffers
        if {abs($reached - $target) <= 5.0} break
    }
    set buffers [hang_either $macro $gate [lindex $best 0]]
    foreach inst [concat $buffers $gate] {
        set_dont_touch [sta::db_to_sta_inst $inst]
    }
    estimate_parasitics -placement
    puts [format "post_cts: %s clock at %.1f ps, %.1f ps from its aim of %.1f, on %s" [$macro getName] \
        [arrival $pin] [expr {[arrival $pin] - $target}] $target [[lindex $best 0] getName]]
    incr hung
}
close $sram_file
if {$hung != 7} {
    error "$hung SRAM clock pins hung, not 7"
}

# Scan chains by clock leaf, with a delay cell where a link still misses hold
source [file join [file dirname [info script]] scan_order.tcl]

# Spare flops (release 1.4) are held once the chains are ordered
if {[info exists ::env(SPARE_CELLS)]} {
    source [file join [file dirname [info script]] spares_hold.tcl]
}

global_connect
detailed_placement

repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
