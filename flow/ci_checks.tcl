# CI checks on the placed database: constraints, endpoints, macros, supplies

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
    foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
    }
}
foreach macro {fakeram7_64x256 fakeram7_256x256 fakeram_256x128} {
    read_liberty $lib_dir/$macro.lib
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Constraints that match nothing
# Each query of the constraints is watched while they are read.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
set empty_queries {}
foreach query $queries {
    rename ::$query ::watched_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [::watched_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::empty_queries "QUERY $args"
        }
        return $found
    }]
}
read_sdc $::env(SDC)
foreach query $queries {
    rename ::$query {}
    rename ::watched_$query ::$query
}
foreach query $empty_queries {
    lappend failures "constraint matches nothing: $query"
}

# Unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops
set setup_report [sta::redirect_string_end]
foreach line [split $setup_report "\n"] {
    if {[string trim $line] ne ""} {
        lappend failures "check_setup: [string trim $line]"
    }
}

# Macros: placed, fixed, inside the core, allowed orientation, no overlap
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        lappend failures "macro $name is [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend failures "macro $name has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name is outside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros $name and [$other getName] overlap"
        }
    }
    lappend macros $inst
}
if {[llength $macros] != 7} {
    lappend failures "[llength $macros] macros, not 7"
}

# Supplies: every supply pin on its net, and the grid reaches every instance
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            incr unconnected
            if {$unconnected <= 10} {
                lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
            }
        }
    }
}
if {$unconnected > 10} {
    lappend failures "[expr {$unconnected - 10}] more unconnected supply pins"
}
# Before detailed placement the cells are not on the rails yet, so the grid
# is checked as at the floorplan, macros and fixed cells only.
set grid_options {}
if {[regexp {(^|/)3_[1-4]_[a-z_]*\.odb$} $::env(DATABASE)]} {
    set grid_options -floorplanning
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
        lappend failures "power grid $net: $message"
    }
}

foreach failure $failures {
    puts "ci: FAIL $failure"
}
if {[llength $failures]} {
    puts "ci: FAIL, [llength $failures] faults"
    exit 1
}
puts "ci: PASS, constraints, endpoints, [llength $macros] macros and supplies"
