# Metal-only ECO: spare cells of the final database wired into the logic

# CHANGES lists the spares to use, one line each: a name, the kind of spare,
# the register it goes beside, its input pins with their sources, and the
# register pin that it takes over, if any. No cell is added, removed, moved
# or resized, fill included; only the nets whose pins change are routed
# again. Sources:
#   d:REGISTER        the net on the register's D pin before the change
#   value:REGISTER    the register's state, inverse:REGISTER its complement,
#                     each from the nearest copy behind buffers and inverters
#   spare:NAME        the output of a spare earlier in the list
#   net:NAME          a net by name
# A register goes by its RTL name (u_cmd.loading_q[8]). The spares used, the
# nets routed again and the edits go to USED and to the log.
source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(DATABASE)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal M2-M7 -clock M5-M7
source [file join [file dirname [info script]] pre_global_route.tcl]

# Base layers as they stand: every cell, its master and its place
set base {}
foreach inst [$block getInsts] {
    lappend base [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Registers by RTL name
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    regsub {\$.*$} $name {} name
    set register($name) $inst
}
proc register_named {name} {
    if {![info exists ::register($name)]} {
        error "eco_metal: no register $name"
    }
    return $::register($name)
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Copies of a net behind buffers and inverters, with their polarity, and
# the one of the wanted polarity whose driver is nearest a point
proc nearest_copy {net polarity x y} {
    set frontier [list [list $net 0]]
    set best ""
    set best_distance ""
    for {set depth 0} {$depth < 12 && [llength $frontier]} {incr depth} {
        set next {}
        foreach entry $frontier {
            lassign $entry copy inverted
            if {$inverted == $polarity} {
                set driver [driver_of $copy]
                lassign [centre [$driver getInst]] dx dy
                set distance [expr {abs($dx - $x) + abs($dy - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $copy
                    set best_distance $distance
                }
            }
            foreach iterm [$copy getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match spare_* [$inst getName]]} continue
                if {[regexp {^(BUF|HB)} $master]} {
                    set flip 0
                } elseif {[regexp {^INV} $master]} {
                    set flip 1
                } else {
                    continue
                }
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend next [list $output [expr {$inverted ^ $flip}]]
                }
            }
        }
        set frontier $next
    }
    if {$best eq ""} {
        error "eco_metal: no copy of [$net getName] at polarity $polarity"
    }
    return $best
}

# Spares as placed, and which are free: every input still on its tie, no load
set spare_file [open $::env(SPARES)]
set free {}
while {[gets $spare_file line] >= 0} {
    if {[string match "#*" $line]} continue
    lassign [split $line "\t"] island region name kind
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_metal: spare $name is gone"
    }
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && $kind ni {tie_gates tie_flops}} {
            set used 1
        }
    }
    if {!$used} {
        lappend free [list $name $kind $island $region]
    }
}
close $spare_file

# The changes
set changes {}
set change_file [open $::env(CHANGES)]
while {[gets $change_file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    set fields [split $line "\t"]
    if {[llength $fields] != 5} {
        error "eco_metal: a change needs five fields: $line"
    }
    lappend changes $fields
}
close $change_file
if {![llength $changes]} {
    error "eco_metal: $::env(CHANGES) lists no change"
}

global_route -start_incremental

# Sources are found before any edit, so that d: means the net as it stood
proc source_net {source x y} {
    if {![regexp {^(d|value|inverse|spare|net):(.+)$} $source -> type name]} {
        error "eco_metal: no source $source"
    }
    switch $type {
        d {
            set net [[[register_named $name] findITerm D] getNet]
        }
        value - inverse {
            # ASAP7's flops give QN alone, so the state is its complement
            set net [[[register_named $name] findITerm QN] getNet]
            return [nearest_copy $net [expr {$type eq "value"}] $x $y]
        }
        spare {
            if {![dict exists $::made $name]} {
                error "eco_metal: spare $name is used before it is made"
            }
            return [dict get $::made $name]
        }
        net {
            set net [$::block findNet $name]
        }
    }
    if {$net eq "NULL"} {
        error "eco_metal: $source has no net"
    }
    return $net
}

set made [dict create]
set touched [dict create]
set used_file [open $::env(USED) w]
puts $used_file "# change\tspare\tkind\tisland\tregion\tpin\tnet"
set takeovers {}
foreach change $changes {
    lassign $change name kind beside inputs takes
    lassign [centre [register_named $beside]] x y

    # The nearest free spare of the kind
    set pick ""
    foreach entry $free {
        lassign $entry spare spare_kind
        if {$spare_kind ne $kind} continue
        lassign [centre [$block findInst $spare]] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$pick eq "" || $distance < [lindex $pick 1]} {
            set pick [list $entry $distance]
        }
    }
    if {$pick eq ""} {
        error "eco_metal: no free spare $kind for $name"
    }
    lassign [lindex $pick 0] spare - island region
    set free [lsearch -all -inline -not -exact $free [lindex $pick 0]]
    set inst [$block findInst $spare]
    lassign [centre $inst] sx sy

    # Inputs off the tie and onto their sources
    set edits {}
    foreach input [split $inputs ,] {
        if {![regexp {^(\w+)=(.+)$} $input -> pin source]} {
            error "eco_metal: no pin=source in $input"
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
            error "eco_metal: $spare has no input $pin"
        }
        lappend edits $iterm [source_net $source $sx $sy]
    }
    set tie [[lindex $edits 0] getNet]
    $inst setDoNotTouch 0
    $tie setDoNotTouch 0
    dict set touched [$tie getName] $tie
    foreach {iterm net} $edits {
        $iterm disconnect
        $iterm connect $net
        dict set touched [$net getName] $net
        puts $used_file [join [list $name $spare $kind $island $region [[$iterm getMTerm] getName] [$net getName]] "\t"]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            error "eco_metal: $spare [[$iterm getMTerm] getName] would float"
        }
    }

    # Output: a net of its own, or the register pin that it takes over
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    set net [odb::dbNet_create $block "eco_$name"]
    $output connect $net
    dict set made $name $net
    dict set touched [$net getName] $net
    puts $used_file [join [list $name $spare $kind $island $region [[$output getMTerm] getName] [$net getName]] "\t"]
    if {$takes ne "-"} {
        if {![regexp {^d:(.+)$} $takes -> register_name]} {
            error "eco_metal: $name takes over $takes, not a register's D"
        }
        lappend takeovers [register_named $register_name] $net
    }
    $inst setDoNotTouch 1
    puts [format "eco_metal: %s on %s (%s, island %s, %.1f um from %s)" $name $spare $kind $island \
        [expr {[lindex $pick 1] / double($dbu)}] $beside]
}

# Registers onto their new D nets, once every source has been read
foreach {flop net} $takeovers {
    set pin [$flop findITerm D]
    set old [$pin getNet]
    $pin disconnect
    $pin connect $net
    dict set touched [$old getName] $old
    puts $used_file [join [list - [$flop getName] register - - D [$net getName]] "\t"]
}
close $used_file

# Route the changed nets alone
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set routed [open $::env(ROUTED) w]
foreach name [lsort [dict keys $touched]] {
    puts $routed $name
}
close $routed
puts "eco_metal: [llength $changes] spares used, [dict size $touched] nets routed again"
global_connect
global_route -end_incremental -verbose -congestion_report_file [file join [file dirname $::env(ECO_DATABASE)] congestion_metal.rpt]
detailed_route -output_drc [file join [file dirname $::env(ECO_DATABASE)] 5_2_metal_drc.rpt] -verbose 1

# The base layers must be as they were
set index 0
set insts [$block getInsts]
if {[llength $insts] != [llength $base]} {
    error "eco_metal: [llength $insts] cells after the change, [llength $base] before"
}
foreach inst $insts {
    set now [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {$now ne [lindex $base $index]} {
        error "eco_metal: [lindex $base $index 0] changed: $now"
    }
    incr index
}

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_db $::env(ECO_DATABASE)
