# Slack of the SRAM gates' enables and of the paths that the metal-only
# trial rewires, on a final database with sign-off's extraction of one
# corner (CORNER: SS, TT or FF; SPEF) in the functional mode, for the run
# records. Sign-off's own slack of the whole block is in its report.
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

proc worst {label delay pins} {
    if {![llength $pins]} {
        puts [format "paths: %-3s %-5s %-36s none" $::corner $delay $label]
        return
    }
    set paths [find_timing_paths -path_delay $delay -to $pins -group_path_count 1]
    if {![llength $paths]} {
        puts [format "paths: %-3s %-5s %-36s unconstrained" $::corner $delay $label]
        return
    }
    set path [lindex $paths 0]
    puts [format "paths: %-3s %-5s %-36s %7.1f ps, %s to %s" $::corner $delay $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

foreach delay {max min} {
    worst "SRAM gates' enables" $delay [get_pins -quiet {u_*.u_clock_gate.u_icg/ENA}]
    worst "LOADING bit 8 D" $delay [get_pins -quiet {u_cmd.loading_q[8]*/D}]
    worst "LOADING bit 7 D" $delay [get_pins -quiet {u_cmd.loading_q[7]*/D}]
    worst "LOADING bits 15:9 and 6:0 D" $delay [get_pins -quiet {u_cmd.loading_q[9]*/D u_cmd.loading_q[1?]*/D u_cmd.loading_q[0]*/D
        u_cmd.loading_q[1]*/D u_cmd.loading_q[2]*/D u_cmd.loading_q[3]*/D u_cmd.loading_q[4]*/D u_cmd.loading_q[5]*/D
        u_cmd.loading_q[6]*/D}]
}
