# Before the clock tree

# The platform prices clock wires at 51 ohm/um; the trunks go on M5 and up
# (MIN_CLK_ROUTING_LAYER), where M5 has 19.
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# The tree builder would balance them with the registers. They are hung on
# the register tree once it is built, ahead of the registers
# (post_cts.tcl); the file keeps their clock nets.
set block [ord::get_db_block]
set out [open [file join $::env(RESULTS_DIR) sram_clocks.tsv] w]
puts $out "# instance\tclock net"
set count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        error "[$inst getName] has no clock"
    }
    puts $out "[$inst getName]\t[$net getName]"
    $pin disconnect
    incr count
}
close $out
if {$count != 7} {
    error "$count SRAM clock pins, not 7"
}
puts "pre_cts: $count SRAM clock pins taken off the tree"
