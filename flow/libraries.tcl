# Libraries of the standard cells and the SRAMs, by corner

# CORNERS names the corners to load, slow (SS) and fast (FF) by default. With
# one corner a run of the timer sees that corner alone, as sign-off does.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_tags {slow SS fast FF}
set loaded_corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
define_corners {*}$loaded_corners
foreach corner $loaded_corners {
    set tag [dict get $corner_tags $corner]
    foreach vt {LVT SLVT} {
        foreach group [list INVBUF_%s_${tag}_nldm_220122.lib.gz SIMPLE_%s_${tag}_nldm_211120.lib.gz AO_%s_${tag}_nldm_211120.lib.gz OA_%s_${tag}_nldm_211120.lib.gz SEQ_%s_${tag}_nldm_220123.lib] {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group $vt]
        }
    }
    # The SRAMs have a typical view only, the same at every corner
    foreach macro {fakeram7_64x256 fakeram7_256x256 fakeram_256x128} {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}
