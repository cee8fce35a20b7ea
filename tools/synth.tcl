# Synthesis at the SS corner, of goshawk_mfb unless SYNTH_TOP names another top
# Words: result folder, constraints file, then the RTL files in order.

lassign $argv result_dir sdc_file
set rtl_files [lrange $argv 2 end]
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $result_dir

set_thread_count [expr {[info exists env(NUM_CORES)] ? $env(NUM_CORES) : 8}]

# Libraries: LVT first, then SLVT, the macros last
foreach vt {LVT SLVT} {
    foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
    }
}
foreach macro {fakeram7_64x256 fakeram7_256x256 fakeram_256x128} {
    read_liberty $lib_dir/$macro.lib
}

# Cells: plain rising-edge flops with a scan twin only
# DFFHQx4 has no scan twin, and no scan flop has an asynchronous reset, so the
# flow's swap to SDFH would find nothing for them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL* ICG*}

# Registers keep the RTL's names and count
set_register_policy keep
set_keep_registers

set top [expr {[info exists env(SYNTH_TOP)] ? $env(SYNTH_TOP) : "goshawk_mfb"}]
read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $result_dir/stages

report_results > $result_dir/results.txt
report_cell_usage > $result_dir/cells.txt
report_checks -path_count 20 -group_path_count 20 > $result_dir/paths.txt
report_estimate > $result_dir/estimate.txt
report_self_check > $result_dir/self_check.txt
write_netlist $result_dir/$top.v
