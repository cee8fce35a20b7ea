# Scan chain stitching by location

# Chains 0 to 6 hold the clk registers in equal shares, chain 7 the ring_clk
# registers. Each chain takes a strip of the die, ordered by x, and runs up
# and down narrow stripes of it, so that it starts and ends at the south
# edge where its ports are. The chains go to scan_chains.tsv.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core_chains 7
set stripe_width 8.0

# The clock port behind a clock pin, through clock gates and buffers
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} break
        set next "NULL"
        foreach pin {CLK A} {
            set input [$driver findITerm $pin]
            if {$input ne "NULL"} {
                set next [$input getNet]
                break
            }
        }
        set net $next
    }
    error "no clock port behind [[$iterm getInst] getName]"
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Scan flops by clock, a synchronizer's two stages kept together
set units(clk) {}
set units(ring_clk) {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {[string match *sync_second_q* $name]} continue
    set members [list $inst]
    if {[string match *sync_first_q* $name]} {
        set second [$block findInst [string map {sync_first_q sync_second_q} $name]]
        if {$second eq "NULL"} {
            error "synchronizer stage $name has no second stage"
        }
        lappend members $second
    }
    set port [clock_port [$inst findITerm CLK]]
    if {![info exists units($port)]} {
        error "$name is clocked by $port"
    }
    lappend units($port) [list {*}[centre $inst] $members]
}

# Serpentine order: stripes of a strip, up one and down the next
proc serpentine {units stripe_width dbu} {
    set units [lsort -integer -index 0 $units]
    set left [lindex $units 0 0]
    set right [lindex $units end 0]
    set stripes [expr {max(2, 2 * round(($right - $left) / $dbu / $stripe_width / 2.0))}]
    set pitch [expr {max(1.0, double($right - $left + 1) / $stripes)}]
    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
        set members($stripe) {}
    }
    foreach unit $units {
        set stripe [expr {min($stripes - 1, int(([lindex $unit 0] - $left) / $pitch))}]
        lappend members($stripe) $unit
    }
    set order {}
    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
        set direction [expr {$stripe % 2 ? "-decreasing" : "-increasing"}]
        foreach unit [lsort -integer $direction -index 1 $members($stripe)] {
            lappend order {*}[lindex $unit 2]
        }
    }
    return $order
}

set core_units [lsort -integer -index 0 $units(clk)]
set core_flops 0
foreach unit $core_units {
    incr core_flops [llength [lindex $unit 2]]
}
set share [expr {double($core_flops) / $core_chains}]
set chain 0
set filled 0
set strip($chain) {}
foreach unit $core_units {
    if {$filled >= ($chain + 1) * $share && $chain < $core_chains - 1} {
        incr chain
        set strip($chain) {}
    }
    lappend strip($chain) $unit
    incr filled [llength [lindex $unit 2]]
}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set order($chain) [serpentine $strip($chain) $stripe_width $dbu]
}
set order($core_chains) [serpentine $units(ring_clk) $stripe_width $dbu]

# Wiring
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

set chain_file [open [file join $::env(RESULTS_DIR) scan_chains.tsv] w]
puts $chain_file "# chain\tposition\tinstance"
for {set chain 0} {$chain <= $core_chains} {incr chain} {
    set flops $order($chain)
    if {[string match *sync_first_q* [[lindex $flops end] getName]]} {
        error "chain $chain would end on a synchronizer's first stage"
    }

    # Scan input through a buffer at the port
    set port [$block findBTerm "scan_in\[$chain\]"]
    set port_net [$port getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port connect $port_net
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_input_buffer_$chain"]
    set first [lindex $flops 0]
    $buffer setLocation {*}[centre $first]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $port_net
    set previous_net [odb::dbNet_create $block "scan_input_$chain"]
    [$buffer findITerm Y] connect $previous_net

    set position 0
    foreach flop $flops {
        [$flop findITerm SI] connect $previous_net
        set previous_net [[$flop findITerm QN] getNet]
        if {$previous_net eq "NULL"} {
            set previous_net [odb::dbNet_create $block "[$flop getName]_scan"]
            [$flop findITerm QN] connect $previous_net
        }
        puts $chain_file "$chain\t$position\t[$flop getName]"
        incr position
    }

    # Scan output: the tie that held the port low gives way to the last flop,
    # through the port's buffer or a new one
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set load ""
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            error "scan_out\[$chain\] has no driver"
        }
        set cell [$driver getInst]
        if {[string match TIELO* [[$cell getMaster] getName]]} break
        set load [$cell findITerm A]
        if {$load eq "NULL"} {
            error "scan_out\[$chain\] is driven by [$cell getName], no tie or buffer"
        }
        set net [$load getNet]
    }
    if {![string match TIELO* [[$cell getMaster] getName]]} {
        error "no tie found behind scan_out\[$chain\]"
    }
    if {$load eq ""} {
        $driver disconnect
        set buffer [odb::dbInst_create $block $buffer_master "scan_output_buffer_$chain"]
        $buffer setLocation {*}[centre [lindex $flops end]]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $previous_net
        [$buffer findITerm Y] connect $net
    } else {
        $load disconnect
        $load connect $previous_net
    }
    set tie_net [[$cell findITerm L] getNet]
    if {$tie_net eq "NULL"} {
        odb::dbInst_destroy $cell
    } elseif {[llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $tie_net
    }
    puts "scan chain $chain: [llength $flops] flops"
}
close $chain_file
global_connect
