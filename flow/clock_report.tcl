# Clock tree figures of a layout database at one corner

# Insertion delay and skew of each clock at its register clock pins, each
# gated branch against the free one, and each SRAM clock pin against the
# registers that launch its inputs and capture its read data. Delays are the
# tree's own, without the OCV derates of the constraints.
source [file join [file dirname [info script]] libraries.tcl]
set corner [lindex $loaded_corners 0]
read_db $::env(DATABASE)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_timing_derate

# Routed wires are extracted, others estimated from the placement
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    # The timer sees the extraction through a SPEF
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    set spef [file join $::env(RESULTS) [file rootname [file tail $::env(DATABASE)]]_[pid].spef]
    write_spef $spef
    read_spef $spef
    file delete $spef
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
}

# Source port and first clock gate behind a clock pin
proc clock_source {iterm} {
    set gate ""
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $gate]
            }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} break
        if {[string match ICG* [[$driver getMaster] getName]] && $gate eq ""} {
            set gate [$driver getName]
        }
        set net "NULL"
        foreach pin {CLK A} {
            set input [$driver findITerm $pin]
            if {$input ne "NULL"} {
                set net [$input getNet]
                break
            }
        }
    }
    error "no clock port behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc latency {iterm} {
    set value [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
    if {$value eq "" || abs($value) > 1e6} {
        error "no clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return $value
}

proc summary {values} {
    set count [llength $values]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    list $count [tcl::mathfunc::min {*}$values] [expr {$sum / $count}] [tcl::mathfunc::max {*}$values]
}

# Register and SRAM clock pins by clock and gate
set sram {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set iterm [$inst findITerm clk]
        dict set sram [$inst getName] $iterm
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        set iterm [$inst findITerm CLK]
    } else {
        continue
    }
    if {[$iterm getNet] eq "NULL"} {
        error "[$inst getName] has no clock"
    }
    if {[llength [[$iterm getNet] getBTerms]]} {
        error "[$inst getName] is clocked from the port's own net: no tree"
    }
    lassign [clock_source $iterm] port gate
    set value [latency $iterm]
    if {[$master isBlock]} {
        dict set sram_port [$inst getName] $port
        continue
    }
    set flop_latency([$inst getName]) $value
    lappend registers($port) $value
    lappend branch($port,[expr {$gate eq "" ? "ungated" : $gate}]) $value
}
if {[dict size $sram] != 7} {
    error "[dict size $sram] SRAM clock pins, not 7"
}

puts "clock report: corner $corner, [expr {$routed ? {extracted wires} : {placement estimates}}], [file tail $::env(DATABASE)]"
puts [format "%-10s %-34s %6s %8s %8s %8s %8s" clock group pins min mean max spread]
foreach port [lsort [array names registers]] {
    lassign [summary $registers($port)] count low mean high
    set register_mean($port) $mean
    puts [format "%-10s %-34s %6d %8.1f %8.1f %8.1f %8.1f" $port registers $count $low $mean $high [expr {$high - $low}]]
    foreach key [lsort [array names branch "$port,*"]] {
        lassign [summary $branch($key)] count low mean high
        puts [format "%-10s %-34s %6d %8.1f %8.1f %8.1f %8.1f" $port [lindex [split $key ,] 1] $count $low $mean $high [expr {$high - $low}]]
    }
}

# Each SRAM against its own registers
puts [format "%-14s %8s %12s %12s %10s %10s" sram clock "launch mean" "capture mean" "to launch" "to capture"]
dict for {name iterm} $sram {
    set pin_name [get_full_name [sta::db_to_sta_pin $iterm]]
    set macro_pin [string range $pin_name 0 end-4]
    set inputs [get_pins -quiet [list $macro_pin/addr_in* $macro_pin/wd_in* $macro_pin/ce_in $macro_pin/we_in]]
    set outputs [get_pins -quiet $macro_pin/rd_out*]
    set launch {}
    foreach cell [get_fanin -to $inputs -startpoints_only -only_cells] {
        set register [[sta::sta_to_db_inst $cell] getName]
        if {[info exists flop_latency($register)]} {
            lappend launch $flop_latency($register)
        }
    }
    set capture {}
    foreach cell [get_fanout -from $outputs -endpoints_only -only_cells] {
        set register [[sta::sta_to_db_inst $cell] getName]
        if {[info exists flop_latency($register)]} {
            lappend capture $flop_latency($register)
        }
    }
    if {![llength $launch] || ![llength $capture]} {
        error "$name: no registers found around it"
    }
    set value [latency $iterm]
    set launch_mean [lindex [summary $launch] 2]
    set capture_mean [lindex [summary $capture] 2]
    puts [format "%-14s %8.1f %12.1f %12.1f %10.1f %10.1f" [string map {.u_macro ""} $name] $value $launch_mean $capture_mean \
        [expr {$value - $launch_mean}] [expr {$value - $capture_mean}]]
}
