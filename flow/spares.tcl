# Spare cell islands (release 1.4)

# Islands of a fixed mix go where each region's registers lie after the
# first global placement, in proportion to the cells that the region holds.
# They are placed and fixed before the scan chains are stitched, so that
# their flops join the chains like any other. Every input is tied in its
# island and every output is left open, but for the flops, which are clocked
# and take their place on the chains. The gates and ties are dont_touch at
# once; the flops only after the tree and the chains' reordering
# (spares_hold.tcl), since the tree builder and the reordering must still
# reach their clock and scan pins. spare_cells.tsv lists them.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set spare_share 0.025
set island_gap 3.0
set strap_margin 0.7
set column_margin 1.08
set search_reach 40.0

# Island mix, in five rows of at most 2.9 um, so that an island stands
# between two of the band's strap columns (5.4 um apart, 0.6 um kept) with
# room to spare on either side
set spare_mix {
    {0 flop SDFHx1_ASAP7_75t_L 2}
    {0 tie_flops TIELOx1_ASAP7_75t_L 1}
    {1 flop SDFHx1_ASAP7_75t_L 2}
    {1 tie_high TIEHIx1_ASAP7_75t_L 1}
    {2 clock_gate ICGx1_ASAP7_75t_L 1}
    {2 xor2 XOR2x1_ASAP7_75t_L 2}
    {2 inv INVx2_ASAP7_75t_L 1}
    {3 nand2 NAND2x1_ASAP7_75t_L 3}
    {3 nor2 NOR2x1_ASAP7_75t_L 3}
    {3 ao22 AO22x1_ASAP7_75t_L 1}
    {3 inv INVx2_ASAP7_75t_L 1}
    {4 buf BUFx4_ASAP7_75t_L 2}
    {4 ao21 AO21x1_ASAP7_75t_L 1}
    {4 oa21 OA21x2_ASAP7_75t_L 1}
    {4 inv INVx2_ASAP7_75t_L 1}
    {4 tie_gates TIELOx1_ASAP7_75t_L 1}
}
set island_rows 5
set island_cells 0
set row_width {0 0 0 0 0}
foreach entry $spare_mix {
    lassign $entry row kind master_name count
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no cell $master_name"
    }
    incr island_cells $count
    lset row_width $row [expr {[lindex $row_width $row] + $count * [$master getWidth]}]
}
set island_width [tcl::mathfunc::max {*}$row_width]

# Regions by register name
proc spare_region {name} {
    foreach {pattern region} {
        {^u_lane} lanes
        {^u_(history|input|hist_)} history
        {^u_stats} statistics
        {^u_solver} solver
        {^u_ring} ring
    } {
        if {[regexp $pattern $name]} {
            return $region
        }
    }
    return control
}
set regions {lanes history statistics solver control ring}
set region_clock [dict create lanes clk history clk statistics clk solver clk control clk ring ring_clk]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Registers by region, and cells by the region of their nearest register
set bin [expr {10 * $dbu}]
set logic_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set name [$master getName]
    if {[regexp {^(TAPCELL|TIE|FILL|DECAP)} $name]} continue
    if {[$master isSequential] && ![string match ICG* $name]} {
        set region [spare_region [$inst getName]]
        lassign [centre $inst] x y
        lappend registers($region) [list $x $y]
        lappend register_bin([expr {$x / $bin}],[expr {$y / $bin}]) $region
    }
    lappend logic_cells [centre $inst]
}
foreach region $regions {
    if {![info exists registers($region)]} {
        error "spares: no registers in region $region"
    }
    set cell_count($region) 0
}
foreach cell $logic_cells {
    lassign $cell x y
    set column [expr {$x / $bin}]
    set row [expr {$y / $bin}]
    set owner ""
    for {set reach 0} {$reach < 30 && $owner eq ""} {incr reach} {
        set tally [dict create]
        for {set i [expr {$column - $reach}]} {$i <= $column + $reach} {incr i} {
            for {set j [expr {$row - $reach}]} {$j <= $row + $reach} {incr j} {
                if {max(abs($i - $column), abs($j - $row)) != $reach} continue
                if {![info exists register_bin($i,$j)]} continue
                foreach region $register_bin($i,$j) {
                    dict incr tally $region
                }
            }
        }
        if {[dict size $tally]} {
            set owner [lindex [lsort -stride 2 -index 1 -integer -decreasing $tally] 0]
        }
    }
    if {$owner eq ""} {
        error "spares: no register near a cell at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
    }
    incr cell_count($owner)
}

# Islands per region: largest remainder, at least one each
set total_cells [llength $logic_cells]
set islands [expr {max([llength $regions], round($spare_share * $total_cells / $island_cells))}]
set assigned 0
set remainders {}
foreach region $regions {
    set exact [expr {double($islands) * $cell_count($region) / $total_cells}]
    set island_count($region) [expr {max(1, int($exact))}]
    incr assigned $island_count($region)
    lappend remainders [list $region [expr {$exact - int($exact)}]]
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
    if {$assigned >= $islands} break
    incr island_count([lindex $entry 0])
    incr assigned
}

# A release that keeps another's spares names its islands by region
if {[info exists ::env(SPARE_ISLANDS)] && $::env(SPARE_ISLANDS) ne ""} {
    array set island_count $::env(SPARE_ISLANDS)
    set islands 0
    foreach region $regions {
        incr islands $island_count($region)
    }
}

# Island targets: the centres of k-means clusters of the region's registers
proc clusters {points count} {
    set points [lsort -integer -index 0 $points]
    set step [expr {double([llength $points]) / $count}]
    set centres {}
    for {set k 0} {$k < $count} {incr k} {
        lappend centres [lindex $points [expr {int(($k + 0.5) * $step)}]]
    }
    for {set round 0} {$round < 20} {incr round} {
        for {set k 0} {$k < $count} {incr k} {
            set sum_x($k) 0.0
            set sum_y($k) 0.0
            set members($k) 0
        }
        foreach point $points {
            lassign $point x y
            set best 0
            set best_distance ""
            for {set k 0} {$k < $count} {incr k} {
                lassign [lindex $centres $k] cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best $k
                    set best_distance $distance
                }
            }
            set sum_x($best) [expr {$sum_x($best) + $x}]
            set sum_y($best) [expr {$sum_y($best) + $y}]
            incr members($best)
        }
        set moved {}
        for {set k 0} {$k < $count} {incr k} {
            if {$members($k)} {
                lappend moved [list [expr {round($sum_x($k) / $members($k))}] [expr {round($sum_y($k) / $members($k))}]]
            } else {
                lappend moved [lindex $centres $k]
            }
        }
        if {$moved eq $centres} break
        set centres $moved
    }
    return $centres
}

# Rows and what a spare may not stand on: fixed cells and macros, the
# channels and strap columns, the slice columns with a margin, and the
# islands already placed
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] \
        [lindex [$row getOrigin] 0] [$box yMax]]
}
set row_height [expr {[lindex $rows 0 6] - [lindex $rows 0 0]}]
foreach row $rows {
    lappend row_at([lindex $row 0]) $row
}
set obstacles {}
set column_boxes [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        set key [$box xMin]
        if {[dict exists $column_boxes $key]} {
            lassign [dict get $column_boxes $key] x0 y0 x1 y1
            dict set column_boxes $key [list $x0 [expr {min($y0, [$box yMin])}] $x1 [expr {max($y1, [$box yMax])}]]
        } else {
            dict set column_boxes $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set margin [expr {round($column_margin * $dbu)}]
dict for {key box} $column_boxes {
    lassign $box x0 y0 x1 y1
    lappend obstacles [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}
# The read-data areas at the channel mouths, held to 30 to 50%, take an
# island; the channels and the strap columns (20%) take none. An island
# beside a strap column put its rows' wires across the column's via stacks,
# where global routing overflowed (L78), so it keeps a margin from them.
set margin [expr {round($strap_margin * $dbu)}]
foreach blockage [$block getBlockages] {
    set density [$blockage getMaxDensity]
    if {$density >= 30.0} continue
    set box [$blockage getBBox]
    lappend obstacles [list [expr {[$box xMin] - $margin}] [$box yMin] [expr {[$box xMax] + $margin}] [$box yMax]]
}

# Obstacles by 5 um band of y, for the search
set band [expr {5 * $dbu}]
proc add_obstacle {box} {
    upvar obstacle_band obstacle_band band band
    lassign $box x0 y0 x1 y1
    for {set k [expr {$y0 / $band}]} {$k <= $y1 / $band} {incr k} {
        lappend obstacle_band($k) $box
    }
}
foreach obstacle $obstacles {
    add_obstacle $obstacle
}

proc overlaps {x0 y0 x1 y1} {
    upvar obstacle_band obstacle_band band band
    for {set k [expr {$y0 / $band}]} {$k <= $y1 / $band} {incr k} {
        if {![info exists obstacle_band($k)]} continue
        foreach obstacle $obstacle_band($k) {
            lassign $obstacle a0 b0 a1 b1
            if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
                return 1
            }
        }
    }
    return 0
}

# A spot for the island: rows that each span it, nothing in the way,
# nearest the target first
proc find_spot {target} {
    upvar rows rows row_at row_at row_height row_height obstacle_band obstacle_band band band \
        island_width width island_rows count dbu dbu search_reach reach
    lassign $target tx ty
    set reach_dbu [expr {round($reach * $dbu)}]
    set height [expr {$count * $row_height}]
    set candidates {}
    foreach row $rows {
        lassign $row y x_low x_high orient site origin
        if {abs($y - $ty) > $reach_dbu} continue
        set first [expr {max($x_low, $tx - $reach_dbu)}]
        set first [expr {$origin + (($first - $origin + $site - 1) / $site) * $site}]
        for {set x $first} {$x + $width <= min($x_high, $tx + $reach_dbu)} {incr x [expr {2 * $site}]} {
            lappend candidates [list [expr {abs($x + $width / 2 - $tx) + abs($y + $height / 2 - $ty)}] $x $row]
        }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate - x row
        set y [lindex $row 0]
        set spot [list $x $row]
        for {set k 1} {$k < $count} {incr k} {
            set next ""
            set next_y [expr {$y + $k * $row_height}]
            if {[info exists row_at($next_y)]} {
                foreach other $row_at($next_y) {
                    if {[lindex $other 1] <= $x && $x + $width <= [lindex $other 2]} {
                        set next $other
                    }
                }
            }
            if {$next eq ""} break
            lappend spot $next
        }
        if {[llength $spot] != $count + 1} continue
        if {[overlaps $x $y [expr {$x + $width}] [expr {$y + $height}]]} continue
        return $spot
    }
    return ""
}

# Nets the spares share with the design
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "spares: scan_en has no net"
}
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "spares: no net on port $name"
    }
    $bterm getNet
}

# Islands
set out [open [file join $::env(RESULTS_DIR) spare_cells.tsv] w]
puts $out "# island\tregion\tinstance\tkind\tcell\tx_um\ty_um"
set gap [expr {round($island_gap * $dbu)}]
set placed 0
foreach region $regions {
    set targets [clusters $registers($region) $island_count($region)]
    set number 0
    foreach target $targets {
        set spot [find_spot $target]
        if {$spot eq ""} {
            error "spares: no room for an island of $region near [lmap value $target {expr {$value / double($dbu)}}]"
        }
        set x [lindex $spot 0]
        set island "spare_${region}_$number"
        set y [lindex $spot 1 0]
        add_obstacle [list [expr {$x - $gap}] [expr {$y - $gap}] [expr {$x + $island_width + $gap}] \
            [expr {$y + $island_rows * $row_height + $gap}]]

        # Cells abutted from the west in each row
        for {set k 0} {$k < $island_rows} {incr k} {
            set cursor($k) $x
        }
        set made [dict create]
        foreach entry $spare_mix {
            lassign $entry row_index kind master_name count
            set master [$db findMaster $master_name]
            set row [lindex $spot [expr {$row_index + 1}]]
            for {set k 0} {$k < $count} {incr k} {
                set name "${island}_$kind[expr {[dict exists $made $kind] ? [llength [dict get $made $kind]] : 0}]"
                set inst [odb::dbInst_create $block $master $name]
                $inst setOrient [lindex $row 3]
                $inst setLocation $cursor($row_index) [lindex $row 0]
                $inst setPlacementStatus FIRM
                set cursor($row_index) [expr {$cursor($row_index) + [$master getWidth]}]
                dict lappend made $kind $inst
                puts $out [format "%s\t%s\t%s\t%s\t%s\t%.3f\t%.3f" $island $region $name $kind $master_name \
                    [expr {[lindex [$inst getLocation] 0] / double($dbu)}] [expr {[lindex [$inst getLocation] 1] / double($dbu)}]]
            }
        }

        # Ties: one for the gates, one for the flops and the gate's enable
        set tie_gates [odb::dbNet_create $block "${island}_tie_gates"]
        set tie_flops [odb::dbNet_create $block "${island}_tie_flops"]
        [[dict get $made tie_gates] findITerm L] connect $tie_gates
        [[dict get $made tie_flops] findITerm L] connect $tie_flops
        foreach kind {inv buf nand2 nor2 ao21 oa21 ao22 xor2} {
            foreach inst [dict get $made $kind] {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $tie_gates
                    }
                }
            }
        }

        # Flops on the region's clock, which the tree builder balances with
        # the registers around them, and on the chains. Behind a gate with
        # its enable tied low they were timed in no mode at sign-off (L78).
        foreach flop [dict get $made flop] {
            [$flop findITerm CLK] connect [port_net $block [dict get $region_clock $region]]
            [$flop findITerm D] connect $tie_flops
            [$flop findITerm SE] connect $scan_enable
        }

        # The clock gate is a spare like the gates, clock pin tied too
        set gate [dict get $made clock_gate]
        foreach pin {CLK ENA SE} {
            [$gate findITerm $pin] connect $tie_gates
        }

        # Held from here on, but for the flops
        foreach kind {clock_gate inv buf nand2 nor2 ao21 oa21 ao22 xor2 tie_gates tie_flops tie_high} {
            foreach inst [dict get $made $kind] {
                $inst setDoNotTouch 1
            }
        }
        $tie_gates setDoNotTouch 1
        $tie_flops setDoNotTouch 1
        incr number
        incr placed
    }
}
close $out
global_connect

puts "spares: $placed islands of $island_cells cells ([expr {$placed * $island_cells}] spare cells) for $total_cells placed cells"
foreach region $regions {
    puts [format "spares: %-10s %5d cells %5d registers %2d islands" $region $cell_count($region) \
        [llength $registers($region)] $island_count($region)]
}
