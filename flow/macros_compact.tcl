# Macro placement of the compact die (release 1.5)

source [file join [file dirname [info script]] plan.tcl]

proc place_on_grid {inst x y orient} {
    set dbu $plan::dbu
    $inst setOrient $orient
    set x [expr {round(round($x / $plan::site_width) * $plan::site_width * $dbu)}]
    set y [expr {round(floor($y / 0.048) * 0.048 * $dbu)}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "placed %-20s %-4s (%.3f %.3f) (%.3f %.3f)" [$inst getName] $orient \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

proc box_um {inst} {
    set box [$inst getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {double($value) / $plan::dbu}
    }
}

proc block_area {x0 y0 x1 y1 {density ""}} {
    set blockage [odb::dbBlockage_create $plan::block \
        [expr {round($x0 * $plan::dbu)}] [expr {round($y0 * $plan::dbu)}] \
        [expr {round($x1 * $plan::dbu)}] [expr {round($y1 * $plan::dbu)}]]
    $blockage setSoft
    if {$density ne ""} {
        $blockage setMaxDensity $density
    }
}

# The seven macros
foreach inst [$plan::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {^(u_[a-z0-9_]+)[./]u_macro$} [$inst getName] -> wrapper]} {
        error "macro [$inst getName] is not inside a wrapper"
    }
    set macro($wrapper) $inst
}
foreach wrapper {u_hist_a0 u_hist_a1 u_hist_b0 u_hist_b1 u_taps u_acc_lo u_acc_hi} {
    if {![info exists macro($wrapper)]} {
        error "macro $wrapper.u_macro not found"
    }
}
if {[array size macro] != 7} {
    error "expected 7 macros, found [array size macro]"
}

# Channel widths (um), from the signals that cross each mouth
# (doc/floorplan.rst, Release 1.5)
set history_channel 24.0
set taps_channel 10.0
set accumulator_channel 14.5
# The backs of the tap macro and u_acc_lo face each other without pins.
set back_gap 0.432

# History block, north-west corner, as release 1.0 has it
set top [expr {$plan::core_y1 - $plan::macro_height(history)}]
set bottom [expr {$top - $plan::macro_height(history) - $plan::bank_gap}]
set right_column [expr {$plan::core_x0 + $plan::macro_width(history) + $history_channel}]
place_on_grid $macro(u_hist_a0) $plan::core_x0 $top MY
place_on_grid $macro(u_hist_a1) $right_column $top R0
place_on_grid $macro(u_hist_b0) $plan::core_x0 $bottom MY
place_on_grid $macro(u_hist_b1) $right_column $bottom R0

# Tap macro east of the history block, pins west
set x [expr {[lindex [box_um $macro(u_hist_a1)] 2] + $taps_channel}]
place_on_grid $macro(u_taps) $x [expr {$plan::core_y1 - $plan::macro_height(taps)}] R0

# Accumulator macros facing one channel over the statistics unit
set x [expr {[lindex [box_um $macro(u_taps)] 2] + $back_gap}]
place_on_grid $macro(u_acc_lo) $x [expr {$plan::core_y1 - $plan::macro_height(accumulator_low)}] MY
set x [expr {[lindex [box_um $macro(u_acc_lo)] 2] + $accumulator_channel}]
place_on_grid $macro(u_acc_hi) $x [expr {$plan::core_y1 - $plan::macro_height(accumulator_high)}] R0
if {[lindex [box_um $macro(u_acc_hi)] 2] > $plan::core_x1} {
    error [format "macro row ends past the core edge at %.3f" $plan::core_x1]
}

# Channel blockages
lassign [box_um $macro(u_hist_b0)] - history_bottom channel_left
lassign [box_um $macro(u_hist_b1)] channel_right
block_area $channel_left $history_bottom $channel_right $plan::core_y1
lassign [box_um $macro(u_taps)] taps_left taps_bottom
block_area [lindex [box_um $macro(u_hist_a1)] 2] $taps_bottom $taps_left $plan::core_y1
lassign [box_um $macro(u_acc_lo)] - - accumulator_left
lassign [box_um $macro(u_acc_hi)] accumulator_right
block_area $accumulator_left $taps_bottom $accumulator_right $plan::core_y1

# Channel mouths
# Read data leave the history and tap channels at their lower ends and run
# east through the band, so the rows there take 40%, as in release 1.0.
set mouth_density 40.0
block_area [expr {$channel_left - 10.0}] [expr {$history_bottom - 16.0}] [expr {$channel_right + 10.0}] $history_bottom $mouth_density
block_area [expr {$channel_right + 30.0}] $plan::core_y0 [expr {$taps_left + 2.0}] $taps_bottom $mouth_density
block_area [expr {$channel_right + 26.0}] $plan::core_y0 [expr {$channel_right + 30.0}] $taps_bottom 50.0
