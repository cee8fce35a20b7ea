# ECO on the routed database: setup, hold, slew and load misses

# One round on extracted wires: repair, legalize the new and resized cells
# with all others locked, route what changed, and extract again.
source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(DATABASE)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# Layers as in the flow's routing
set_routing_layers -signal M2-M7 -clock M5-M7
source [file join [file dirname [info script]] pre_global_route.tcl]

proc figures {label} {
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    set tns [total_negative_slack -max]
    set slew [sta::max_slew_violation_count]
    set load [sta::max_capacitance_violation_count]
    set fanout [sta::max_fanout_violation_count]
    puts [format "eco: %-6s setup %.1f ps, TNS %.1f ps, hold %.1f ps, slew %d, load %d, fanout %d" \
        $label $setup $tns $hold $slew $load $fanout]
    list $setup $hold [expr {$slew + $load + $fanout}]
}

proc extract {} {
    upvar rules rules
    extract_parasitics -ext_model_file $rules
    set spef [file join [file dirname $::env(ECO_DATABASE)] eco.spef]
    write_spef $spef
    read_spef $spef
}

extract
lassign [figures before] setup hold electrical
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# Margins: what is left between these wires and sign-off's extraction
set setup_margin 5
set hold_margin 5
if {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne ""} {
    set hold_margin $::env(ECO_HOLD_MARGIN)
}
if {$setup >= $setup_margin && $hold >= $hold_margin && $electrical == 0} {
    puts "eco: nothing to repair"
    write_db $::env(ECO_DATABASE)
    exit
}

set unchanged {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend unchanged [$inst getName]
    }
}

# Repair touches the failing paths alone (ECO_REPAIR_ARGS), so that little
# is routed anew.
global_route -start_incremental
if {$electrical > 0} {
    repair_design
}
if {$setup < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin {*}$::env(ECO_REPAIR_ARGS)
}
if {$hold < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin {*}$::env(ECO_REPAIR_ARGS)
}

# Only new and resized cells move
set locked {}
foreach name $unchanged {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
global_route -end_incremental
detailed_route -output_drc [file join [file dirname $::env(ECO_DATABASE)] 5_2_eco_drc.rpt] -verbose 1

extract
figures after
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
write_db $::env(ECO_DATABASE)
