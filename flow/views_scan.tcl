# Scan chain description of the final database, traced from the scan ports

set ::env(CORNERS) slow
source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(DATABASE)
set block [ord::get_db_block]

# Cells that a scan path or a clock may pass: 0 for a buffer, 1 for an
# inverter, and the clock gates by their clock pin
foreach cell [get_lib_cells */*] {
    set name [get_name $cell]
    if {[get_property $cell is_buffer]} {
        set inversion($name) 0
    } elseif {[get_property $cell is_inverter]} {
        set inversion($name) 1
    } elseif {[get_property $cell is_clock_gate]} {
        foreach pin [get_lib_pins -of_objects $cell] {
            if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
                set gate_clock($name) [get_name $pin]
            }
        }
    }
}

proc master_name {inst} {
    return [[$inst getMaster] getName]
}

proc netlist_name {name} {
    regsub -all {\\(.)} $name {\1}
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# Scan inputs and output ports reached from a net through buffers and
# inverters, as {kind object inversions}
proc scan_loads {net} {
    set found {}
    set queue [list [list $net 0]]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net parity
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port $bterm $parity]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [master_name $inst]
            if {[info exists ::inversion($master)]} {
                lappend queue [list [output_net $inst] [expr {$parity + $::inversion($master)}]]
            } elseif {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst $parity]
            }
        }
    }
    return $found
}

# Port behind an input pin through buffers, inverters and clock gates, as
# {port inversions}
proc source_port {iterm} {
    set net [$iterm getNet]
    set parity 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $parity]
            }
        }
        set driver "NULL"
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "NULL"} break
        set master [master_name $driver]
        if {[info exists ::inversion($master)]} {
            incr parity $::inversion($master)
            set net [input_net $driver]
        } elseif {[info exists ::gate_clock($master)]} {
            set net [[$driver findITerm $::gate_clock($master)] getNet]
        } else {
            break
        }
    }
    error "no port behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Chains, from each bit of the scan input bus to a bit of the scan output
# bus. A scan flop may also drive a functional output through a buffer or
# an inverter, so the output is picked by its bus.
proc bus_of {name} {
    regsub {\[[0-9]+\]$} $name ""
}

set chains {}
set chained {}
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [bus_of [$port getName]] ne $::env(SCAN_INPUT)} continue
    if {[$port getNet] eq "NULL"} {
        error "scan input [$port getName] is not connected"
    }
    set step [scan_loads [$port getNet]]
    set flops {}
    set inversions 0
    while 1 {
        set next [lsearch -all -inline -index 0 $step flop]
        set ends {}
        foreach load [lsearch -all -inline -index 0 $step port] {
            if {[bus_of [[lindex $load 1] getName]] eq $::env(SCAN_OUTPUT)} {
                lappend ends $load
            }
        }
        if {[llength $next] + [llength $ends] != 1} {
            error "chain from [$port getName] has [llength $next] scan inputs and [llength $ends] scan outputs\
                after [llength $flops] flops"
        }
        lassign [lindex [concat $next $ends] 0] kind object parity
        incr inversions $parity
        if {$kind eq "port"} break
        if {[dict exists $chained [$object getName]]} {
            error "chain from [$port getName] meets [$object getName] a second time"
        }
        dict set chained [$object getName] 1
        lappend flops $object

        # The kit's scan flop has QN alone, so every stage inverts.
        set output [$object findITerm QN]
        if {$output eq "NULL"} {
            error "scan flop [$object getName] ([master_name $object]) has no QN"
        }
        incr inversions
        set step [scan_loads [$output getNet]]
    }
    lappend chains [list [$port getName] [$object getName] $flops $inversions]
}
if {![llength $chains]} {
    error "no port of the bus $::env(SCAN_INPUT)"
}

# Every scan flop on a chain
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL" && ![dict exists $chained [$inst getName]]} {
        error "scan flop [$inst getName] is on no chain"
    }
}

# Clock and enable of every stage. The kit's scan flops take the rising
# edge and shift while SE is high.
set enables {}
set lines {}
foreach chain [lsort -dictionary -index 0 $chains] {
    lassign $chain scan_in scan_out flops inversions
    set index [llength $lines]
    set clocks {}
    foreach flop $flops {
        lassign [source_port [$flop findITerm CLK]] clock parity
        lappend clocks [list $clock [expr {$parity % 2 ? "fall" : "rise"}]]
        lassign [source_port [$flop findITerm SE]] enable parity
        lappend enables [list $enable [expr {$parity % 2 ? "low" : "high"}]]
    }
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] != 1} {
        error "chain from $scan_in has flops on several clocks: $clocks"
    }
    lappend lines [join [list chain $index [netlist_name $scan_in] [netlist_name $scan_out] {*}[lindex $clocks 0] \
        [llength $flops] $inversions [expr {$inversions % 2 ? "inverting" : "non-inverting"}]] "\t"]
    puts "scan chain $index: [netlist_name $scan_in] to [netlist_name $scan_out], [lindex $clocks 0], [llength $flops] flops"
    set position 0
    foreach flop $flops {
        lappend order [join [list flop $index $position [netlist_name [$flop getName]] [master_name $flop]] "\t"]
        incr position
    }
}

set enables [lsort -unique $enables]
if {[llength $enables] != 1} {
    error "scan flops have several enables: $enables"
}

set out [open $::env(SCAN_CHAINS) w]
puts $out "# Scan chains of goshawk_mfb, traced in the final database by make views (flow/views_scan.tcl)"
puts $out "# Fields are tab-separated. Position 0 is the flop next to the scan input. Every scan"
puts $out "# flop inverts (QN), and inversions counts them with the inverters between them."
puts $out "# enable\tport\tactive"
puts $out [join [list enable {*}[lindex $enables 0]] "\t"]
puts $out "# chain\tindex\tscan_in\tscan_out\tclock\tedge\tflops\tinversions\tpolarity"
puts $out [join $lines "\n"]
puts $out "# flop\tchain\tposition\tinstance\tcell"
puts $out [join $order "\n"]
close $out
