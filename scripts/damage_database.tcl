# A damaged copy of a layout database, the input on which the target,
# pin side and slice checks must fail

read_db $::env(DATABASE)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Core and die 10% narrower: utilization and both aspects off target
set core [$block getCoreArea]
set narrower [expr {[$core xMax] - [$core dx] / 10}]
$block setCoreArea [odb::Rect [$core xMin] [$core yMin] $narrower [$core yMax]]
set die [$block getDieArea]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [expr {[$die xMax] - [$core dx] / 10}] [$die yMax]]

# Every LVT cell on its SLVT twin
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_L$} $name -> stem]} continue
    set twin [$db findMaster ${stem}_ASAP7_75t_SL]
    if {$twin ne "NULL" && ![$inst isDoNotTouch] && [$inst swapMaster $twin]} {
        incr swapped
    }
}

# res_valid moved from the west edge to the east edge
set die [$block getDieArea]
set port [$block findBTerm res_valid]
set pin [lindex [$port getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - ($x1 - $x0)}] $y0 [$die xMax] $y1

# The first sliced register 5 um off its slot
set in [open [file join $::env(RESULTS) slices.tsv]]
while {[gets $in line] >= 0} {
    if {![string match "#*" $line]} break
}
close $in
set register [$block findInst [lindex [split $line "\t"] 0]]
if {$register eq "NULL"} {
    error "no sliced register in $::env(DATABASE)"
}
set status [$register getPlacementStatus]
$register setPlacementStatus PLACED
lassign [$register getLocation] x y
$register setLocation [expr {$x + 5 * $dbu}] $y
$register setPlacementStatus $status

write_db $::env(DAMAGED)
puts "damaged database: core [format %.3f [expr {double($narrower - [$core xMin]) / $dbu}]] um wide, die [format %.3f [expr {double([[$block getDieArea] dx]) / $dbu}]] um wide, $swapped cells on SLVT, res_valid on the east edge, [$register getName] moved 5 um"
