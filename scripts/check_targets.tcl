# Area, outline and threshold targets of a layout database

# Starting utilization counts the synthesized netlist with every flop at the
# area of its scan twin, and the macros, over the database's core.
read_db $::env(DATABASE)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc item {name ok figure reason} {
    if {$ok} {
        puts "PASS $name $figure"
    } else {
        puts "FAIL $name $figure $reason"
        incr ::failures
    }
}

proc master_area {master} {
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

set core [$block getCoreArea]
set width [expr {double([$core dx]) / $dbu}]
set height [expr {double([$core dy]) / $dbu}]

# Synthesized netlist, one instance a line
set netlist $::env(NETLIST)
if {![file exists $netlist]} {
    error "no netlist $netlist"
}
set in [open $netlist]
set cell_area 0.0
set macro_area 0.0
set instances 0
set unknown {}
while {[gets $in line] >= 0} {
    if {![regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\S+)\s*\($} $line -> master_name]} continue
    if {$master_name eq "module"} continue
    if {[regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
        set master_name SDFHx${drive}_$suffix
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        lappend unknown $master_name
        continue
    }
    incr instances
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
    } else {
        set cell_area [expr {$cell_area + [master_area $master]}]
    }
}
close $in
if {[llength $unknown]} {
    error "netlist cells unknown to the database: [lrange [lsort -unique $unknown] 0 9]"
}
if {$instances == 0} {
    error "no instances read from $netlist"
}

# The compact die's target comes with its outline; every other release's is 56%.
set start 56.0
if {[info exists ::env(START_UTILIZATION)] && $::env(START_UTILIZATION) ne ""} {
    set start [expr {100.0 * $::env(START_UTILIZATION)}]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $width / $height}]
item starting_utilization [expr {abs($utilization - $start) <= 1.0}] \
    [format "%.2f%% (cells %.1f um2 with scan flops, macros %.1f um2, core %.3f x %.3f um)" \
        $utilization $cell_area $macro_area $width $height] \
    [format "outside %.1f%% +-1 point" $start]

set ratio [expr {$width / $height}]
item core_aspect [expr {abs($ratio / 1.5 - 1.0) <= 0.01}] \
    [format "%.4f (%.3f x %.3f um)" $ratio $width $height] "outside 1.5 +-1%"

set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set die_ratio [expr {$die_width / $die_height}]
item die_aspect [expr {abs($die_ratio / 1.5 - 1.0) <= 0.005}] \
    [format "%.4f (%.3f x %.3f um, %.1f um2)" $die_ratio $die_width $die_height [expr {$die_width * $die_height}]] \
    "outside 1.5 +-0.5%"

# Threshold mix of the standard cells; taps, fill and decaps have no logic
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
    incr logic_cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt_cells
    }
}
if {$logic_cells == 0} {
    error "no standard cells in $::env(DATABASE)"
}
set share [expr {100.0 * $slvt_cells / $logic_cells}]
item slvt_share [expr {$share <= 35.0}] \
    [format "%.1f%% (%d of %d cells)" $share $slvt_cells $logic_cells] "above 35%"

exit [expr {$failures ? 1 : 0}]
