# Leaf nets of one gated clock branch at one corner, for tracing its spread

# Each leaf net behind the gate BRANCH_GATE is listed with its driver, the
# driver's input slew and arrival, the wire and pin load and the arrivals
# at its sinks, latest leaf first.
source [file join [file dirname [info script]] libraries.tcl]
set corner [lindex $loaded_corners 0]
read_db $::env(DATABASE)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_timing_derate
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set spef [file join $::env(RESULTS) [file rootname [file tail $::env(DATABASE)]]_[pid].spef]
write_spef $spef
read_spef $spef
file delete $spef

proc pin_value {iterm property} {
    get_property [sta::db_to_sta_pin $iterm] $property
}

# Clock nets below the gate, by walking the buffers down from its output
set gate [$block findInst $::env(BRANCH_GATE)]
if {$gate eq "NULL"} {
    error "no gate $::env(BRANCH_GATE)"
}
set pending [list [[$gate findITerm GCLK] getNet]]
set leaves {}
set trunks {}
set levels([lindex $pending 0]) 0
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
            set next [[[$iterm getInst] findITerm Y] getNet]
            set levels($next) [expr {$levels($net) + 1}]
            lappend pending $next
        } elseif {[$master isSequential]} {
            lappend sinks $iterm
        }
    }
    if {[llength $sinks]} {
        lappend leaves [list $net $sinks]
    } else {
        lappend trunks $net
    }
}

puts "clock branch: $::env(BRANCH_GATE), corner $corner, [llength $leaves] leaf nets"
puts [format "%-28s %5s %-22s %8s %8s %8s %7s %7s %8s %8s" net level driver "in slew" "drv in" "wire fF" sinks "pin fF" "min" "max"]
set rows {}
foreach leaf $leaves {
    lassign $leaf net sinks
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    set driver_input [[$driver getInst] findITerm [expr {[[$driver getInst] findITerm A] ne "NULL" ? "A" : "CLK"}]]
    set arrivals {}
    foreach sink $sinks {
        lappend arrivals [pin_value $sink arrival_max_rise]
    }
    set sta_net [sta::db_to_sta_net $net]
    set wire [get_property $sta_net wire_capacitance]
    set pins [get_property $sta_net pin_capacitance]
    lappend rows [list [tcl::mathfunc::max {*}$arrivals] [format "%-28s %5d %-22s %8.1f %8.1f %8.2f %7d %7.2f %8.1f %8.1f" \
        [$net getName] $levels($net) [[[$driver getInst] getMaster] getName] \
        [pin_value $driver_input slew_max_rise] [pin_value $driver_input arrival_max_rise] \
        $wire [llength $sinks] $pins \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]]
}
foreach row [lsort -real -decreasing -index 0 $rows] {
    puts [lindex $row 1]
}

# Trunk nets above the leaves, with the arrivals at the buffers they drive
puts [format "%-28s %5s %-22s %8s %8s %8s %7s %8s %8s" net level driver "in slew" "drv in" "wire fF" loads "min" "max"]
foreach net $trunks {
    set driver ""
    set arrivals {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend arrivals [pin_value $iterm arrival_max_rise]
        }
    }
    set input [[$driver getInst] findITerm [expr {[[$driver getInst] findITerm A] ne "NULL" ? "A" : "CLK"}]]
    puts [format "%-28s %5d %-22s %8.1f %8.1f %8.2f %7d %8.1f %8.1f" [$net getName] $levels($net) \
        [[[$driver getInst] getMaster] getName] [pin_value $input slew_max_rise] [pin_value $input arrival_max_rise] \
        [get_property [sta::db_to_sta_net $net] wire_capacitance] [llength $arrivals] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
