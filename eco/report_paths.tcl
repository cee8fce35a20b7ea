# Slack of the paths that the ECO rewired, on a final database with the
# sign-off's extraction of one corner (CORNER, SPEF), for the run record

source [file join [file dirname [info script]] .. flow libraries.tcl]
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

proc worst {label delay pins} {
    if {![llength $pins]} {
        puts [format "paths: %-34s none" $label]
        return
    }
    set paths [find_timing_paths -path_delay $delay -to $pins -group_path_count 1]
    if {![llength $paths]} {
        puts [format "paths: %-34s unconstrained" $label]
        return
    }
    set path [lindex $paths 0]
    puts [format "paths: %-34s %7.1f ps, from %s" $label [expr {[get_property $path slack]}] \
        [get_full_name [get_property $path startpoint]]]
}

set delay [expr {$::env(CORNER) eq "FF" ? "min" : "max"}]
worst "output registers (E7)" $delay [get_pins -quiet {u_lane0.out_q*/D u_lane1.out_q*/D}]
worst "result word data 14:0 and code" $delay [get_pins -quiet {u_cmd.result_q*/D}]
worst "clamp registers" $delay [get_pins -quiet {u_cmd.clamp_enable_q*/D u_cmd.command_limit_q*/D u_cmd.command_clamped_q*/D}]
worst "clamp registers' scan inputs" $delay [get_pins -quiet {u_cmd.clamp_enable_q*/SI u_cmd.command_limit_q*/SI u_cmd.command_clamped_q*/SI}]
