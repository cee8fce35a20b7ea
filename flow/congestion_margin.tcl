# Global route of the placed block with the platform's routing reserve

# The flow keeps 12% of M4 and M6 for detailed routing (pre_global_route.tcl).
# This route keeps RESERVE (the platform's 25% unless given) on M4 and M6
# and the platform's 25% on the other layers, on the database after the
# clock tree, and reports what is left over; the database is not written.
read_db $::env(DATABASE)
set_routing_layers -signal M2-M7 -clock M5-M7
set reserve [expr {[info exists ::env(RESERVE)] && $::env(RESERVE) ne "" ? $::env(RESERVE) : 0.25}]
foreach layer {M2 M3 M4 M5 M6 M7} {
    set_global_routing_layer_adjustment $layer [expr {$layer in {M4 M6} ? $reserve : 0.25}]
}
pin_access
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORT) -allow_congestion -verbose
