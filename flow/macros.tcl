# Macro placement

source [file join [file dirname [info script]] plan.tcl]

# Origins go on the site grid in x and on the M4 track pitch in y, so that
# the macros' M4 pins sit on tracks.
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

proc block_area {x0 y0 x1 y1} {
    set blockage [odb::dbBlockage_create $plan::block \
        [expr {round($x0 * $plan::dbu)}] [expr {round($y0 * $plan::dbu)}] \
        [expr {round($x1 * $plan::dbu)}] [expr {round($y1 * $plan::dbu)}]]
    $blockage setSoft
}

# The seven macros, found by their wrapper instances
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

# History block, north-west corner
# Bank A sits above bank B. The left column is mirrored so that each pair
# faces the channel between the columns, with the read pins at the lower ends.
set top [expr {$plan::core_y1 - $plan::macro_height(history)}]
set bottom [expr {$top - $plan::macro_height(history) - $plan::bank_gap}]
set right_column [expr {$plan::core_x0 + $plan::macro_width(history) + $plan::channel(history)}]
place_on_grid $macro(u_hist_a0) $plan::core_x0 $top MY
place_on_grid $macro(u_hist_a1) $right_column $top R0
place_on_grid $macro(u_hist_b0) $plan::core_x0 $bottom MY
place_on_grid $macro(u_hist_b1) $right_column $bottom R0

# Tap and accumulator macros, one row flush with the north edge
set x [lindex [box_um $macro(u_hist_a1)] 2]
foreach {wrapper kind} {u_taps taps u_acc_lo accumulator_low u_acc_hi accumulator_high} {
    set x [expr {$x + $plan::channel($kind)}]
    place_on_grid $macro($wrapper) $x [expr {$plan::core_y1 - $plan::macro_height($kind)}] R0
    set x [lindex [box_um $macro($wrapper)] 2]
}
if {$x > $plan::core_x1} {
    error [format "macro row ends at %.3f, past the core edge at %.3f" $x $plan::core_x1]
}

# Channel blockages
# Soft blockages keep the global placer out of the pin channels and leave
# their rows to repair buffers at the macro pins, which hold repair needs.
lassign [box_um $macro(u_hist_b0)] - history_bottom channel_left
lassign [box_um $macro(u_hist_b1)] channel_right
block_area $channel_left $history_bottom $channel_right $plan::core_y1

set previous_edge [lindex [box_um $macro(u_hist_a1)] 2]
foreach wrapper {u_taps u_acc_lo u_acc_hi} {
    lassign [box_um $macro($wrapper)] left bottom right
    block_area $previous_edge $bottom $left $plan::core_y1
    set previous_edge $right
}

# Channel mouths
# The history and tap read data leave their channels at the lower ends and
# run east through the band on the horizontal layers, across the tap read
# columns. Global routing overflowed there at the placer's density of 60%,
# so the rows below the history mouth and around the tap read columns take
# 40% at most. The blockages are soft, for the fixed taps and sliced
# registers under them.
proc thin_area {x0 y0 x1 y1 density} {
    set blockage [odb::dbBlockage_create $plan::block \
        [expr {round($x0 * $plan::dbu)}] [expr {round($y0 * $plan::dbu)}] \
        [expr {round($x1 * $plan::dbu)}] [expr {round($y1 * $plan::dbu)}]]
    $blockage setSoft
    $blockage setMaxDensity $density
}
set mouth_density 40.0
# The first area reaches 10 um past the history channel on either side, for
# the wires that turn at the mouth's corners.
thin_area [expr {$channel_left - 10.0}] [expr {$history_bottom - 16.0}] [expr {$channel_right + 10.0}] $history_bottom $mouth_density
lassign [box_um $macro(u_taps)] taps_left taps_bottom
thin_area [expr {$channel_right + 30.0}] $plan::core_y0 [expr {$taps_left + 2.0}] $taps_bottom $mouth_density
# The cells kept out of the second area piled up at its west edge, which
# takes 50% for 4 um.
thin_area [expr {$channel_right + 26.0}] $plan::core_y0 [expr {$channel_right + 30.0}] $taps_bottom 50.0
