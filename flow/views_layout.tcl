# Hand-off views of the final database: LEF abstract, netlist and SPEF

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Every layer in use is blocked over the whole macro, M9 but for the supply
# straps below. The pins stay open to the top's router on their own layers.
set abstract $::env(VIEWS_WORK)/abstract.lef
write_abstract_lef -bloat_occupied_layers $abstract

# Supply straps on M9, the special wires of the power and ground nets, from
# the die's corner as in the abstract. Each keeps a clearance of the layer's
# spacing for its width and length.
set supply_layer [[ord::get_db_tech] findLayer M9]
set die [$block getDieArea]
set origin_x [$die xMin]
set origin_y [$die yMin]
set supply_nets {}
set keepouts {}
foreach net [$block getNets] {
    set use [$net getSigType]
    if {![$net isSpecial] || $use ni {POWER GROUND}} continue
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $supply_layer} continue
            set width [expr {min([$box getDX], [$box getDY])}]
            set length [expr {max([$box getDX], [$box getDY])}]
            set clearance [$supply_layer getSpacing $width $length]
            set strap [list [expr {[$box xMin] - $origin_x}] [expr {[$box yMin] - $origin_y}] \
                [expr {[$box xMax] - $origin_x}] [expr {[$box yMax] - $origin_y}]]
            lappend straps $strap
            lassign $strap x0 y0 x1 y1
            lappend keepouts [list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] \
                [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]
        }
    }
    if {![llength $straps]} {
        error "supply net [$net getName] has no strap on [$supply_layer getName]"
    }
    dict set supply_nets [$net getName] [list $use $straps]
}
puts "supply pins: [dict size $supply_nets] nets, [llength $keepouts] straps on [$supply_layer getName]"

# Pieces of boxes outside a keep-out box
proc cut_out {boxes keepout} {
    lassign $keepout left bottom right top
    set pieces {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$left >= $x1 || $right <= $x0 || $bottom >= $y1 || $top <= $y0} {
            lappend pieces $box
            continue
        }
        if {$left > $x0} {
            lappend pieces [list $x0 $y0 $left $y1]
        }
        if {$right < $x1} {
            lappend pieces [list $right $y0 $x1 $y1]
        }
        set inner_left [expr {max($x0, $left)}]
        set inner_right [expr {min($x1, $right)}]
        if {$bottom > $y0} {
            lappend pieces [list $inner_left $y0 $inner_right $bottom]
        }
        if {$top < $y1} {
            lappend pieces [list $inner_left $top $inner_right $y1]
        }
    }
    return $pieces
}

# Side-by-side pieces of the same height as one
proc join_pieces {boxes} {
    set joined {}
    foreach box [lsort -integer -index 1 [lsort -integer -index 3 [lsort -integer -index 0 $boxes]]] {
        set last [lindex $joined end]
        if {[llength $last] && [lindex $last 1] == [lindex $box 1] && [lindex $last 3] == [lindex $box 3]
                && [lindex $last 2] == [lindex $box 0]} {
            lset joined end 2 [lindex $box 2]
        } else {
            lappend joined $box
        }
    }
    return $joined
}

proc lef_rect {box dbu} {
    format "RECT  %s ;" [join [lmap value $box {expr {$value / double($dbu)}}]]
}

# The abstract again, with the supply pins written from the straps and the
# M9 obstruction cut back from them
set in [open $abstract]
set lines [split [string trimright [read $in] "\n"] "\n"]
close $in
set out [open $::env(VIEWS)/goshawk_mfb.lef w]
set skip_to ""
set obstruction ""
set obstructed 0
foreach line $lines {
    if {$skip_to ne ""} {
        if {$line eq $skip_to} {
            set skip_to ""
        }
        continue
    }
    if {[regexp {^  PIN (\S+)$} $line -> pin] && [dict exists $supply_nets $pin]} {
        set skip_to "  END $pin"
        continue
    }
    if {$line eq "  OBS"} {
        dict for {net supply} $supply_nets {
            lassign $supply use straps
            puts $out "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER [$supply_layer getName] ;"
            foreach strap $straps {
                puts $out "        [lef_rect $strap $dbu]"
            }
            puts $out "    END\n  END $net"
        }
        set obstruction OBS
    }
    if {$obstruction ne ""} {
        if {[regexp {^    LAYER (\S+) ;$} $line -> layer]} {
            set obstruction $layer
        } elseif {$obstruction eq [$supply_layer getName] && [regexp {^\s+RECT\s+(.*) ;$} $line -> box]} {
            set pieces [list [lmap value $box {expr {round($value * $dbu)}}]]
            foreach keepout $keepouts {
                set pieces [cut_out $pieces $keepout]
            }
            foreach piece [join_pieces $pieces] {
                puts $out "     [lef_rect $piece $dbu]"
            }
            incr obstructed
            continue
        }
    }
    puts $out $line
}
close $out
if {$obstructed == 0} {
    error "the abstract has no obstruction on [$supply_layer getName]"
}

# Timing netlist, without supplies and physical-only cells
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(VIEWS)/goshawk_mfb.v

# The technology LEF gives the cuts no resistance, so the extraction takes
# the platform's via figures (ohms).
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(VIEWS)/goshawk_mfb.spef
