# Metal-only ECO: spare cells of the final database wired into the logic

# CHANGES lists the spares to use, one line each: a name, the kind of spare
# (kind@region keeps to one region's islands), the register or cell it goes
# beside, its input pins with their sources, and the pins that its output
# takes over: -, d:REGISTER for a register's D pin, or pin:CELL/PIN joined
# by + for load pins. No cell is added, removed, moved or resized, fill
# included; only the nets whose pins change are routed again. Sources:
#   d:REGISTER        the net on the register's D pin before the change
#   value:REGISTER    the register's state, inverse:REGISTER its complement,
#                     each from the nearest copy behind buffers and inverters
#   spare:NAME        the output of another spare of the list
#   net:NAME          a net by name
# A register goes by its RTL name (u_cmd.loading_q[8]). A spare flop keeps
# its clock, its scan pins and its output net, which is its link on the
# chain, and only its D pin leaves the tie. The spares used, the nets routed
# again and the edits go to USED and to the log.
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
proc register_or_cell {name} {
    if {[info exists ::register($name)]} {
        return $::register($name)
    }
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_metal: no register or cell $name"
    }
    return $inst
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
    if {$kind eq "flop"} {
        # A spare flop's output is always on its chain: it is free while D is tied
        set driver [driver_of [[$inst findITerm D] getNet]]
        if {$driver eq "" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
            set used 1
        }
    } else {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && $kind ni {tie_gates tie_flops}} {
                set used 1
            }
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
set later {}
set names {}
foreach change $changes {
    lappend names [lindex $change 0]
}
foreach change $changes {
    lassign $change name kind beside inputs takes
    lassign [centre [register_or_cell $beside]] x y
    set wanted_region ""
    regexp {^(\w+)@(\w+)$} $kind -> kind wanted_region

    # The nearest free spare of the kind
    set pick ""
    foreach entry $free {
        lassign $entry spare spare_kind - spare_region
        if {$spare_kind ne $kind} continue
        if {$wanted_region ne "" && $spare_region ne $wanted_region} continue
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

    # Inputs off the tie and onto their sources. A source that is a spare
    # further down the list is joined once every spare has its output.
    set edits {}
    foreach input [split $inputs ,] {
        if {![regexp {^(\w+)=(.+)$} $input -> pin source]} {
            error "eco_metal: no pin=source in $input"
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
            error "eco_metal: $spare has no input $pin"
        }
        lappend edits $iterm $source
    }
    if {![llength $edits]} {
        error "eco_metal: $name has no input to connect"
    }
    set tie [[lindex $edits 0] getNet]
    $inst setDoNotTouch 0
    $tie setDoNotTouch 0
    dict set touched [$tie getName] $tie
    foreach {iterm source} $edits {
        if {[regexp {^spare:(.+)$} $source -> ahead] && ![dict exists $made $ahead]} {
            if {$ahead ni $names} {
                error "eco_metal: $name reads spare $ahead, which the list does not make"
            }
            $iterm disconnect
            lappend later [list $name $spare $kind $island $region $iterm $ahead]
            continue
        }
        set net [source_net $source $sx $sy]
        $iterm disconnect
        $iterm connect $net
        dict set touched [$net getName] $net
        puts $used_file [join [list $name $spare $kind $island $region [[$iterm getMTerm] getName] [$net getName]] "\t"]
    }

    # Output: a net of its own, or the chain link that a flop already drives
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_$name"]
        $output connect $net
    }
    dict set made $name $net
    dict set touched [$net getName] $net
    puts $used_file [join [list $name $spare $kind $island $region [[$output getMTerm] getName] [$net getName]] "\t"]
    if {[regexp {^d:(.+)$} $takes -> register_name]} {
        lappend takeovers [[register_named $register_name] findITerm D] $net
    } elseif {[regexp {^pin:(.+)$} $takes -> pins]} {
        foreach pin [split $pins +] {
            if {![regexp {^(.+)/(\w+)$} $pin -> cell_name pin_name] || [set cell [$block findInst $cell_name]] eq "NULL"
                    || [set iterm [$cell findITerm $pin_name]] eq "NULL" || ![$iterm isInputSignal]
                    || [$iterm getNet] eq "NULL"} {
                error "eco_metal: $name takes over $pin, which is no connected input pin"
            }
            lappend takeovers $iterm $net
        }
    } elseif {$takes ne "-"} {
        error "eco_metal: $name takes over $takes, neither d:REGISTER nor pin:CELL/PIN"
    }
    $inst setDoNotTouch 1
    puts [format "eco_metal: %s on %s (%s, island %s, %.1f um from %s)" $name $spare $kind $island \
        [expr {[lindex $pick 1] / double($dbu)}] $beside]
}

# Inputs from spares further down the list
foreach entry $later {
    lassign $entry name spare kind island region iterm ahead
    set net [dict get $made $ahead]
    set inst [$iterm getInst]
    $inst setDoNotTouch 0
    $iterm connect $net
    $inst setDoNotTouch 1
    puts $used_file [join [list $name $spare $kind $island $region [[$iterm getMTerm] getName] [$net getName]] "\t"]
}
foreach name $names {
    foreach iterm [[dict get $made $name] getITerms] {
        set inst [$iterm getInst]
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] eq "NULL"} {
                error "eco_metal: [$inst getName] [[$input getMTerm] getName] would float"
            }
        }
    }
}

# Register and load pins onto their new nets, once every source has been read
foreach {pin net} $takeovers {
    set old [$pin getNet]
    $pin disconnect
    $pin connect $net
    dict set touched [$old getName] $old
    set role [expr {[[[$pin getInst] getMaster] isSequential] ? "register" : "load"}]
    puts $used_file [join [list - [[$pin getInst] getName] $role - - [[$pin getMTerm] getName] [$net getName]] "\t"]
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
