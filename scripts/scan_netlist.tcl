# Netlist of a layout database for the scan shift simulation

# The chain lengths that the stitching recorded go beside the netlist as
# plusargs of the bench. With BREAK_CHAIN set, the middle flop of that chain
# takes its scan input from its predecessor's, so that the chain loses one
# flop: the run that must fail.
read_db $::env(DATABASE)
set block [ord::get_db_block]

set chain_file $::env(CHAIN_FILE)
if {![file exists $chain_file]} {
    error "no scan chain file $chain_file"
}
set in [open $chain_file]
while {[gets $in line] >= 0} {
    if {[string match "#*" $line]} continue
    set fields [split $line "\t"]
    if {[llength $fields] != 3} {
        error "unreadable scan chain line: $line"
    }
    lassign $fields chain position name
    lappend chains($chain) $name
}
close $in
if {[lsort -integer [array names chains]] ne {0 1 2 3 4 5 6 7}} {
    error "scan chain file holds chains [lsort [array names chains]], not 0 to 7"
}
foreach chain [array names chains] {
    foreach name $chains($chain) {
        if {[$block findInst $name] eq "NULL"} {
            error "chain $chain names $name, which the database lacks: chain file and database differ"
        }
    }
}

set lengths [open $::env(LENGTH_FILE) w]
foreach chain [lsort -integer [array names chains]] {
    puts $lengths "+chain_length_$chain=[llength $chains($chain)]"
}
close $lengths

# Broken chain
if {[info exists ::env(BREAK_CHAIN)] && $::env(BREAK_CHAIN) ne ""} {
    set flops $chains($::env(BREAK_CHAIN))
    set middle [expr {[llength $flops] / 2}]
    set skipped [$block findInst [lindex $flops [expr {$middle - 1}]]]
    set victim [$block findInst [lindex $flops $middle]]
    if {$skipped eq "NULL" || $victim eq "NULL"} {
        error "chain $::env(BREAK_CHAIN) names flops that the database lacks"
    }
    set bypass [[$skipped findITerm SI] getNet]
    [$victim findITerm SI] disconnect
    [$victim findITerm SI] connect $bypass
    puts "scan netlist: chain $::env(BREAK_CHAIN) cut, [$victim getName] bypasses [$skipped getName]"
}

# Physical-only cells have no function
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
