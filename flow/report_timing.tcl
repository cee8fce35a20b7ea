# Timing of a layout database at both corners, for the run records

source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(DATABASE)
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set_propagated_clock [all_clocks]
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Routed wires are extracted, others estimated from the placement
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    # The timer sees the extraction through a SPEF
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    set spef [file join $::env(RESULTS) [file rootname [file tail $::env(DATABASE)]]_[pid].spef]
    write_spef $spef
    read_spef $spef
    file delete $spef
} else {
    estimate_parasitics -placement
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -digits 1

# Paths by unit: the worst slack of the registers of each top instance
set worst {}
foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    set unit [lindex [split [string map {\\ {}} $name] ./] 0]
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack > 1e20} continue
    if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
        dict set worst $unit $slack
    }
}
foreach unit [lsort [dict keys $worst]] {
    puts [format "unit %-16s worst setup slack %8.1f ps" $unit [dict get $worst $unit]]
}

# Lane pipeline, stage by stage, and the SRAM address
foreach {stage from to} {
    read_history {u_hist_*.u_macro} {u_lane*.read_history_q*}
    read_taps {u_taps.u_macro} {u_lane*.read_taps_q*}
    operand {u_lane*.read_*_q*} {u_lane*.operand_pol_q*}
    product {u_lane*.operand_*_q*} {u_lane*.product_q*}
    sum {u_lane*.product_q*} {u_lane*.sum_q*}
    round {u_lane*.sum_q*} {u_lane*.round_q*}
    address {u_input.*} {u_hist_*.u_macro u_taps.u_macro}
} {
    foreach path [find_timing_paths -from [get_cells $from] -to [get_cells $to] -path_delay max -group_path_count 1] {
        puts [format "stage %-12s worst setup slack %8.1f ps, %s to %s" $stage [expr {[$path slack] * 1e12}] \
            [get_full_name [[$path startpoint] instance]] [get_full_name [[$path endpoint] instance]]]
    }
}
