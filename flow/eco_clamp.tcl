# Release 1.1 ECO: the command clamp added to the final 1.0 database

source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(DATABASE)
set db [ord::get_db]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal M2-M7 -clock M5-M7
source [file join [file dirname [info script]] pre_global_route.tcl]
source $::env(PATCH_CELLS)

# Every cell of 1.0 stays where it is
remove_fillers
set frozen {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend frozen $inst
    }
}
global_route -start_incremental

# Registers by their RTL names
set registers [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        regsub {\$.*$} [$inst getName] {} rtl_name
        dict set registers [string map {\\ {}} $rtl_name] $inst
    }
}

proc register {name} {
    if {![dict exists $::registers $name]} {
        error "eco: no register $name in the database"
    }
    dict get $::registers $name
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin has no net"
    }
    return $net
}

# A load on a scan link: a scan input, or a buffer or delay cell that feeds
# scan inputs alone
proc scan_load {iterm} {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
        return 1
    }
    set master [[$iterm getInst] getMaster]
    if {![regexp {^(HB|BUF)} [$master getName]]} {
        return 0
    }
    foreach output [[$iterm getInst] getITerms] {
        if {![$output isOutputSignal]} continue
        set net [$output getNet]
        if {$net eq "NULL"} {
            return 0
        }
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            if {![scan_load $load]} {
                return 0
            }
        }
        return 1
    }
    return 0
}

# The clock port behind a clock pin's net, through buffers and inverters,
# and through clock gates as gated:PORT
proc clock_source {net} {
    if {[dict exists $::clock_sources $net]} {
        return [dict get $::clock_sources $net]
    }
    set source none
    set gated ""
    set current $net
    for {set depth 0} {$depth < 40} {incr depth} {
        set bterms [$current getBTerms]
        if {[llength $bterms]} {
            set source $gated[[lindex $bterms 0] getName]
            break
        }
        set driver NULL
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} break
        set master [[$driver getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set input [$driver findITerm CLK]
            set gated gated:
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
            set input [$driver findITerm A]
        } else {
            break
        }
        set current [$input getNet]
        if {$current eq "NULL"} break
    }
    dict set ::clock_sources $net $source
    return $source
}
set clock_sources [dict create]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Ports of the patch: inputs on existing nets, outputs on new ones
set port_nets [dict create]
set actions {}
set touched [dict create]
foreach port $eco_ports {
    lassign $port bit direction kind name
    if {$kind eq "clock"} continue
    if {$direction eq "input"} {
        switch $kind {
            qn {set net [pin_net [register $name] QN]}
            d {set net [pin_net [register $name] D]}
            default {error "eco: input $bit can't be of kind $kind"}
        }
        dict set port_nets $bit $net
        dict set touched [$net getName] $net
    } else {
        regsub -all {\W} $bit _ net_name
        set net [odb::dbNet_create $block "eco_clamp_$net_name"]
        dict set port_nets $bit $net
        lappend actions [list $kind $name $net]
    }
}

# Patch cells. Its flops become the scan flops of the same drive and
# threshold, as the flow's scan swap makes them.
set new_cells {}
set new_flops {}
set patch [dict create]
foreach cell $eco_cells {
    lassign $cell name master_name sequential pins
    if {$sequential} {
        if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
            error "eco: $name is a $master_name, which has no scan twin"
        }
        set master_name SDFHx${drive}_$suffix
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    lappend new_cells $inst
    dict set patch $inst 1
    if {$sequential} {
        lappend new_flops $inst
    }
    foreach {pin net_name} $pins {
        set iterm [$inst findITerm $pin]
        if {[dict exists $port_nets $net_name]} {
            $iterm connect [dict get $port_nets $net_name]
        } elseif {$net_name eq "clk"} {
            continue
        } else {
            set net [$block findNet "eco_clamp_net$net_name"]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "eco_clamp_net$net_name"]
            }
            $iterm connect $net
        }
    }
}
puts "eco: [llength $new_cells] patch cells, [llength $new_flops] of them scan flops"

# Rewiring: the round registers' functional loads and the result registers'
# D pins move to the patch's outputs
set moved 0
foreach action $actions {
    lassign $action kind name net
    set inst [register $name]
    switch $kind {
        loads {
            set old [pin_net $inst QN]
            foreach iterm [$old getITerms] {
                if {[$iterm isOutputSignal] || [dict exists $patch [$iterm getInst]]} continue
                set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                if {[scan_load $iterm]} {
                    puts "eco: $name keeps $pin on its scan link"
                    continue
                }
                puts "eco: $name moves $pin to [$net getName]"
                $iterm disconnect
                $iterm connect $net
                incr moved
            }
            dict set touched [$old getName] $old
        }
        d {
            set iterm [$inst findITerm D]
            set old [$iterm getNet]
            $iterm disconnect
            $iterm connect $net
            incr moved
            dict set touched [$old getName] $old
        }
        default {error "eco: output of kind $kind"}
    }
}
puts "eco: $moved pins moved to the patch's outputs"

# First places: each new cell at the weighted mean of the nets that it
# joins, each net at the mean of its other placed pins. Nets that reach
# cells of 1.0 weigh four times as much, so that the patch sits at the
# registers that it reads and drives. Clock and scan nets wait.
set places [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "NONE"} {
        dict set places $inst [center $inst]
    }
}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $new_cells {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set x 0.0
            set y 0.0
            set pins 0
            set weight 1
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst || ![dict exists $places $other_inst]} continue
                if {![dict exists $patch $other_inst]} {
                    set weight 4
                }
                lassign [dict get $places $other_inst] px py
                set x [expr {$x + $px}]
                set y [expr {$y + $py}]
                incr pins
            }
            if {$pins} {
                set sum_x [expr {$sum_x + $weight * $x / $pins}]
                set sum_y [expr {$sum_y + $weight * $y / $pins}]
                incr count $weight
            }
        }
        if {$count} {
            dict set places $inst [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
        }
    }
}
foreach inst $new_cells {
    if {![dict exists $places $inst]} {
        error "eco: [$inst getName] joins no placed pin"
    }
    lassign [dict get $places $inst] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Scan and clock pins of the new flops: the scan enable and the clock of the
# nearest register on the free-running core clock, and the nearest link of a
# core chain, which the new flop joins ahead of that register
set candidates {}
foreach inst [dict values $registers] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set scan_net [[$inst findITerm SI] getNet]
    if {$clock_net eq "NULL" || $scan_net eq "NULL" || [llength [$scan_net getBTerms]]} continue
    if {[clock_source $clock_net] ni {clk gated:clk}} continue
    lappend candidates [list $inst {*}[center $inst]]
}

proc nearest {x y list test} {
    set best NULL
    set best_distance 1e18
    foreach entry $list {
        lassign $entry inst cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance && [{*}$test $inst]} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

proc free_clock {inst} {
    expr {[clock_source [[$inst findITerm CLK] getNet]] eq "clk"}
}

proc any_register {inst} {
    return 1
}

# The register that starts a scan link, behind its buffers and delay cells
proc link_start {net} {
    for {set depth 0} {$depth < 20} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            error "eco: scan net [$net getName] has no driver"
        }
        if {[[$driver getMaster] isSequential]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    error "eco: no register behind scan net [$net getName]"
}

set chain_inserts {}
set new_links {}
foreach inst $new_flops {
    lassign [center $inst] x y
    set clock_register [nearest $x $y $candidates free_clock]
    set chain_register [nearest $x $y $candidates any_register]
    if {$clock_register eq "NULL" || $chain_register eq "NULL"} {
        error "eco: no register near [$inst getName]"
    }
    set clock_net [pin_net $clock_register CLK]
    [$inst findITerm CLK] connect $clock_net
    set enable_net [pin_net $clock_register SE]
    [$inst findITerm SE] connect $enable_net
    set scan_in [$chain_register findITerm SI]
    set scan_net [$scan_in getNet]
    [$inst findITerm SI] connect $scan_net
    $scan_in disconnect
    $scan_in connect [pin_net $inst QN]
    foreach net [list $clock_net $enable_net $scan_net] {
        dict set touched [$net getName] $net
    }
    lappend chain_inserts [$chain_register getName] [$inst getName]
    lappend new_links [$inst findITerm SI] [link_start $scan_net] $scan_in $inst
    puts "eco: [$inst getName] on [$clock_net getName], ahead of [$chain_register getName]"
}

# Chain file of the ECO: each new flop ahead of the register that it joined
set chains [dict create]
set in [open $::env(CHAIN_FILE)]
while {[gets $in line] >= 0} {
    if {[string match "#*" $line]} continue
    lassign [split $line "\t"] chain position name
    dict lappend chains $chain $name
}
close $in
foreach {before name} $chain_inserts {
    set found 0
    dict for {chain flops} $chains {
        set index [lsearch -exact $flops $before]
        if {$index >= 0} {
            dict set chains $chain [linsert $flops $index $name]
            set found 1
            break
        }
    }
    if {!$found} {
        error "eco: $before is on no chain of $::env(CHAIN_FILE)"
    }
}
set out [open $::env(ECO_CHAIN_FILE) w]
puts $out "# chain\tposition\tinstance"
dict for {chain flops} $chains {
    set position 0
    foreach name $flops {
        puts $out "$chain\t$position\t$name"
        incr position
    }
    puts "eco: chain $chain holds [llength $flops] flops"
}
close $out

# Supplies, then buffers on the new long nets. Every cell of 1.0 and every
# net that the patch leaves alone is held, since on placement estimates the
# repair also buffers 1.0 nets that are clean on their routed wires (a
# history write-data net was buffered and its driver shrunk, which cost a
# scan link 1.7 ps of hold). The cells stay held through the timing round.
global_connect
foreach inst $frozen {
    $inst setDoNotTouch 1
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]] || [string match eco_clamp* [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}
estimate_parasitics -placement
repair_design
foreach net $held_nets {
    $net setDoNotTouch 0
}

# Delay cells on the new scan links, as the flow's scan order places them:
# a link that misses the hold margin gets the smallest delay cell that
# covers it, and a link between two clock leaves is held to 10 ps more
set hold_margin 20
set leaf_change_margin 10.0
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
estimate_parasitics -placement
set delayed {}
foreach {scan_input previous} $new_links {
    set flop [$scan_input getInst]
    set aim $hold_margin
    if {[[$flop findITerm CLK] getNet] ne [[$previous findITerm CLK] getNet]} {
        set aim [expr {$hold_margin + $leaf_change_margin}]
    }
    if {[get_property [sta::db_to_sta_pin $scan_input] slack_min] < $aim} {
        set index [llength $delayed]
        set cell [odb::dbInst_create $block [$db findMaster [lindex $delay_cells 0]] "eco_clamp_scan_delay_$index"]
        set net [odb::dbNet_create $block "eco_clamp_scan_delay_link_$index"]
        set link_net [$scan_input getNet]
        set held [$flop isDoNotTouch]
        $flop setDoNotTouch 0
        $scan_input disconnect
        [$cell findITerm A] connect $link_net
        [$cell findITerm Y] connect $net
        $scan_input connect $net
        $flop setDoNotTouch $held
        $cell setLocation {*}[center $flop]
        $cell setPlacementStatus PLACED
        lappend delayed [list $cell $scan_input $aim]
    }
}
estimate_parasitics -placement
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
global_connect
puts "eco: [llength $delayed] delay cells on [expr {[llength $new_links] / 2}] new scan links"

# Legalize the new cells alone
foreach inst $frozen {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $frozen {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route the new nets and every net whose pins changed
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets of 1.0 routed again"
global_connect
global_route -end_incremental -verbose -congestion_report_file [file join [file dirname $::env(ECO_DATABASE)] congestion_clamp.rpt]
detailed_route -output_drc [file join [file dirname $::env(ECO_DATABASE)] 5_2_clamp_drc.rpt] -verbose 1

write_db $::env(ECO_DATABASE)
