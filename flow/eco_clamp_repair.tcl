# Release 1.1 ECO: timing repair of the routed clamp on extracted wires

# The cells of 1.0 are still held from the patch's stage, so repair sizes
# and buffers new cells and nets alone. Setup keeps the flow's margin after
# the tree. The new scan links have
# their delay cells already, so hold keeps the margin of 1.0's own ECO round:
# repair at 20 ps here buffers some 1,400 paths of 1.0 that the extraction
# reads a few ps under sign-off. Only new and resized cells move.
source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(DATABASE)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set_routing_layers -signal M2-M7 -clock M5-M7
source [file join [file dirname [info script]] pre_global_route.tcl]

set setup_margin 20
set hold_margin 5
set spef [file join [file dirname $::env(ECO_DATABASE)] eco_clamp.spef]

proc figures {label} {
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
    puts [format "eco: %-6s setup %.1f ps, hold %.1f ps, %d slew, load or fanout misses" $label $setup $hold $electrical]
    report_checks -path_delay max -group_path_count 5 -format end
    report_checks -path_delay min -group_path_count 5 -format end
    list $setup $hold $electrical
}

extract_parasitics -ext_model_file $rules
write_spef $spef
read_spef $spef
lassign [figures before] setup hold electrical

set unchanged {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend unchanged $inst
    }
}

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

foreach inst $unchanged {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $unchanged {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
global_route -end_incremental
detailed_route -output_drc [file join [file dirname $::env(ECO_DATABASE)] 5_2_repair_drc.rpt] -verbose 1

extract_parasitics -ext_model_file $rules
write_spef $spef
read_spef $spef
figures after

# The 1.0 cells, held since the patch went in, are free again
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
write_db $::env(ECO_DATABASE)
