# Floorplan figures shared by the macro, pin and slice scripts

namespace eval plan {
    variable block [ord::get_db_block]
    variable dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    variable core_x0 [expr {double([$core xMin]) / $dbu}]
    variable core_y0 [expr {double([$core yMin]) / $dbu}]
    variable core_x1 [expr {double([$core xMax]) / $dbu}]
    variable core_y1 [expr {double([$core yMax]) / $dbu}]
    set die [$block getDieArea]
    variable die_x0 [expr {double([$die xMin]) / $dbu}]
    variable die_y0 [expr {double([$die yMin]) / $dbu}]
    variable die_x1 [expr {double([$die xMax]) / $dbu}]
    variable die_y1 [expr {double([$die yMax]) / $dbu}]
    variable row_height 0.27
    variable site_width 0.054

    # Macro sizes
    variable macro_width
    variable macro_height
    foreach {kind master_name} {history fakeram7_64x256 taps fakeram7_256x256 accumulator_low fakeram7_256x256 accumulator_high fakeram_256x128} {
        set master [[ord::get_db] findMaster $master_name]
        set macro_width($kind) [expr {double([$master getWidth]) / $dbu}]
        set macro_height($kind) [expr {double([$master getHeight]) / $dbu}]
    }

    # Width of the pin channel that each macro column faces, and the keep-out
    # around the macros
    variable channel
    array set channel {history 30.0 taps 12.0 accumulator_low 10.0 accumulator_high 8.0}
    variable macro_halo 2.0
    # Gap between banks A and B. Abutted, the lowest pin of each bank A macro
    # sat 48 nm above bank B's obstruction and its wire could not be drawn
    # clean; ten M4 tracks leave it room.
    variable bank_gap 0.48

    # The south band below the history block, lane 0 in its lower half
    variable band_top [expr {$core_y1 - 2 * $macro_height(history) - $bank_gap - $macro_halo}]
    variable lane_rows [expr {int(($band_top - $core_y0) / $row_height) / 2}]
    variable lane_bottom
    set lane_bottom(0) $core_y0
    set lane_bottom(1) [expr {$core_y0 + $lane_rows * $row_height}]

    # Row of bit i of a 16-bit port word, spread over its lane
    proc word_row {bit} {
        variable lane_rows
        expr {int(($bit + 0.5) * $lane_rows / 16.0)}
    }
}
