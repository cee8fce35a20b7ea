# Slice placement of the lane registers

# The read, operand, product, tap-sum and output registers of both lanes go
# into bit-ordered columns in the south band, west to east in that order,
# lane 1 above lane 0. They are placed after the taps and the grid, and
# fixed so that no later step moves them. They are not made dont_touch, as
# that would keep the scan stitching, the clock tree and hold repair off
# their pins. The slots go to slices.tsv for the placement check.

source [file join [file dirname [info script]] plan.tcl]

set stages {read operand product sum out}
set stage_pattern(read) {read_[a-z0-9_]*_q}
set stage_pattern(operand) {operand_[a-z0-9_]*_q}
set stage_pattern(product) {product_q}
set stage_pattern(sum) {sum_q}
set stage_pattern(out) {out_q}
# Each register takes every other row and the columns stand a cell apart,
# so that the wires into and across a column find tracks.
set row_step 2
set column_gap 1.08

# Column positions from the macros: the history read registers at the mouth
# of the history channel, the tap read registers at the mouth of the tap
# channel, then the operand, product and tap-sum columns across the band.
# The product column leaves the widest gap, for the multipliers before it.
foreach inst [$plan::block getInsts] {
    if {[regexp {^(u_[a-z0-9_]+)[./]u_macro$} [$inst getName] -> wrapper]} {
        set box [$inst getBBox]
        set left_edge($wrapper) [expr {[$box xMin] / double($plan::dbu)}]
        set right_edge($wrapper) [expr {[$box xMax] / double($plan::dbu)}]
    }
}
set history_mouth [expr {($right_edge(u_hist_b0) + $left_edge(u_hist_b1)) / 2}]
set taps_mouth [expr {($right_edge(u_hist_b1) + $left_edge(u_taps)) / 2}]
set operand_left [expr {$left_edge(u_taps) + 2.0}]
set span [expr {$plan::core_x1 - $operand_left}]
set column_left(operand) $operand_left
set column_left(product) [expr {$operand_left + 0.45 * $span}]
set column_left(sum) [expr {$operand_left + 0.75 * $span}]

# Find the registers
set dbu $plan::dbu
foreach inst [$plan::block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set name [$inst getName]
    if {![regexp {^u_lane([01])[./]([a-z0-9_]+)((?:\\?\[[0-9]+\\?\])*)} $name -> lane register indexes]} continue
    foreach stage $stages {
        if {[regexp "^$stage_pattern($stage)\$" $register]} {
            set key [lmap index [regexp -all -inline {[0-9]+} $indexes] {format %05d $index}]
            lappend found($lane,$stage) [list $register $key $inst]
            break
        }
    }
}
foreach lane {0 1} {
    foreach stage $stages {
        if {![info exists found($lane,$stage)]} {
            error "lane $lane has no $stage registers"
        }
        set found($lane,$stage) [lsort -index 1 [lsort -index 0 $found($lane,$stage)]]
    }
}

# Sites taken by taps and other fixed cells, by row
set rows {}
foreach row [$plan::block getRows] {
    set origin [$row getOrigin]
    dict set rows [lindex $origin 1] [list [lindex $origin 0] $row]
}
set taken {}
foreach inst [$plan::block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc free_x {y x width} {
    upvar taken taken
    if {![dict exists $taken $y]} {
        return $x
    }
    set moved 1
    while {$moved} {
        set moved 0
        foreach span [dict get $taken $y] {
            lassign $span left right
            if {$x < $right && $x + $width > $left} {
                set x $right
                set moved 1
            }
        }
    }
    return $x
}

# M5 strap pairs of the grid
# The rails' via stacks under each pair take M2 to M4 tracks in every row.
# Where the band is full, global routing overflowed on these columns, and
# moving the straps moved the overflow with them (runs L29 to L31). No slice
# column stands under a pair, and the rows under each pair, 0.15 um either
# side, are kept thin for the placer.
set strap_pairs {}
foreach net_name {VDD VSS} {
    foreach swire [[$plan::block findNet $net_name] getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M5"} {
                lappend strap_pairs [list [$shape xMin] [$shape xMax]]
            }
        }
    }
}
set pairs {}
foreach strap [lsort -integer -index 0 $strap_pairs] {
    if {[llength $pairs] && [lindex $strap 0] - [lindex $pairs end 1] < round(0.4 * $plan::dbu)} {
        lset pairs end 1 [expr {max([lindex $strap 1], [lindex $pairs end 1])}]
    } else {
        lappend pairs $strap
    }
}
if {[llength $pairs] < 2} {
    error "no M5 strap pairs found"
}

# A column's left edge, moved east until it clears every pair by 0.2 um
proc clear_of_straps {x width} {
    upvar pairs pairs
    set clearance [expr {0.2 * $plan::dbu}]
    set moved 1
    while {$moved} {
        set moved 0
        foreach pair $pairs {
            lassign $pair left right
            if {$x < $right + $clearance && $x + $width > $left - $clearance} {
                set x [expr {$right + $clearance}]
                set moved 1
            }
        }
    }
    return $x
}

set slots {}
set blocks {}

# Place one group of registers in bit-ordered columns from x left, centred
# in the lane's rows, and fix them
proc place_columns {registers lane stage left {keep_clear 0}} {
    upvar rows rows taken taken slots slots column_gap column_gap row_step row_step blocks blocks pairs pairs
    set dbu $plan::dbu
    set count [llength $registers]
    set width [expr {[[[lindex $registers 0 2] getMaster] getWidth] / double($dbu)}]
    set columns [expr {int(ceil(double($count) / ($plan::lane_rows / $row_step)))}]
    set height [expr {int(ceil(double($count) / $columns))}]
    set first_row [expr {($plan::lane_rows - $row_step * ($height - 1)) / 2}]
    set column_x {}
    set x [expr {$left * $dbu}]
    for {set column 0} {$column < $columns} {incr column} {
        set x [clear_of_straps $x [expr {$width * $dbu}]]
        lappend column_x $x
        set x [expr {$x + ($width + $column_gap) * $dbu}]
    }
    set index 0
    foreach entry $registers {
        set inst [lindex $entry 2]
        set column [expr {$index / $height}]
        if {$stage eq "out" && $count == 16} {
            set row [plan::word_row $index]
        } else {
            set row [expr {$first_row + $row_step * ($index % $height)}]
        }
        set y [expr {round(($plan::lane_bottom($lane) + $row * $plan::row_height) * $dbu)}]
        if {![dict exists $rows $y]} {
            error "no row at y [expr {$y / double($dbu)}] for [$inst getName]"
        }
        lassign [dict get $rows $y] row_x row_object
        set site [expr {round($plan::site_width * $dbu)}]
        set x [lindex $column_x $column]
        set x [expr {$row_x + round(($x - $row_x) / $site) * $site}]
        set x [free_x $y $x [[$inst getMaster] getWidth]]
        if {$x + [[$inst getMaster] getWidth] > [[$row_object getBBox] xMax]} {
            error "no room in row [$row_object getName] for [$inst getName]"
        }
        $inst setOrient [$row_object getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict lappend taken $y [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
        lappend slots [list [$inst getName] $lane $stage [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        lappend box_x $x [expr {$x + [[$inst getMaster] getWidth]}]
        lappend box_y $y [expr {$y + [[$inst getMaster] getHeight]}]
        incr index
    }
    if {$keep_clear} {
        lappend blocks [list [tcl::mathfunc::min {*}$box_x] [tcl::mathfunc::min {*}$box_y] \
            [tcl::mathfunc::max {*}$box_x] [tcl::mathfunc::max {*}$box_y]]
    }
    puts [format "slices: lane %d %-8s %4d registers in %d columns from x %.2f" $lane $stage $count $columns $left]
}

foreach lane {0 1} {
    foreach stage $stages {
        set registers $found($lane,$stage)
        set width [expr {[[[lindex $registers 0 2] getMaster] getWidth] / double($plan::dbu) + $column_gap}]
        if {$stage eq "read"} {
            set placed 0
            foreach {centre names} [list $history_mouth {read_history_q read_residual_q} $taps_mouth {read_taps_q}] {
                set group [lsearch -all -inline -regexp -index 0 $registers "^([join $names |])\$"]
                set columns [expr {int(ceil(double([llength $group]) / ($plan::lane_rows / $row_step)))}]
                # The tap read columns stand in the east half of the mouth, so
                # that the history read data pass them before the strap pair
                # at its middle. Where that would bring them within two
                # column gaps of the operand columns (three columns on the
                # compact die), they are centred on the mouth instead.
                set crowded [expr {$centre + $columns * $width > $operand_left - 2 * $column_gap}]
                if {$centre == $taps_mouth && !$crowded} {
                    place_columns $group $lane $stage $centre
                } else {
                    place_columns $group $lane $stage [expr {$centre - $columns * $width / 2}]
                }
                incr placed [llength $group]
            }
            if {$placed != [llength $registers]} {
                error "lane $lane has read registers outside the two mouths"
            }
        } elseif {$stage eq "out"} {
            set columns [expr {int(ceil(double([llength $registers]) / ($plan::lane_rows / $row_step)))}]
            place_columns $registers $lane $stage [expr {$plan::core_x1 - $columns * $width - 1.0}]
        } else {
            place_columns $registers $lane $stage $column_left($stage) [expr {$stage eq "operand"}]
        }
    }
}

# Operand blocks kept clear
# The read data of both lanes end in the operand columns. Global routing ran
# short of horizontal tracks inside their blocks, where the placer had filled
# the gaps between the columns. A soft blockage over each block holds it to
# 30%, which leaves the gaps to repair buffers; at 0% the cells that it kept
# out piled up at its east edge, which takes 50% for 4 um.
foreach box $blocks {
    set blockage [odb::dbBlockage_create $plan::block {*}$box]
    $blockage setSoft
    $blockage setMaxDensity 30.0
    lassign $box x0 y0 x1 y1
    set edge [odb::dbBlockage_create $plan::block $x1 $y0 [expr {$x1 + round(4.0 * $plan::dbu)}] $y1]
    $edge setSoft
    $edge setMaxDensity 50.0
}

# Corner of the tap macro
# Above lane 1's operand block the band meets the tap macro's lower west
# corner, where the wires out of the tap channel turn east; the tightest
# gcells of global routing were there. The rows up to the macro take 40%.
lassign [lindex $blocks end] x0 - x1 y1
set taps_bottom [expr {round(($plan::core_y1 - $plan::macro_height(taps) - $plan::macro_halo) * $plan::dbu)}]
set blockage [odb::dbBlockage_create $plan::block $x0 $y1 [expr {$x1 + round(2.0 * $plan::dbu)}] $taps_bottom]
$blockage setSoft
$blockage setMaxDensity 40.0

# Thin rows under the strap pairs
set band_bottom [expr {round($plan::core_y0 * $plan::dbu)}]
set band_top [expr {round(($plan::core_y1 - $plan::macro_height(taps) - $plan::macro_halo) * $plan::dbu)}]
set margin [expr {round(0.15 * $plan::dbu)}]
foreach pair $pairs {
    lassign $pair left right
    set blockage [odb::dbBlockage_create $plan::block [expr {$left - $margin}] $band_bottom [expr {$right + $margin}] $band_top]
    $blockage setSoft
    $blockage setMaxDensity 20.0
}
puts "slices: rows under [llength $pairs] strap pairs kept at 20%"

set slot_file [file join $::env(RESULTS_DIR) slices.tsv]
set out [open $slot_file w]
puts $out "# instance\tlane\tstage\tx_um\ty_um"
foreach slot $slots {
    puts $out [join $slot "\t"]
}
close $out
puts "slices: [llength $slots] registers fixed, slots in $slot_file"
