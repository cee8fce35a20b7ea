# Spare cell check (release 1.4)

# Every spare of spare_cells.tsv stands where it was placed, as the cell it
# was made as, fixed and held. Gates and the clock gate have every input on
# their island's tie and no load. Flops take D from the tie, SE from scan_en
# and SI from a chain, and are clocked from their region's clock port.
# With SPARES_FAULT set, one spare is damaged first, and the check must
# then fail.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
proc fail {message} {
    upvar failures failures
    if {[llength $failures] < 20} {
        puts "spares check: $message"
    }
    lappend failures $message
}

set spare_file [open $::env(SPARES)]
set spares {}
while {[gets $spare_file line] >= 0} {
    if {[string match "#*" $line]} continue
    lappend spares [split $line "\t"]
}
close $spare_file
if {![llength $spares]} {
    error "spares check: $::env(SPARES) lists no spares"
}

# Before the tree only the gates and ties are held
set clock_tree_built 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [string match clkbuf* [$net getName]]} {
        set clock_tree_built 1
        break
    }
}
if {!$clock_tree_built} {
    foreach inst [$block getInsts] {
        if {[string match clkbuf* [$inst getName]]} {
            set clock_tree_built 1
            break
        }
    }
}

# Planted faults
proc spare_named {spares kind} {
    upvar block block
    foreach spare $spares {
        if {[lindex $spare 3] eq $kind} {
            return [$block findInst [lindex $spare 2]]
        }
    }
    error "spares check: no spare $kind"
}
# A damaged cell and its nets give up their protection first: odb refuses
# to move a FIRM cell or to rewire a dont_touch one
set released {}
proc release {inst} {
    lappend ::released [$inst getName]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
}
if {[info exists ::env(SPARES_FAULT)]} {
    set fault $::env(SPARES_FAULT)
    switch $fault {
        moved {
            set inst [spare_named $spares nand2]
            lassign [$inst getLocation] x y
            release $inst
            $inst setPlacementStatus PLACED
            $inst setLocation [expr {$x + 54}] $y
        }
        resized {
            set inst [spare_named $spares inv]
            release $inst
            $inst swapMaster [[ord::get_db] findMaster INVx3_ASAP7_75t_L]
        }
        removed {
            set inst [spare_named $spares xor2]
            release $inst
            odb::dbInst_destroy $inst
        }
        output_used {
            set inst [spare_named $spares nor2]
            set other [spare_named $spares ao21]
            foreach target [list $inst $other] {
                release $target
            }
            set net [odb::dbNet_create $block spare_fault_net]
            [$inst findITerm Y] connect $net
            [$other findITerm A1] disconnect
            [$other findITerm A1] connect $net
        }
        input_untied {
            set inst [spare_named $spares oa21]
            release $inst
            [$inst findITerm B] disconnect
        }
        enable_untied {
            set gate [spare_named $spares clock_gate]
            set high [spare_named $spares tie_high]
            foreach target [list $gate $high] {
                release $target
            }
            set net [odb::dbNet_create $block spare_fault_net]
            [$high findITerm H] connect $net
            [$gate findITerm ENA] disconnect
            [$gate findITerm ENA] connect $net
        }
        off_chain {
            set inst [spare_named $spares flop]
            release $inst
            [$inst findITerm SI] disconnect
        }
        default {
            error "spares check: no fault $fault"
        }
    }
    foreach name $released {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setDoNotTouch 1
        }
    }
    puts "spares check: fault $fault planted"
}

# Driver of a net, and the port or cell behind buffers and inverters
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc source_cell {net} {
    set inverted 0
    for {set depth 0} {$depth < 24 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {$inverted ? "port [$bterm getName] inverted" : "port [$bterm getName]"}]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^INV} $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {^(BUF|HB)} $master]} {
            return "[$inst getName]"
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}
proc tied_low {iterm island} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
        return 0
    }
    set inst [$driver getInst]
    expr {[string match TIELO* [[$inst getMaster] getName]] && [string match "${island}_tie*" [$inst getName]]}
}

# Each spare
set count [dict create]
foreach spare $spares {
    lassign $spare island region name kind cell x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "$name is gone"
        continue
    }
    if {[[$inst getMaster] getName] ne $cell} {
        fail "$name is [[$inst getMaster] getName], not $cell"
    }
    lassign [$inst getLocation] at_x at_y
    if {$at_x != round($x * $dbu) || $at_y != round($y * $dbu)} {
        fail "$name has moved to [expr {$at_x / double($dbu)}] [expr {$at_y / double($dbu)}]"
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
        fail "$name is [$inst getPlacementStatus], not FIRM"
    }
    set held_now [expr {$clock_tree_built || $kind ne "flop"}]
    if {$held_now && ![$inst isDoNotTouch]} {
        fail "$name is not dont_touch"
    }
    switch $kind {
        flop {
            if {![tied_low [$inst findITerm D] $island]} {
                fail "$name D is not tied low"
            }
            if {[source_cell [[$inst findITerm SE] getNet]] ne "port scan_en"} {
                fail "$name SE is not on scan_en"
            }
            set scan_in [$inst findITerm SI]
            if {[$scan_in getNet] eq "NULL" || [driver_of [$scan_in getNet]] eq ""} {
                fail "$name is on no chain"
            }
            set clock [$inst findITerm CLK]
            set wanted [expr {$region eq "ring" ? "port ring_clk" : "port clk"}]
            if {[$clock getNet] eq "NULL" || [source_cell [$clock getNet]] ne $wanted} {
                fail "$name is not clocked from $wanted"
            }
        }
        tie_high {
            if {[[$inst findITerm H] getNet] ne "NULL"} {
                fail "$name drives a net"
            }
        }
        tie_gates - tie_flops {
        }
        default {
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} continue
                if {[$iterm isInputSignal] && ![tied_low $iterm $island]} {
                    fail "$name [[$iterm getMTerm] getName] is not tied low"
                }
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    fail "$name [[$iterm getMTerm] getName] drives [[$iterm getNet] getName]"
                }
            }
        }
    }
    dict incr count "$region $kind"
}

# Summary by region and kind
set kinds {flop clock_gate inv buf nand2 nor2 ao21 oa21 ao22 xor2 tie_gates tie_flops tie_high}
puts [format "spares check: %-11s %s" region [join [lmap kind $kinds {format %11s $kind}] ""]]
foreach region {lanes history statistics solver control ring} {
    puts [format "spares check: %-11s %s" $region [join [lmap kind $kinds {
        format %11d [expr {[dict exists $count "$region $kind"] ? [dict get $count "$region $kind"] : 0}]}] ""]]
}
if {[llength $failures]} {
    puts "spares check: FAIL, [llength $failures] faults in [llength $spares] spare cells"
    exit 1
}
puts "spares check: PASS, [llength $spares] spare cells in place, held, tied and open"
