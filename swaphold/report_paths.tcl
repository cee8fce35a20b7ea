# Slack of the paths that release 1.6 rewires, on a final database with
# sign-off's extraction of one corner (CORNER: SS, TT or FF; SPEF) in the
# functional mode, for the run records. Release 1.5's database gives the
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
    report_worst "active_set D" $delay -to [get_pins {u_taps_control.active_set_q*/D}]
    report_worst "swap_armed D" $delay -to [get_pins {u_taps_control.swap_armed_q*/D}]
    report_worst "tap address through the read set" $delay -through [get_pins _39661_/Y]
    report_worst "result bit 2 D" $delay -to [get_pins {u_cmd.result_q[2]*/D}]
    report_worst "adapt_enable D" $delay -to [get_pins {u_cmd.adapt_enable_q*/D}]
    foreach spare $used {
        set outputs [get_pins -quiet $spare/Y]
        if {![llength $outputs]} {
            set outputs [get_pins -quiet $spare/QN]
        }
        report_worst "through $spare" $delay -through $outputs
        if {[llength [get_pins -quiet $spare/D]]} {
            report_worst "$spare D" $delay -to [get_pins $spare/D]
        }
    }
}
