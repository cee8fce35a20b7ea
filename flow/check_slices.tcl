# Placement check of the sliced lane registers

# Every slot that the slice script wrote must hold its register, within 2 um,
# fixed, so that no later step can have moved it.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit 2.0

set slot_file [file join $::env(RESULTS) slices.tsv]
if {![file exists $slot_file]} {
    error "no slot file $slot_file"
}
set in [open $slot_file]
set slots 0
set failures {}
set worst 0.0
while {[gets $in line] >= 0} {
    if {[string match "#*" $line]} continue
    set fields [split $line "\t"]
    if {[llength $fields] != 5} {
        error "unreadable slot line: $line"
    }
    lassign $fields name lane stage x y
    incr slots
    incr count($lane,$stage)
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend failures "$name is missing"
        continue
    }
    set location [$inst getLocation]
    set distance [expr {hypot([lindex $location 0] / double($dbu) - $x, [lindex $location 1] / double($dbu) - $y)}]
    set worst [expr {max($worst, $distance)}]
    if {$distance > $limit} {
        lappend failures [format "%s is %.3f um from its slot" $name $distance]
    }
    if {![$inst isFixed]} {
        lappend failures "$name is [$inst getPlacementStatus], not fixed"
    }
}
close $in

foreach lane {0 1} {
    foreach stage {read operand product sum out} {
        if {![info exists count($lane,$stage)]} {
            lappend failures "lane $lane has no $stage slots"
        }
    }
}
foreach key [lsort [array names count]] {
    puts "slices: $key $count($key)"
}
puts [format "slices: %d registers in slots, worst distance %.3f um, limit %.1f um" $slots $worst $limit]
if {$slots == 0 || [llength $failures]} {
    foreach failure [lrange $failures 0 19] {
        puts "slices: FAIL $failure"
    }
    puts "slices: FAIL, [llength $failures] faults"
    exit 1
}
puts "slices: PASS"
