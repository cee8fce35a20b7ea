# Before the clock tree

# The platform prices clock wires at 51 ohm/um; the trunks go on M5 and up
# (MIN_CLK_ROUTING_LAYER), where M5 has 19.
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# The tree builder would balance them with the registers. They are hung on
# the register tree once it is built, ahead of the registers
# (post_cts.tcl); the file keeps their clock nets. Where a clock gate drives
# the macro (release 1.3), the gate's clock pin comes off instead and the
# file names the gate too.
set block [ord::get_db_block]
set lines {}
set gated 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        error "[$inst getName] has no clock"
    }
    set gate ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq ""} {
        lappend lines "[$inst getName]\t[$net getName]"
        $pin disconnect
    } else {
        set gate_pin [$gate findITerm CLK]
        lappend lines "[$inst getName]\t[[$gate_pin getNet] getName]\t[$gate getName]"
        $gate_pin disconnect
        incr gated
    }
}
set out [open [file join $::env(RESULTS_DIR) sram_clocks.tsv] w]
puts $out [expr {$gated ? "# instance\tclock net\tgate" : "# instance\tclock net"}]
foreach line $lines {
    puts $out $line
}
close $out
set count [llength $lines]
if {$count != 7} {
    error "$count SRAM clock pins, not 7"
}
if {$gated != 0 && $gated != $count} {
    error "$gated of $count SRAMs behind a clock gate"
}
# A release whose SRAMs are gated says how many gates it expects
if {[info exists ::env(SRAM_CLOCK_GATES)] && $gated != $::env(SRAM_CLOCK_GATES)} {
    error "$gated SRAM clock gates, not $::env(SRAM_CLOCK_GATES)"
}
puts "pre_cts: $count SRAM clock pins taken off the tree, $gated through their gates"
