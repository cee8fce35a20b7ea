# Floorplan and scan targets held against a layout database and the flow's settings

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
proc fail {text} {
    lappend ::failures $text
}
proc um {value} {
    expr {double($value) / $::dbu}
}

# Flow settings: the file, and the settings files of the same folder that it
# includes (a speed grade's settings include release 1.0's, which include the
# outline), in the order that make reads them
set config_dir [file dirname $::env(CONFIG)]
proc read_settings {file} {
    set in [open $file]
    set text [read $in]
    close $in
    foreach line [split $text "\n"] {
        if {[regexp {^\s*include\s+\S*/([A-Za-z_0-9.]+\.mk)\s*$} $line -> included]} {
            read_settings [file join $::config_dir $included]
        }
        if {[regexp {^\s*export\s+([A-Z_0-9]+)\s*\+?=\s*(.*?)\s*$} $line -> name value]} {
            set ::setting($name) $value
        }
        if {[regexp {cells ([0-9.]+) um2 with scan flops(?: and spares)?, macros ([0-9.]+) um2} $line -> cell_area macro_area]} {
            set ::netlist_area [expr {$cell_area + $macro_area}]
        }
    }
}
read_settings $::env(CONFIG)
foreach {name expected} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7 ASAP7_USE_VT {LVT SLVT}} {
    if {![info exists setting($name)] || $setting($name) ne $expected} {
        fail "setting $name is not $expected"
    }
}

# Outline: the settings' core and die, both 3:2, filled by the scan-mapped
# netlist at the starting utilization of the settings (56% unless they say)
set core [$block getCoreArea]
set die [$block getDieArea]
set core_um [format "%.3f %.3f %.3f %.3f" [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set die_um [format "%.3f %.3f %.3f %.3f" [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
if {$core_um ne $setting(CORE_AREA) || $die_um ne $setting(DIE_AREA)} {
    fail "outline ($core_um, die $die_um) differs from the settings"
}
set width [um [$core dx]]
set height [um [$core dy]]
if {abs($width / $height / 1.5 - 1.0) > 0.005} {
    fail [format "core is %.3f x %.3f um, not 3:2" $width $height]
}
set die_width [um [$die dx]]
set die_height [um [$die dy]]
if {abs($die_width / $die_height / 1.5 - 1.0) > 0.005} {
    fail [format "die is %.3f x %.3f um (%.4f:1), not 3:2" $die_width $die_height [expr {$die_width / $die_height}]]
}
if {![info exists netlist_area]} {
    fail "outline settings give no netlist area"
} else {
    set start [expr {[info exists setting(START_UTILIZATION)] ? $setting(START_UTILIZATION) : 0.56}]
    if {abs($netlist_area / $width / $height - $start) > 0.005} {
        fail [format "starting utilization %.1f%%, not %.1f%%" [expr {100 * $netlist_area / $width / $height}] [expr {100 * $start}]]
    }
}
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%% now" $width $height $die_width $die_height [expr {100 * $placed_area / $width / $height}]]

# Macros: places and orientations of the plan
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^(u_[a-z0-9_]+)[./]u_macro$} [$inst getName] -> wrapper]} {
        set macro($wrapper) $inst
        set box($wrapper) [$inst getBBox]
    }
}
set expected_orient {u_hist_a0 MY u_hist_b0 MY u_hist_a1 R0 u_hist_b1 R0 u_taps R0 u_acc_lo R0 u_acc_hi R0}
if {[info exists setting(MACRO_ORIENTATIONS)]} {
    set expected_orient $setting(MACRO_ORIENTATIONS)
}
foreach {wrapper orient} $expected_orient {
    if {![info exists macro($wrapper)]} {
        fail "macro $wrapper missing"
        continue
    }
    if {[$macro($wrapper) getOrient] ne $orient} {
        fail "$wrapper is [$macro($wrapper) getOrient], not $orient"
    }
    if {![$macro($wrapper) isFixed]} {
        fail "$wrapper is not fixed"
    }
}
if {[array size macro] == 7} {
    set edge 0.1
    if {[um [expr {[$box(u_hist_a0) xMin] - [$core xMin]}]] > $edge || [um [expr {[$core yMax] - [$box(u_hist_a0) yMax]}]] > $edge} {
        fail "history block is not in the north-west corner"
    }
    foreach {upper lower} {u_hist_a0 u_hist_b0 u_hist_a1 u_hist_b1} {
        if {[$box($upper) yMin] < [$box($lower) yMax] || [$box($upper) xMin] != [$box($lower) xMin]} {
            fail "$upper does not stand above $lower"
        }
    }
    set previous [$box(u_hist_a1) xMax]
    foreach wrapper {u_taps u_acc_lo u_acc_hi} {
        if {[um [expr {[$core yMax] - [$box($wrapper) yMax]}]] > $edge} {
            fail "$wrapper is not flush with the north edge"
        }
        if {[$box($wrapper) xMin] <= $previous} {
            fail "$wrapper is not east of its western neighbour and channel"
        }
        set previous [$box($wrapper) xMax]
    }
}

# Keep-outs: a blockage over each pin channel, no cell within 2 um of a macro
# The final database has its placement blockages taken out for the DEF.
set blockages [llength [$block getBlockages]]
if {[string match 6_* [file tail $::env(DATABASE)]]} {
    puts "floorplan: final database, placement blockages taken out"
} elseif {$blockages < 4} {
    fail "$blockages placement blockages, expected one for each of the 4 pin channels"
}
set halo [expr {round(2.0 * $dbu)}]
proc near_macro {box} {
    foreach wrapper [array names ::macro] {
        set macro_box $::box($wrapper)
        if {[$box xMax] > [$macro_box xMin] - $::halo && [$box xMin] < [$macro_box xMax] + $::halo &&
            [$box yMax] > [$macro_box yMin] - $::halo && [$box yMin] < [$macro_box yMax] + $::halo} {
            return $wrapper
        }
    }
    return ""
}
foreach row [$block getRows] {
    set wrapper [near_macro [$row getBBox]]
    if {$wrapper ne ""} {
        fail "row [$row getName] comes within 2 um of $wrapper"
        break
    }
}
# Cells are held to the keep-out once they are legalized, from detailed
# placement on; a global placement still has them anywhere.
if {[regexp {(^|/)([1-9])_([0-9])?_?[a-z_]*\.odb$} $::env(DATABASE) -> - stage step] &&
    ($stage < 3 || ($stage == 3 && $step ne "" && $step < 5))} {
    puts "floorplan: cells not legalized yet in this database, keep-out held by rows only"
} else {
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set wrapper [near_macro [$inst getBBox]]
        if {$wrapper ne ""} {
            incr intruders
            if {$intruders <= 5} {
                fail "[$inst getName] is within 2 um of $wrapper"
            }
        }
    }
}

# Pin sides and layers
set band_top [um [$box(u_hist_b0) yMin]]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fail "port $name has no pin"
        continue
    }
    set shape [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$shape getTechLayer] getName]
    set x [um [expr {([$shape xMin] + [$shape xMax]) / 2}]]
    set y [um [expr {([$shape yMin] + [$shape yMax]) / 2}]]
    if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne "M9"} {
            fail "supply pin $name is on $layer, not M9"
        }
        continue
    }
    if {[string match res_* $name]} {
        set side west
    } elseif {[string match cmd_* $name]} {
        set side east
    } else {
        set side south
    }
    set on_side [dict create \
        west [expr {[$shape xMin] == [$die xMin] && $y < $band_top}] \
        east [expr {[$shape xMax] == [$die xMax] && $y < $band_top}] \
        south [expr {[$shape yMin] == [$die yMin]}]]
    if {![dict get $on_side $side]} {
        fail [format "port %s at (%.3f, %.3f) is not on the %s edge%s" $name $x $y $side [expr {$side eq "south" ? "" : " in the south band"}]]
    }
    if {$layer ni {M4 M5}} {
        fail "port $name is on $layer"
    }
}

# Routing layers: M8 and M9 carry the supplies alone
# A routed net's wire is read step by step; each step is on a layer.
set decoder [odb::dbWireDecoder]
set routed_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed_nets
    $decoder begin $wire
    while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getName] in {M8 M9 Pad}} {
            fail "signal net [$net getName] uses [$layer getName]"
            break
        }
    }
}
if {$routed_nets} {
    puts "floorplan: $routed_nets routed signal nets, none above M7 unless listed"
}
foreach net {VDD VSS} {
    set supply [$block findNet $net]
    if {$supply eq "NULL" || ![llength [$supply getSWires]]} {
        fail "no grid on $net"
        continue
    }
    set layers {}
    foreach swire [$supply getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} {
                dict set layers [[$shape getTechLayer] getName] 1
            }
        }
    }
    foreach layer {M1 M2 M5 M6 M7 M8 M9} {
        if {![dict exists $layers $layer]} {
            fail "grid of $net has no $layer"
        }
    }
}

# Scan: every flop a scan flop; once stitched, eight chains as planned
set plain 0
set scan_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    if {[string match SDFH* [$master getName]]} {
        incr scan_flops
    } else {
        incr plain
        if {$plain <= 5} {
            fail "[$inst getName] ([$master getName]) is no scan flop"
        }
    }
}
set chain_file [file join $::env(RESULTS) scan_chains.tsv]
if {[file exists $chain_file] && [file mtime $chain_file] <= [file mtime $::env(DATABASE)]} {
    set in [open $chain_file]
    while {[gets $in line] >= 0} {
        if {[string match "#*" $line]} continue
        lassign [split $line "\t"] chain position name
        lappend chains($chain) $name
    }
    close $in
    if {[lsort -integer [array names chains]] ne {0 1 2 3 4 5 6 7}} {
        fail "scan chains [lsort [array names chains]], not 0 to 7"
    } else {
        set lengths [lmap chain {0 1 2 3 4 5 6} {llength $chains($chain)}]
        set longest [tcl::mathfunc::max {*}$lengths]
        set shortest [tcl::mathfunc::min {*}$lengths]
        if {$longest > 1.1 * $shortest} {
            fail "core chains of $shortest to $longest flops, not within 10%"
        }
        set stitched 0
        foreach chain [array names chains] {
            incr stitched [llength $chains($chain)]
            set last [$block findInst [lindex $chains($chain) end]]
            if {$last eq "NULL" || [string match *sync_first_q* [$last getName]]} {
                fail "chain $chain ends on [lindex $chains($chain) end]"
            }
            foreach name $chains($chain) {
                set inst [$block findInst $name]
                if {$inst eq "NULL"} {
                    fail "chain $chain lost $name"
                    break
                }
                set si [[$inst findITerm SI] getNet]
                if {$si eq "NULL"} {
                    fail "$name has no scan input"
                    break
                }
            }
        }
        if {$stitched != $scan_flops} {
            fail "$stitched flops in chains, $scan_flops scan flops"
        }
        puts "floorplan: scan chains of [join $lengths {, }] and [llength $chains(7)] flops"
    }
} else {
    puts "floorplan: chains not stitched yet in this database"
}
puts "floorplan: $scan_flops scan flops, $plain others"

foreach failure $failures {
    puts "floorplan: FAIL $failure"
}
if {[llength $failures]} {
    puts "floorplan: FAIL, [llength $failures] faults"
    exit 1
}
puts "floorplan: PASS"
