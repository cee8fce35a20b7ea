# Clock tree latency and skew of clk and ring_clk at one corner

# Propagated clocks without derates or uncertainty: the tree as built. The
# latency is the rising arrival at the clock pin, counted from the port.
# Registers (flops) and macro clock pins are reported apart, and the skew
# over both, since a macro's clock pin times its paths like a flop's. The
# specification sets no skew or latency budget: an item fails where there is
# no tree to measure.
set corner $::env(CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set library_dates {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120}
foreach vt {LVT SLVT} {
    foreach {group date} $library_dates {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro {fakeram7_64x256 fakeram7_256x256 fakeram_256x128} {
    read_liberty $lib_dir/$macro.lib
}
read_db $::env(DATABASE)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_timing_derate
foreach clock [all_clocks] {
    set_clock_uncertainty 0 $clock
}

# Parasitics: extracted once the router has run, estimated before
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    # timing sees the extraction only through a SPEF
    write_spef $::env(SPEF)
    read_spef $::env(SPEF)
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics estimated
}
puts "clock tree: corner $corner, $parasitics parasitics, [file tail $::env(DATABASE)]"

set failures 0

foreach clock_name {clk ring_clk} {
    set item "clock_tree_${clock_name}_[string tolower $corner]"
    set problems {}
    foreach kind {register macro} {
        set low($kind) ""
        set high($kind) ""
        set count($kind) 0
    }
    set untimed 0
    set direct 0

    foreach pin [all_registers -clock $clock_name -clock_pins] {
        set inst [get_cells -of_objects $pin]
        set master [get_property $inst ref_name]
        if {[string match ICG* $master]} continue
        set kind [expr {[string match fakeram* $master] ? "macro" : "register"}]
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq "" || abs($late) > 1e20} {
            incr untimed
            continue
        }
        incr count($kind)
        if {$low($kind) eq "" || $early < $low($kind)} {
            set low($kind) $early
            set low_pin($kind) [get_full_name $pin]
        }
        if {$high($kind) eq "" || $late > $high($kind)} {
            set high($kind) $late
            set high_pin($kind) [get_full_name $pin]
        }

        # A sink on the port's own net has no tree above it
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net ne "NULL" && [llength [$net getBTerms]]} {
            incr direct
        }
    }

    if {$count(register) == 0} {
        lappend problems "no registers on $clock_name"
    }
    if {$untimed} {
        lappend problems "$untimed clock pins without an arrival"
    }
    if {$direct} {
        lappend problems "$direct clock pins on the port net, no tree"
    }
    set figures {}
    if {$count(register)} {
        set earliest [expr {$count(macro) ? min($low(register), $low(macro)) : $low(register)}]
        set latest [expr {$count(macro) ? max($high(register), $high(macro)) : $high(register)}]
        lappend figures [format "skew %.1f ps" [expr {$latest - $earliest}]]
    }
    foreach kind {register macro} {
        if {$count($kind)} {
            lappend figures [format "%ss %d, latency %.1f to %.1f ps, skew %.1f ps" $kind $count($kind) \
                $low($kind) $high($kind) [expr {$high($kind) - $low($kind)}]]
            puts "clock tree: $clock_name $kind earliest $low_pin($kind), latest $high_pin($kind)"
        }
    }
    set figure [expr {[llength $figures] ? [join $figures {; }] : "-"}]
    if {[llength $problems]} {
        puts "FAIL $item $figure [join $problems {; }]"
        incr failures
    } else {
        puts "PASS $item $figure"
    }
}
exit [expr {$failures ? 1 : 0}]
