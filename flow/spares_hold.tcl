# Spare cells held from the tree on

# Every spare of spare_cells.tsv must still stand where it was placed, as the
# cell it was made as. All of them are dont_touch from here, so that no
# repair, resizing or buffering step sizes, moves or removes them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_file [open [file join $::env(RESULTS_DIR) spare_cells.tsv]]
set held 0
while {[gets $spare_file line] >= 0} {
    if {[string match "#*" $line]} continue
    lassign [split $line "\t"] island region name kind cell x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "spares: $name is gone"
    }
    if {[[$inst getMaster] getName] ne $cell} {
        error "spares: $name is [[$inst getMaster] getName], not $cell"
    }
    lassign [$inst getLocation] at_x at_y
    if {$at_x != round($x * $dbu) || $at_y != round($y * $dbu) || [$inst getPlacementStatus] ne "FIRM"} {
        error "spares: $name has moved"
    }
    $inst setDoNotTouch 1
    incr held
}
close $spare_file
puts "spares: $held spare cells held"
