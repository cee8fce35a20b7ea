# Liberty timing model of the routed block at one corner

# One corner a session: with several loaded, every model takes the slow
# corner's clock-to-output.
set corner $::env(CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners $corner
foreach vt {LVT SLVT} {
    foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz
            OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group $vt $corner]
    }
}
# Typical views only, at every corner
foreach macro {fakeram7_64x256 fakeram7_256x256 fakeram_256x128} {
    read_liberty -corner $corner $lib_dir/$macro.lib
}

read_db $::env(DATABASE)
read_spef $::env(SPEF)

# The SDC has no driving cells: the clock port's driver would otherwise
# stand in every arc of the model.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -corner $corner -library_name goshawk_mfb_$corner $::env(LIBERTY)
