# Global route of a routed database, its signal wires taken off first

# With the flow's layer reserves, so that a final layout's overflow compares
# with that of the flow's own global route; the database is not written.
read_db $::env(DATABASE)
set_routing_layers -signal M2-M7 -clock M5-M7
source [file join [file dirname [info script]] pre_global_route.tcl]
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
pin_access
global_route -congestion_report_file $::env(REPORT) -allow_congestion -verbose
