# Scan flop swap

# Every flop becomes the scan flop of the same drive and threshold. The ASAP7
# scan flop has only QN, like the plain one it replaces, so the function is
# unchanged while scan_en is low. The scan inputs are stitched after the
# first global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_en has no net"
}

set swaps {}
set refused {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    set name [$master getName]
    if {[regexp {^ICG} $name] || [regexp {^SDFH} $name]} continue
    if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $name -> drive suffix]} {
        lappend refused "[$inst getName] ($name)"
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_$suffix]
    if {$scan_master eq "NULL"} {
        lappend refused "[$inst getName] ($name)"
        continue
    }
    lappend swaps $inst $scan_master
}
if {[llength $refused]} {
    error "flops without a scan twin: [join [lrange $refused 0 9] {, }]"
}

# The scan flop has two more pins, so odb can't swap the master in place: a
# new instance takes the old one's name and nets.
foreach {inst scan_master} $swaps {
    set name [$inst getName]
    $inst rename "$name.plain"
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        [$inst findITerm $pin] disconnect
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
}
puts "scan swap: [expr {[llength $swaps] / 2}] flops now scan flops"
