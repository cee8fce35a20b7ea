# Pin placement by edge

source [file join [file dirname [info script]] plan.tcl]

proc row_centre {lane row} {
    expr {$plan::lane_bottom($lane) + ($row + 0.5) * $plan::row_height}
}
proc west {port y} {
    place_pin -pin_name $port -layer M4 -location [list $plan::die_x0 $y] -force_to_die_boundary
}
proc east {port y} {
    place_pin -pin_name $port -layer M4 -location [list $plan::die_x1 $y] -force_to_die_boundary
}
proc south {port fraction {offset 0.0}} {
    set x [expr {$plan::core_x0 + $fraction * ($plan::core_x1 - $plan::core_x0) + $offset}]
    set x [pin_clear_of_straps $x]
    place_pin -pin_name $port -layer M5 -location [list $x $plan::die_y0] -force_to_die_boundary
}

# South pins clear of the M5 strap pairs
# A south pin's M5 wire runs north into the core. Under a strap pair it
# meets the pair 1.6 um up and must step aside. The compact die (release
# 1.5) moves such a pin east, 0.2 um clear of the pair. The grid is built
# after the pins, so its pairs are taken from pdn.tcl's rule: the first
# strap's centre at the offset from the core edge, pairs 0.312 um wide.
proc pin_clear_of_straps {x} {
    if {![info exists ::env(SOUTH_PINS_CLEAR_OF_STRAPS)] || !$::env(SOUTH_PINS_CLEAR_OF_STRAPS)} {
        return $x
    }
    set pitch $::env(PDN_M5_PITCH)
    set first [expr {$plan::core_x0 + $::env(PDN_M5_OFFSET) - 0.06}]
    set pair [expr {floor(($x - $first + 0.2) / $pitch)}]
    set left [expr {$first + $pair * $pitch}]
    if {$x > $left - 0.2 && $x < $left + 0.312 + 0.2} {
        set x [expr {$left + 0.312 + 0.2}]
    }
    return $x
}

# Residual input, west edge, each lane's half word in its own rows
for {set bit 0} {$bit < 16} {incr bit} {
    west "res_data\[$bit\]" [row_centre 0 [plan::word_row $bit]]
    west "res_data\[[expr {$bit + 16}]\]" [row_centre 1 [plan::word_row $bit]]
}
west res_valid [row_centre 1 -2]
west res_frame_start [row_centre 1 -5]

# Command output, east edge, level with the bits of the output registers
for {set bit 0} {$bit < 16} {incr bit} {
    east "cmd_data\[$bit\]" [row_centre 0 [plan::word_row $bit]]
    east "cmd_data\[[expr {$bit + 16}]\]" [row_centre 1 [plan::word_row $bit]]
}
east cmd_valid [row_centre 1 -2]

# Clock, reset and scan enable at the middle of the south edge
south clk 0.5
south rst_n 0.5 4.0
south scan_en 0.5 -4.0

# Register ring and its scan chain
set offset 0.0
foreach port {ring_clk ring_rst_n ring_in ring_shift ring_capture ring_update ring_out scan_in[7] scan_out[7]} {
    south $port 0.27 $offset
    set offset [expr {$offset + 1.0}]
}

# Core scan chains, one strip of the width each
for {set chain 0} {$chain < 7} {incr chain} {
    south "scan_in\[$chain\]" [expr {($chain + 0.5) / 7.0}] -2.0
    south "scan_out\[$chain\]" [expr {($chain + 0.5) / 7.0}] 2.0
}
