# Slack of the paths that release 1.7 rewires, on a final database with
# sign-off's extraction of one corner (CORNER: SS, TT or FF; SPEF) in the
# functional mode, for the run records. Release 1.6's database gives the
# same endpoints before the change. Sign-off's own slack of the whole block
# is in its report.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner $::env(CORNER)
foreach vt {LVT SLVT} {
    foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz
            OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $corner]
    }
}
foreach macro {fakeram7_64x256 fakeram7_256x256 fakeram_256x128} {
    read_liberty $lib_dir/$macro.lib
}
read_db $::env(DATABASE)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

proc report_worst {label delay args} {
    set paths [find_timing_paths -path_delay $delay {*}$args -group_path_count 1]
    if {![llength $paths]} {
        puts [format "paths: %-2s %-3s %-34s unconstrained" $::corner $delay $label]
        return
    }
    set path [lindex $paths 0]
    puts [format "paths: %-2s %-3s %-34s %7.1f ps, %s to %s" $::corner $delay $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# The spares that the change list used, from the router's list of spares
set used {}
if {[info exists ::env(USED)]} {
    set file [open $::env(USED)]
    while {[gets $file line] >= 0} {
        lassign [split $line "\t"] change spare kind
        if {[string match spare_* $spare] && $spare ni $used} {
            lappend used $spare
        }
    }
    close $file
}

foreach delay {max min} {
    report_worst "running_q D" $delay -to [get_pins {u_stats.running_q*/D}]
    report_worst "overrun_q D" $delay -to [get_pins {u_stats.overrun_q*/D}]
    report_worst "stop_q D" $delay -to [get_pins {u_stats.stop_q*/D}]
    report_worst "ring take of u_acc_lo" $delay -through [get_pins _39746_/Y]
    report_worst "ring take of u_acc_hi" $delay -through [get_pins _39748_/Y]
    report_worst "u_acc_lo inputs" $delay -to [get_pins {u_acc_lo.u_macro/*_in*}]
    report_worst "u_acc_hi inputs" $delay -to [get_pins {u_acc_hi.u_macro/*_in*}]
    report_worst "ring grant" $delay -to [get_pins {u_cmd.*/D}] -through [get_pins _39802_/Y]
    foreach spare $used {
        report_worst "through $spare" $delay -through [get_pins $spare/Y]
    }
}
